import re

from ndft import NdftError


class NetClock:
    """How the test clock reaches one net in shift mode."""

    def __init__(self, reached, parity=0, root=None, detail=""):
        self.reached = reached
        self.parity = parity
        self.root = root
        self.detail = detail


class ClockGroup:
    def __init__(self, root, edge, name):
        self.root = root
        self.edge = edge
        self.name = name

    @property
    def key(self):
        return (self.root, self.edge)

    def __repr__(self):
        return f"ClockGroup({self.name})"


class ElementClock:
    """The clock of one sequential instance as seen from the test clock."""

    def __init__(self, pin, net, own_edge, net_clock, group):
        self.pin = pin
        self.net = net
        self.own_edge = own_edge
        self.net_clock = net_clock
        self.group = group

    @property
    def inverted(self):
        return bool(self.net_clock.parity)


def _label(name):
    # names as in the Verilog netlist, without database escapes or blanks
    return re.sub(r"\s+", "_", re.sub(r"\\(.)", r"\1", name))


class ClockAnalysis:
    def __init__(self, view, library):
        self.view = view
        self.library = library
        self.test_clock = view.constraints.test_clock
        self.sequential_names = {sequential.name for sequential in view.sequentials}
        self.net_clocks = {}
        self.groups = {}
        self.other_clock_ports = set()
        self._group_names = {}

    # clock pin and edge of a sequential master
    def clock_pin(self, cell):
        if cell.kind == "ff":
            expr = cell.expr(cell.ff.clocked_on) if cell.ff.clocked_on else None
        elif cell.kind == "latch":
            expr = cell.expr(cell.latch.enable) if cell.latch.enable else None
        elif cell.kind == "clock_gate":
            return cell.clock_gate.get("clock"), "rising"
        else:
            expr = None
        if expr is None:
            clocks = [pin.name for pin in cell.pins.values() if pin.clock]
            return (clocks[0], None) if clocks else (None, None)
        support = expr.support()
        if len(support) != 1:
            return None, None
        sense = expr.unate(support[0])
        return support[0], "rising" if sense == "positive" else "falling"

    def element(self, sequential):
        cell = self.library.cells[sequential.master]
        pin, own_edge = self.clock_pin(cell)
        if pin is None:
            return ElementClock(None, None, None, NetClock(False, detail="master has no clock pin"), None)
        net = sequential.pins.get(pin)
        if net is None:
            return ElementClock(pin, None, own_edge, NetClock(False, detail=f"clock pin {pin} is not connected"),
                                None)
        net_clock = self.walk(net)
        if net_clock.reached and own_edge is None:
            net_clock = NetClock(False, detail=f"the active edge of {cell.name} is not known")
        group = None
        if net_clock.reached:
            rising = (own_edge == "rising") != bool(net_clock.parity)
            group = self.group(net_clock.root, "R" if rising else "F")
        return ElementClock(pin, net, own_edge, net_clock, group)

    def group(self, root, edge):
        key = (root, edge)
        if key not in self.groups:
            base = _label(self.test_clock)
            if root is not None:
                base += "_" + _label(root[0])
            name = f"{base}_{edge}"
            serial = 1
            while name in self._group_names:
                serial += 1
                name = f"{base}_{_label(root[1]) if root else ''}{serial}_{edge}"
            self._group_names[name] = key
            self.groups[key] = ClockGroup(root, edge, name)
        return self.groups[key]

    def walk(self, net):
        """Walks back from a net to the test clock port, through one arc per cell."""
        if net in self.net_clocks:
            return self.net_clocks[net]

        # collect the arcs back to a known net or to the end of the walk
        steps = []
        seen = set()
        current = net
        end = None
        while True:
            if current in self.net_clocks:
                end = self.net_clocks[current]
                break
            if current in seen:
                end = NetClock(False, detail=f"the clock path loops at net {current}")
                break
            seen.add(current)
            step, end = self._arc(current)
            if end is not None:
                break
            steps.append(step)
            current = step["from_net"]

        # fold forward from the port side; the group point is the first multi-input cell from the port
        result = end
        self.net_clocks[current] = result
        for step in reversed(steps):
            if result.reached:
                root = result.root
                if root is None and step["branch"]:
                    root = (step["inst"], step["pin"])
                result = NetClock(True, result.parity ^ step["invert"], root)
            self.net_clocks[step["net"]] = result
        return self.net_clocks[net]

    def _arc(self, net):
        driver = self.view.driver(net)
        if driver is None:
            return None, NetClock(False, detail=f"net {net} has no driver")
        if "port" in driver:
            if driver["port"] == self.test_clock:
                return None, NetClock(True, 0, None)
            return None, NetClock(False, detail=f"reaches port {driver['port']}, not the test clock")

        inst, pin = driver["inst"], driver["pin"]
        if inst in self.sequential_names and inst not in self.view.cells:
            return None, NetClock(False, detail=f"net {net} is driven by register {inst}/{pin}")
        cell_view = self.view.cells.get(inst)
        if cell_view is None:
            raise NdftError(109, f"scan view {self.view.source}: net {net} on a clock path is driven by {inst}, "
                                 f"which is not in cells")
        cell = self.library.cells.get(cell_view.master)
        if cell is None:
            raise NdftError(109, f"Liberty has no cell {cell_view.master} (instance {inst} on a clock path)")
        constants = {name: int(record["value"]) for name, record in cell_view.pins.items()
                     if record.get("value") in ("0", "1")}

        if cell.kind == "clock_gate" and pin == cell.clock_gate.get("output"):
            clock = cell.clock_gate["clock"]
            expr = cell.output_expr(pin)
            sense = expr.unate(clock) if expr is not None and clock in expr.variables else "positive"
            if sense not in ("positive", "negative"):
                return None, NetClock(False, detail=f"clock gate {inst} does not pass its clock")
            return self._step(net, inst, pin, cell_view, clock, sense, branch=False)

        if cell.kind != "comb":
            return None, NetClock(False, detail=f"net {net} is driven by {inst}/{pin} ({cell.kind} {cell.name})")
        expr = cell.output_expr(pin)
        inputs = [input_pin.name for input_pin in cell.inputs()]
        support = [name for name in expr.support(constants) if name in inputs] if expr else []
        if not support:
            return None, NetClock(False, detail=f"{inst}/{pin} is constant in shift mode")
        if len(support) > 1:
            return None, NetClock(False, detail=f"{inst}/{pin} depends on {' and '.join(support)} in shift mode")
        sense = expr.unate(support[0], constants)
        if sense not in ("positive", "negative"):
            return None, NetClock(False, detail=f"{inst}/{pin} is not unate in {support[0]}")
        self._note_side_inputs(cell_view, cell, support[0], inputs)
        return self._step(net, inst, pin, cell_view, support[0], sense, branch=len(inputs) > 1)

    def _step(self, net, inst, pin, cell_view, input_pin, sense, branch):
        from_net = cell_view.net(input_pin)
        if from_net is None:
            return None, NetClock(False, detail=f"{inst}/{input_pin} is not connected")
        step = {"net": net, "inst": inst, "pin": pin, "from_net": from_net,
                "invert": 1 if sense == "negative" else 0, "branch": branch}
        return step, None

    def _note_side_inputs(self, cell_view, cell, walked, inputs):
        # the other free inputs of a clock multiplexer are functional clocks, held low in test setup
        if len(inputs) < 2:
            return
        for name in inputs:
            if name == walked or cell_view.value(name) != "X":
                continue
            port = self.source_port(cell_view.net(name))
            if port is not None:
                self.other_clock_ports.add(port)

    def source_port(self, net, limit=64):
        """The port that drives a net through buffers and inverters, or None."""
        for _ in range(limit):
            if net is None:
                return None
            driver = self.view.driver(net)
            if driver is None:
                return None
            if "port" in driver:
                return driver["port"]
            cell_view = self.view.cells.get(driver["inst"])
            cell = self.library.cells.get(cell_view.master) if cell_view else None
            if cell is None or not cell.is_buffer_or_inverter():
                return None
            net = cell_view.net(cell.inputs()[0].name)
        return None


def trace_to_port(view, library, net, limit=256):
    """Follows a net back through buffers and inverters; returns (port or None, parity, stop detail)."""
    parity = 0
    for _ in range(limit):
        if net is None:
            return None, parity, "pin is not connected"
        driver = view.driver(net)
        if driver is None:
            return None, parity, f"net {net} has no driver"
        if "port" in driver:
            return driver["port"], parity, ""
        cell_view = view.cells.get(driver["inst"])
        if cell_view is None:
            return None, parity, f"net {net} is driven by {driver['inst']}/{driver['pin']}"
        cell = library.cells.get(cell_view.master)
        role = cell.is_buffer_or_inverter() if cell else None
        if role is None:
            return None, parity, f"net {net} is driven by {driver['inst']}/{driver['pin']} ({cell_view.master})"
        if role == "inverter":
            parity ^= 1
        net = cell_view.net(cell.inputs()[0].name)
    return None, parity, "the path is too long"
