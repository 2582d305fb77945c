import os
import re
import sys

from ndft import NdftError
from ndft.liberty import Library
from ndft.netlist import Netlist
from ndft.trace import Constraints, glob_match

PINS_PER_COMMAND = 200
_UNWRITABLE = re.compile(r"[\s{}\\]")


def _natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Candidate:
    def __init__(self, instance, pin):
        self.instance = instance
        self.pin = pin
        self.reason = None
        self.detail = None

    @property
    def name(self):
        return f"{self.instance.name}/{self.pin}"

    def fail(self, reason, detail):
        self.reason = reason
        self.detail = detail


class Prover:
    def __init__(self, netlist, library, constraints):
        self.netlist = netlist
        self.library = library
        self.constraints = constraints
        self.port = constraints.scan_enable
        self.lockup_masters = {master for master in (constraints.lockup_low, constraints.lockup_high) if master}
        self.flops = []
        self.latches = []
        self.drivers = [[] for _ in netlist.net_names]
        self.loads = [[] for _ in netlist.net_names]
        self.unknown = [[] for _ in netlist.net_names]
        self._scan_cells = {}
        self._models = {}
        self._enable_paths = {}
        self._latch_state = {}

    def cell(self, instance):
        return self.library.cells.get(instance.master)

    # connectivity

    def index(self):
        for port in self.netlist.ports:
            if port.direction in ("input", "inout"):
                self.drivers[port.net].append(("port", port.name))
            if port.direction in ("output", "inout"):
                self.loads[port.net].append(("port", port.name))
        for instance in self.netlist.instances.values():
            cell = self.cell(instance)
            for pin_name, net in instance.pins.items():
                pin = cell.pins.get(pin_name) if cell is not None else None
                if pin is None:
                    self.unknown[net].append((instance, pin_name))
                    self.loads[net].append(("pin", instance, pin_name))
                    continue
                if pin.direction in ("output", "inout"):
                    self.drivers[net].append(("pin", instance, pin_name))
                if pin.direction in ("input", "inout"):
                    self.loads[net].append(("pin", instance, pin_name))

    def scan_cell(self, master):
        if master in self._scan_cells:
            return self._scan_cells[master]
        found = None
        for patterns, scan_in, scan_enable, _ in self.constraints.scan_cells:
            if any(glob_match(pattern, master) for pattern in patterns):
                found = (scan_in, scan_enable)
                break
        if found is None:
            cell = self.library.cells.get(master)
            test = cell.test_cell if cell is not None else None
            if test and test.get("scan_in") and test.get("scan_enable"):
                found = (test["scan_in"], test["scan_enable"])
        self._scan_cells[master] = found
        return found

    def collect(self):
        for instance in self.netlist.instances.values():
            scan = self.scan_cell(instance.master)
            if scan is not None:
                self.flops.append(Candidate(instance, scan[0]))
            elif instance.master in self.lockup_masters:
                cell = self.cell(instance)
                data = None
                if cell is not None and cell.latch is not None and cell.latch.data_in:
                    variables = cell.expr(cell.latch.data_in).variables
                    data = variables[0] if len(variables) == 1 else None
                candidate = Candidate(instance, data or "D")
                if cell is None:
                    candidate.fail("no_flop_model", f"{instance.master} is not in the Liberty files")
                elif data is None:
                    candidate.fail("no_flop_model", f"{instance.master} has no latch group with one data pin")
                self.latches.append(candidate)
        self.flops.sort(key=lambda candidate: _natural_key(candidate.instance.name))
        self.latches.sort(key=lambda candidate: _natural_key(candidate.instance.name))

    # scan-enable path

    def enable_path(self, net):
        """Walks a net back to the scan-enable port; gives (inversions, None) or (None, (reason, detail))."""
        netlist = self.netlist
        walked = []
        inversions = 0
        result = None
        while result is None:
            if net in self._enable_paths:
                found, problem = self._enable_paths[net]
                result = (None if found is None else inversions + found, problem)
                break
            if any(net == seen for seen, _ in walked):
                result = (None, ("enable_driver", f"the path loops at net {netlist.net_name(net)}"))
                break
            walked.append((net, inversions))
            name = netlist.net_name(net)
            drivers = self.drivers[net]
            if net in netlist.const_nets:
                result = (None, ("enable_constant", f"net {name} is tied to {netlist.const_nets[net]}"))
            elif self.unknown[net]:
                # a pin without a model may drive the net, so the path cannot be known
                instance, pin = self.unknown[net][0]
                result = (None, ("enable_logic", f"net {name} meets {instance.name}/{pin} ({instance.master}), "
                                                 f"whose direction is not in the Liberty files"))
            elif not drivers:
                result = (None, ("enable_driver", f"net {name} has no driver"))
            elif len(drivers) > 1:
                listed = ", ".join(d[1] if d[0] == "port" else f"{d[1].name}/{d[2]}" for d in drivers)
                result = (None, ("enable_driver", f"net {name} has {len(drivers)} drivers ({listed})"))
            elif drivers[0][0] == "port":
                if drivers[0][1] == self.port:
                    result = (inversions, None)
                else:
                    result = (None, ("enable_port", f"net {name} comes from port {drivers[0][1]}"))
            else:
                _, instance, _ = drivers[0]
                cell = self.cell(instance)
                where = f"net {name} is driven by {instance.name} ({instance.master})"
                sense = cell.is_buffer_or_inverter() if cell is not None else None
                if cell is None:
                    result = (None, ("enable_logic", f"{where}, which is not in the Liberty files"))
                elif cell.tie_value() is not None:
                    result = (None, ("enable_constant", f"{where}, a tie cell"))
                elif cell.kind in ("ff", "latch"):
                    result = (None, ("enable_logic", f"{where}, a register"))
                elif sense is None:
                    result = (None, ("enable_logic", f"{where}, which is not a buffer or inverter"))
                else:
                    if sense == "inverter":
                        inversions += 1
                    following = instance.pins.get(cell.inputs()[0].name)
                    if following is None:
                        result = (None, ("enable_driver", f"the input of {instance.name} is not connected"))
                    else:
                        net = following

        total, problem = result
        for seen, count in walked:
            self._enable_paths[seen] = (None if total is None else total - count, problem)
        return result

    # next state

    def flop_model(self, master, scan_in, scan_enable):
        key = (master, scan_in, scan_enable)
        if key in self._models:
            return self._models[key]
        cell = self.library.cells.get(master)
        problem = None
        if cell is None:
            problem = ("no_flop_model", f"{master} is not in the Liberty files")
        elif cell.ff is None or not cell.ff.next_state:
            problem = ("no_flop_model", f"{master} has no ff group")
        elif scan_in not in cell.pins or scan_enable not in cell.pins:
            missing = " and ".join(pin for pin in (scan_in, scan_enable) if pin not in cell.pins)
            problem = ("no_flop_model", f"{master} has no pin {missing}")
        else:
            next_state = cell.expr(cell.ff.next_state)
            if next_state.depends_on(scan_in, {scan_enable: 0}):
                problem = ("scan_in_live", f"the next state of {master} ({next_state.text}) depends on {scan_in} "
                                           f"with {scan_enable} at 0")
        self._models[key] = problem
        return problem

    def prove_flop(self, candidate):
        instance = candidate.instance
        scan_in, scan_enable = self.scan_cell(instance.master)
        if self.cell(instance) is None:
            candidate.fail("no_flop_model", f"{instance.master} is not in the Liberty files")
            return
        net = instance.pins.get(scan_enable)
        if net is None:
            candidate.fail("enable_driver", f"{scan_enable} is not connected")
            return
        inversions, problem = self.enable_path(net)
        if problem is not None:
            candidate.fail(problem[0], f"{scan_enable}: {problem[1]}")
            return
        if inversions % 2:
            plural = "s" if inversions > 1 else ""
            candidate.fail("enable_inverted", f"{scan_enable} is driven through {inversions} inverter{plural} from "
                                              f"{self.port}, so it is 1 while {self.port} is 0")
            return
        problem = self.flop_model(instance.master, scan_in, scan_enable)
        if problem is not None:
            candidate.fail(*problem)

    # lockup latches

    def prove_latch(self, candidate, proved_flops, latches):
        state = self._latch_state.get(candidate.instance.name)
        if state == "open":
            candidate.fail("latch_fanout", "its output loops back through lockup latches")
            return
        if state == "done" or candidate.reason is not None:
            return
        self._latch_state[candidate.instance.name] = "open"
        problem = self.latch_fanout(candidate.instance, proved_flops, latches)
        if problem is not None:
            candidate.fail("latch_fanout", problem)
        self._latch_state[candidate.instance.name] = "done"

    def latch_fanout(self, instance, proved_flops, latches):
        cell = self.cell(instance)
        nets = [instance.pins[pin.name] for pin in cell.outputs() if instance.pins.get(pin.name) is not None]
        if not nets:
            return "its output is not connected"
        seen = set(nets)
        queue = list(nets)
        reached = 0
        while queue:
            net = queue.pop()
            for load in self.loads[net]:
                if load[0] == "port":
                    return f"its output reaches port {load[1]}"
                _, target, pin = load
                name = f"{target.name}/{pin}"
                scan = self.scan_cell(target.master)
                if scan is not None and pin == scan[0]:
                    if name not in proved_flops:
                        return f"its output reaches {name}, which is not proved"
                    reached += 1
                    continue
                other = latches.get(name)
                if other is not None:
                    self.prove_latch(other, proved_flops, latches)
                    if other.reason is not None:
                        return f"its output reaches {name}, which is not proved"
                    reached += 1
                    continue
                target_cell = self.cell(target)
                if target_cell is not None and target_cell.is_buffer_or_inverter():
                    output = target.pins.get(target_cell.outputs()[0].name)
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append(output)
                    continue
                return f"its output reaches {name} ({target.master}), which is neither a buffer nor a candidate"
        if not reached:
            return "its output reaches no scan input"
        return None

    def run(self):
        self.index()
        self.collect()
        if not self.flops:
            raise NdftError(101, f"{self.netlist.top} holds no instance of a scan cell")
        for candidate in self.flops:
            self.prove_flop(candidate)
        proved_flops = {candidate.name for candidate in self.flops if candidate.reason is None}
        latches = {candidate.name: candidate for candidate in self.latches}
        for candidate in self.latches:
            self.prove_latch(candidate, proved_flops, latches)
        for candidate in self.flops + self.latches:
            if candidate.reason is None and _UNWRITABLE.search(candidate.name):
                candidate.fail("sdc_name", "the name holds white space, a brace or a backslash")

    @property
    def proved(self):
        return [candidate for candidate in self.flops + self.latches if candidate.reason is None]

    @property
    def failed(self):
        return [candidate for candidate in self.flops + self.latches if candidate.reason is not None]


