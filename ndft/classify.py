import itertools

from ndft import NdftError
from ndft.clocks import trace_to_port
from ndft.view import matches


class ScanCell:
    """How a scan master shifts: its pins and whether the output inverts the scan-in value."""

    def __init__(self, master, scan_in, scan_enable, output, inverting, enable_value=1):
        self.master = master
        self.scan_in = scan_in
        self.scan_enable = scan_enable
        self.output = output
        self.inverting = inverting
        self.enable_value = enable_value


class Flop:
    """A flop that goes on a chain."""

    def __init__(self, sequential, scan, clock, centre):
        self.name = sequential.name
        self.master = sequential.master
        self.sequential = sequential
        self.scan = scan
        self.clock = clock
        self.centre = centre

    @property
    def group(self):
        return self.clock.group

    @property
    def edge(self):
        return self.clock.group.edge

    def net(self, pin):
        return self.sequential.pins.get(pin)


class Exclusion:
    def __init__(self, name, master, reason, note=""):
        self.name = name
        self.master = master
        self.reason = reason
        self.note = note


def output_sense(cell, pin_name):
    """Sense of an output pin with respect to the stored state, or None."""
    expr = cell.output_expr(pin_name)
    storage = cell.ff or cell.latch
    if expr is None or storage is None:
        return None
    if set(expr.variables) == {storage.state}:
        return expr.unate(storage.state)
    if storage.state_inverted and set(expr.variables) == {storage.state_inverted}:
        sense = expr.unate(storage.state_inverted)
        return {"positive": "negative", "negative": "positive"}.get(sense)
    return None


def check_scan_master(cell, scan_in, scan_enable, output):
    """Checks that a flop's next state is a multiplexer of its data pin and scan_in, selected by
    scan_enable; returns a ScanCell or an explanation string."""
    if cell.kind != "ff" or cell.ff.bank != 1 or not cell.ff.next_state:
        return f"{cell.name} is not a single-bit flip-flop"
    for pin in (scan_in, scan_enable, output):
        if pin not in cell.pins:
            return f"{cell.name} has no pin {pin}"
    if cell.pins[output].direction not in ("output", "inout"):
        return f"{cell.name}/{output} is not an output"
    next_state = cell.expr(cell.ff.next_state)
    if scan_in not in next_state.variables or scan_enable not in next_state.variables:
        return f"next state of {cell.name} does not depend on {scan_in} and {scan_enable}"

    shift = next_state.support({scan_enable: 1})
    capture = next_state.support({scan_enable: 0})
    enable_value = 1
    if shift != [scan_in]:
        shift, capture = capture, shift
        enable_value = 0
    if shift != [scan_in] or len(capture) != 1 or capture[0] == scan_in:
        return f"next state of {cell.name} is not a multiplexer of one data pin and {scan_in} selected by {scan_enable}"
    data = capture[0]
    shift_sense = next_state.unate(scan_in, {scan_enable: enable_value})
    capture_sense = next_state.unate(data, {scan_enable: 1 - enable_value})
    if shift_sense != capture_sense or shift_sense not in ("positive", "negative"):
        return f"next state of {cell.name} inverts {scan_in} and {data} differently"
    stored = output_sense(cell, output)
    if stored not in ("positive", "negative"):
        return f"{cell.name}/{output} does not present the stored bit"
    inverting = (shift_sense == "negative") != (stored == "negative")
    return ScanCell(cell.name, scan_in, scan_enable, output, inverting, enable_value)


def has_scan_multiplexer(cell):
    """True for a flop whose next state is a scan multiplexer on some choice of its pins."""
    if cell.kind != "ff" or cell.ff.bank != 1 or not cell.ff.next_state or not cell.outputs():
        return False
    next_state = cell.expr(cell.ff.next_state)
    output = cell.outputs()[0].name
    for scan_in, scan_enable in itertools.permutations(next_state.variables, 2):
        if isinstance(check_scan_master(cell, scan_in, scan_enable, output), ScanCell):
            return True
    return False


