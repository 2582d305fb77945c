import re

from ndft import NdftError, __version__
from ndft.validate import check_buffer


class ChangeList:
    def __init__(self):
        self.header = []
        self.edits = []
        self.added = []
        self.removed = []

    def add(self, *edit):
        self.edits.append(edit)


class Connections:
    """Tracks the loads taken off nets, so that tie cells left without loads can be removed."""

    def __init__(self, view, library):
        self.view = view
        self.library = library
        self.removed_loads = {}
        self.detached_ties = {}

    def tie(self, net):
        """The tie cell driving a net, as (inst, pin, master), or None."""
        if net is None:
            return None
        driver = self.view.driver(net)
        if not driver or "inst" not in driver:
            return None
        master = driver.get("master")
        if master is None and driver["inst"] in self.view.cells:
            master = self.view.cells[driver["inst"]].master
        cell = self.library.cells.get(master) if master else None
        if cell is None or cell.tie_value() is None:
            return None
        return driver["inst"], driver["pin"], master

    def drop_load(self, net, inst, pin):
        self.removed_loads.setdefault(net, set()).add((inst, pin))

    def remaining_loads(self, net):
        removed = self.removed_loads.get(net, set())
        return [load for load in self.view.loads(net)
                if "port" in load or (load["inst"], load["pin"]) not in removed]

    def detach_tie(self, tie, net):
        self.detached_ties[tie] = net

    def emptied_ties(self):
        """Tie cells that drive nothing once the edits are made, as (tie, net, still connected)."""
        found = dict(self.detached_ties)
        for net in self.removed_loads:
            tie = self.tie(net)
            if tie is not None and tie not in found:
                found[tie] = net
        result = []
        for tie, net in sorted(found.items()):
            if tie in self.detached_ties:
                result.append((tie, net, False))
            elif not self.remaining_loads(net):
                result.append((tie, net, True))
        return result


def beside_location(view, element_master, location, orientation, master):
    """Beside an element in its row and orientation, on the right unless the core ends there."""
    element_width = view.masters[element_master]["width"]
    width = view.masters[master]["width"]
    x, y = location
    if x + element_width + width <= view.core[2]:
        x = x + element_width
    else:
        x = x - width
    return int(x), int(y), orientation


def latch_location(view, launch, latch_master):
    return beside_location(view, launch.master, launch.sequential.location, launch.sequential.orientation,
                           latch_master)