def sdc_text(prover):
    port = prover.port
    lines = [f"# generated by ndft func-paths; these false paths hold only while {port} is held at 0 "
             f"(functional mode)"]
    pins = [candidate.name for candidate in prover.proved]
    for start in range(0, len(pins), PINS_PER_COMMAND):
        lines.append("set_false_path -to [get_pins {")
        lines.extend(f"  {pin}" for pin in pins[start:start + PINS_PER_COMMAND])
        lines.append("}]")
    return "\n".join(lines) + "\n"


def report_text(prover, inputs):
    lines = ["ndft func-paths", ""]
    width = max(len(name) for name, _ in inputs)
    lines.extend(f"{name.ljust(width)}  {value}" for name, value in inputs)
    lines.append("")

    counts = []
    for label, group in (("scan-in pins", prover.flops), ("lockup latch inputs", prover.latches)):
        proved = sum(1 for candidate in group if candidate.reason is None)
        counts.append((label, len(group), proved))
    lines.append("summary")
    rows = [("pins", "candidates", "proved", "not proved")]
    rows += [(label, str(total), str(proved), str(total - proved)) for label, total, proved in counts]
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines.extend("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)
    lines.append("")

    lines.append("not proved")
    failed = prover.failed
    lines.extend(f"  {candidate.name}  {candidate.reason}  {candidate.detail}" for candidate in failed)
    if not failed:
        lines.append("  none")
    lines.append("")
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"func-paths {verdict}: " + ", ".join(f"{proved} of {total} {label} proved"
                                                      for label, total, proved in counts))
    return "\n".join(lines) + "\n"