class Classifier:
    def __init__(self, view, library, clocks):
        self.view = view
        self.library = library
        self.clocks = clocks
        self.constraints = view.constraints
        self._scan = {}
        self._equivalent = {}
        self._library_scan = None

    def scan_cell(self, master):
        """The scan description of a master, or None; a declared master that fails the check stops the run."""
        if master in self._scan:
            return self._scan[master]
        cell = self.library.cells[master]
        result = None
        if cell.test_cell and cell.test_cell.get("scan_in"):
            test = cell.test_cell
            output = test.get("scan_out") or test.get("scan_out_inverted")
            enable = test.get("scan_enable") or test.get("scan_enable_inverted")
            if output and enable:
                result = ScanCell(master, test["scan_in"], enable, output,
                                  inverting=not test.get("scan_out"),
                                  enable_value=1 if test.get("scan_enable") else 0)
        if result is None:
            for record in self.constraints.scan_cells:
                if matches(record["masters"].split(), master):
                    checked = check_scan_master(cell, record["scan_in"], record["scan_enable"], record["output"])
                    if isinstance(checked, str):
                        raise NdftError(105, f"set_scan_cell {record['masters']}: {checked}")
                    result = checked
                    break
        self._scan[master] = result
        return result

    def library_scan_cells(self):
        if self._library_scan is None:
            self._library_scan = []
            for cell in self.library.cells.values():
                if cell.kind != "ff":
                    continue
                try:
                    scan = self.scan_cell(cell.name)
                except NdftError:
                    # only masters in use must pass the check
                    continue
                if scan is not None:
                    self._library_scan.append(scan)
        return self._library_scan

    def has_scan_equivalent(self, master):
        """True when the library holds a scan cell that behaves like this flop with scan enable off."""
        if master in self._equivalent:
            return self._equivalent[master]
        cell = self.library.cells[master]
        found = False
        for scan in self.library_scan_cells():
            if _equivalent(cell, self.library.cells[scan.master], scan):
                found = True
                break
        self._equivalent[master] = found
        return found

    def run(self):
        flops = []
        exclusions = []
        constraints = self.constraints
        for sequential in self.view.sequentials:
            cell = self.library.cells.get(sequential.master)
            if cell is None:
                raise NdftError(109, f"Liberty has no cell {sequential.master} (instance {sequential.name})")
            name, master = sequential.name, sequential.master

            reason, note = None, ""
            if matches(constraints.synchronizers, name):
                reason = "synchronizer"
            if reason is None:
                for patterns, text in constraints.exclusions:
                    if matches(patterns, name):
                        reason, note = "excluded", text
                        break
            if reason is None and sequential.dont_touch and constraints.dont_touch_policy == "exclude":
                reason = "dont_touch"
            if reason is None:
                if cell.kind == "latch":
                    reason = "latch"
                elif cell.kind == "clock_gate":
                    reason = "clock_gate"
                elif cell.kind != "ff":
                    reason, note = "no_scan_equivalent", "macro" if cell.is_macro else "not a flip-flop"
            # a scan master left undeclared, or a plain flop with a scan twin, stops the run below
            scan = None
            if reason is None:
                scan = self.scan_cell(master)
                if scan is None and not has_scan_multiplexer(cell) and not self.has_scan_equivalent(master):
                    reason = "no_scan_equivalent"
            clock = None
            if reason is None:
                clock = self.clocks.element(sequential)
                if clock.group is None:
                    reason, note = "not_test_clocked", clock.net_clock.detail
            if reason is None and scan is None:
                raise NdftError(103, f"{name} must be chained but its master {master} is neither a scan cell "
                                     f"nor declared as one")
            if reason is not None:
                exclusions.append(Exclusion(name, master, reason, note))
                continue
            flops.append(Flop(sequential, scan, clock, self.centre(sequential)))
        return flops, exclusions

    def centre(self, sequential):
        size = self.view.masters.get(sequential.master, {})
        width = size.get("width", 0)
        height = size.get("height", 0)
        if sequential.orientation in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return (sequential.location[0] + width / 2, sequential.location[1] + height / 2)


def check_scan_enable(view, library, flops):
    """Every chained flop's scan-enable pin must be driven from the scan-enable port."""
    port_name = view.constraints.scan_enable
    for flop in flops:
        net = flop.net(flop.scan.scan_enable)
        port, parity, detail = trace_to_port(view, library, net)
        expected = 0 if flop.scan.enable_value == 1 else 1
        if port != port_name or parity != expected:
            if port == port_name:
                detail = "the path from the port inverts it"
            elif port is not None:
                detail = f"it comes from port {port}"
            raise NdftError(108, f"{flop.name}/{flop.scan.scan_enable} is not driven from scan-enable port "
                                 f"{port_name}: {detail}")


def _equivalent(cell, scan_cell, scan):
    if cell.kind != "ff" or cell.ff.bank != 1 or not cell.ff.next_state:
        return False
    ff, other = cell.ff, scan_cell.ff
    if bool(ff.clear) != bool(other.clear) or bool(ff.preset) != bool(other.preset):
        return False
    if ff.clear and (cell.expr(ff.clear).variables != scan_cell.expr(other.clear).variables):
        return False
    if ff.preset and (cell.expr(ff.preset).variables != scan_cell.expr(other.preset).variables):
        return False

    clock = cell.expr(ff.clocked_on)
    scan_clock = scan_cell.expr(other.clocked_on)
    if clock.support() != scan_clock.support():
        return False
    pin = clock.support()[0] if clock.support() else None
    if pin is None or clock.unate(pin) != scan_clock.unate(pin):
        return False

    # next state with scan enable off, over the flop's own inputs
    next_state = cell.expr(ff.next_state)
    scan_next = scan_cell.expr(other.next_state)
    off = {scan.scan_enable: 1 - scan.enable_value}
    if scan.scan_in in scan_next.support(off):
        return False
    variables = sorted(set(next_state.variables) | (set(scan_next.variables) - {scan.scan_enable, scan.scan_in}))
    for values in itertools.product((0, 1), repeat=len(variables)):
        assignment = dict(zip(variables, values))
        if next_state.eval_x(assignment) != scan_next.eval_x(dict(assignment, **off)):
            return False

    for output in cell.outputs():
        if output.name not in scan_cell.pins:
            return False
        if output_sense(cell, output.name) != output_sense(scan_cell, output.name):
            return False
    return True