def port_location(view, port, master):
    """Inside the core next to a port, on the row grid."""
    width = view.masters[master]["width"]
    height = view.masters[master]["height"]
    x0, y0, x1, y1 = view.core
    px, py = port.position if port.position is not None else ((x0 + x1) / 2, (y0 + y1) / 2)
    x = min(max(px - width / 2, x0), x1 - width)
    y = min(max(py - height / 2, y0), y1 - height)
    site = view.site_width or 1
    row = view.row_height or height or 1
    x = x0 + int((x - x0) // site) * site
    y = y0 + int(round((y - y0) / row)) * row
    y = min(y, y0 + int((y1 - y0 - height) // row) * row)
    return int(x), int(y), "R0"


def scan_in_net(view, library, port_name):
    """The net a chain starts from, the scan-in port's net or the output of the buffer or inverter
    that the flow put on the port, and whether that cell inverts."""
    net = view.ports[port_name].net
    loads = [load for load in view.loads(net) if "inst" in load]
    if len(loads) == 1:
        cell_view = view.cells.get(loads[0]["inst"])
        cell = library.cells.get(cell_view.master) if cell_view else None
        role = cell.is_buffer_or_inverter() if cell is not None else None
        if role is not None:
            output = cell_view.net(cell.outputs()[0].name)
            if output is not None:
                return output, role == "inverter"
    return net, False


def build(plan, view, library, command="stitch"):
    changes = ChangeList()
    connections = Connections(view, library)
    masters = view.masters

    def connect_scan_input(inst, pin, current, net):
        if current == net:
            return
        if current is not None:
            changes.add("disconnect", inst, pin)
            connections.drop_load(current, inst, pin)
        changes.add("connect", inst, pin, net)

    last_elements = {}
    for chain in plan.chains:
        previous, chain.scan_in_inverted = scan_in_net(view, library, chain.scan_in)
        if previous == view.ports[chain.scan_in].net:
            previous = _buffer_scan_in(chain, view, library, changes)
        chain.start_net = previous
        latches = {latch.launch.name: latch for latch in chain.latches}
        last = None
        for flop in chain.flops:
            connect_scan_input(flop.name, flop.scan.scan_in, flop.net(flop.scan.scan_in), previous)
            output = flop.net(flop.scan.output)
            if output is None:
                output = f"ndft_net_{flop.name}"
                changes.add("add_net", output)
                changes.add("connect", flop.name, flop.scan.output, output)
                flop.sequential.pins[flop.scan.output] = output
            previous = output
            last = (flop.master, flop.sequential.location, flop.sequential.orientation)

            latch = latches.get(flop.name)
            if latch is not None:
                x, y, orientation = latch_location(view, flop, latch.master)
                latch.location = (x, y, orientation)
                changes.add("add_inst", latch.name, latch.master, x, y, orientation)
                changes.add("add_net", latch.output_net)
                changes.add("connect", latch.name, latch.pins["clock"], latch.clock_net)
                changes.add("connect", latch.name, latch.pins["data"], previous)
                changes.add("connect", latch.name, latch.pins["output"], latch.output_net)
                changes.added.append((latch.name, latch.master))
                previous = latch.output_net
                last = (latch.master, (x, y), orientation)
        chain.end_net = previous
        last_elements[chain.index] = last

    # scan-out ports once every scan input is rewired, so that shared tie nets are seen whole
    for chain in plan.chains:
        _connect_scan_out(chain, chain.end_net, last_elements[chain.index], view, library, changes, connections)

    # tie cells left without loads
    for (inst, pin, master), net, connected in connections.emptied_ties():
        if connected:
            changes.add("disconnect", inst, pin)
        changes.add("remove_inst", inst)
        if connected:
            changes.add("remove_net", net)
        changes.removed.append((inst, master))

    changes.header = [
        f"# ndft {__version__}",
        f"# command: {command}",
        f"# input {fingerprint(view.input)}",
    ]
    for name, master in changes.added + changes.removed:
        if master not in masters:
            raise NdftError(109, f"scan view {view.source}: master {master} is not in masters")
    return changes


def _buffer_scan_in(chain, view, library, changes):
    # every port that switches needs a buffer of its own, and an unread scan-in port got none from the flow
    port = view.ports[chain.scan_in]
    buffer_pins = check_buffer(view, library)
    master = view.constraints.buffer_cell
    name = f"ndft_sibuf_{chain.index}"
    net = f"ndft_net_{name}"
    x, y, orientation = port_location(view, port, master)
    changes.add("add_inst", name, master, x, y, orientation)
    changes.add("add_net", net)
    changes.add("connect", name, buffer_pins["input"], port.net)
    changes.add("connect", name, buffer_pins["output"], net)
    changes.added.append((name, master))
    return net


def _connect_scan_out(chain, net, last_element, view, library, changes, connections):
    port = view.ports[chain.scan_out]
    port_net = port.net
    chain.scan_out_buffer = None
    chain.scan_out_inverted = False
    if net == port_net:
        return
    driver = view.driver(port_net)

    if driver is not None and "port" in driver:
        raise NdftError(105, f"scan-out port {port.name} is driven by port {driver['port']}")

    if driver is not None:
        tie = connections.tie(port_net)
        if tie is None:
            cell_view = view.cells.get(driver["inst"])
            cell = library.cells.get(cell_view.master) if cell_view else None
            role = cell.is_buffer_or_inverter() if cell is not None else None
            if role is None:
                raise NdftError(105, f"scan-out port {port.name} is driven by {driver['inst']}/{driver['pin']}, "
                                     f"which is neither a tie cell nor a buffer")
            input_pin = cell.inputs()[0].name
            input_net = cell_view.net(input_pin)
            chain.scan_out_buffer = (driver["inst"], cell.name)
            chain.scan_out_inverted = role == "inverter"
            if input_net == net:
                return
            if input_net is not None and connections.tie(input_net) is None:
                raise NdftError(105, f"scan-out port {port.name} is driven through {driver['inst']} from logic "
                                     f"that is not a tie cell")
            if input_net is not None:
                changes.add("disconnect", driver["inst"], input_pin)
                connections.drop_load(input_net, driver["inst"], input_pin)
            changes.add("connect", driver["inst"], input_pin, net)
            return
        # a tie straight on the port gives way to a buffer of our own
        others = [load for load in connections.remaining_loads(port_net) if "inst" in load]
        if others:
            raise NdftError(105, f"scan-out port {port.name} shares its tie net {port_net} with "
                                 f"{others[0]['inst']}/{others[0]['pin']}")
        changes.add("disconnect", tie[0], tie[1])
        connections.detach_tie(tie, port_net)

    # beside the last element, so that the buffer and not the element drives the long wire to the port
    buffer_pins = check_buffer(view, library)
    master = view.constraints.buffer_cell
    name = f"ndft_sobuf_{chain.index}"
    element_master, location, orientation = last_element
    x, y, orientation = beside_location(view, element_master, location, orientation, master)
    changes.add("add_inst", name, master, x, y, orientation)
    changes.add("connect", name, buffer_pins["input"], net)
    changes.add("connect", name, buffer_pins["output"], port_net)
    changes.added.append((name, master))
    chain.scan_out_buffer = (name, master)


_PLAIN = re.compile(r"[A-Za-z0-9_./:\-]+")


def tcl_word(value):
    text = str(value)
    if _PLAIN.fullmatch(text):
        return text
    if "{" not in text and "}" not in text and not text.endswith("\\"):
        return "{" + text + "}"
    return re.sub(r"([\[\]{}$;\"\\\s])", r"\\\1", text)


def write(changes, path):
    lines = list(changes.header)
    for edit in changes.edits:
        lines.append(" ".join([f"ndft::cl::{edit[0]}"] + [tcl_word(item) for item in edit[1:]]))
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def fingerprint(value):
    return value if value.startswith("sha256:") else "sha256:" + value