def _write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    partial = f"{path}.partial"
    with open(partial, "w") as stream:
        stream.write(text)
    os.replace(partial, path)


def run(netlist, libs, constraints, out, top=None, report=None, stdout=None, stderr=None):
    """Proves the scan inputs false in functional mode; returns the exit status (0 proved, 1 not, 2 error)."""
    stdout = stdout or sys.stdout
    stderr = stderr or sys.stderr
    if isinstance(libs, str):
        libs = libs.split()
    try:
        if not libs:
            raise NdftError(109, "no Liberty file given")
        constraints_data = Constraints.read(constraints)
        library = Library.read(list(libs))
        netlist_data = Netlist.read(netlist, top=top)
        port = netlist_data.port_by_name.get(constraints_data.scan_enable)
        if port is None or port.direction != "input":
            raise NdftError(107, f"the scan-enable port {constraints_data.scan_enable} is not an input of "
                                 f"{netlist_data.top}")
        prover = Prover(netlist_data, library, constraints_data)
        prover.run()
    except NdftError as error:
        print(error.line(), file=stderr)
        return 2

    text = report_text(prover, [("netlist", f"{netlist} ({netlist_data.top})"), ("constraints", constraints),
                                ("liberty", " ".join(libs)), ("scan enable", prover.port), ("sdc", out)])
    _write(out, sdc_text(prover))
    if report:
        _write(report, text)
    stdout.write(text)
    return 1 if prover.failed else 0
