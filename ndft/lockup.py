from ndft import NdftError
from ndft.classify import output_sense

# level of the test clock while the latch is transparent; no hop adds a stage
HOPS = {
    ("R", "R"): "low",
    ("F", "F"): "high",
    ("F", "R"): "low",
}


class Latch:
    def __init__(self, name, master, pins, chain, launch, capture, phase, side):
        self.name = name
        self.master = master
        self.pins = pins
        self.chain = chain
        self.launch = launch
        self.capture = capture
        self.phase = phase
        self.side = side
        self.inverted = launch.clock.inverted
        self.clock_net = launch.clock.net
        self.output_net = f"ndft_net_{name}"

    @property
    def hop(self):
        return f"{self.launch.edge} to {self.capture.edge}"

    @property
    def stages(self):
        return 0


def latch_side(launch_edge, capture_edge, inverted):
    """Which lockup master a hop needs: 'low' or 'high', as named by set_lockup_cells."""
    phase = HOPS.get((launch_edge, capture_edge))
    if phase is None:
        raise NdftError(111, f"a {launch_edge} to {capture_edge} hop is never formed")
    if inverted:
        return phase, "high" if phase == "low" else "low"
    return phase, phase


def check_lockup_master(library, view, master, side):
    """A lockup master must be in the library and be transparent while its clock pin is at the named level."""
    if not master:
        raise NdftError(104, f"a lockup latch transparent while its clock is {side} is needed, "
                             f"and set_lockup_cells gives no -{side} master")
    if not library.has(master) or not view.masters.get(master, {}).get("in_library", False):
        raise NdftError(104, f"lockup latch master {master} is not in the library")
    cell = library.cells[master]
    if cell.kind != "latch" or not cell.latch.enable or not cell.latch.data_in:
        raise NdftError(105, f"set_lockup_cells -{side} {master} is not a latch")
    enable = cell.expr(cell.latch.enable)
    support = enable.support()
    if len(support) != 1:
        raise NdftError(105, f"set_lockup_cells -{side} {master}: enable {cell.latch.enable} is not one pin")
    sense = enable.unate(support[0])
    level = "high" if sense == "positive" else "low"
    if level != side:
        raise NdftError(105, f"set_lockup_cells -{side} {master} is transparent while its clock is {level}")
    data_expr = cell.expr(cell.latch.data_in)
    data = data_expr.support()
    outputs = [pin.name for pin in cell.outputs()]
    if len(data) != 1 or len(outputs) != 1:
        raise NdftError(105, f"set_lockup_cells -{side} {master} needs one data pin and one output")
    stored = output_sense(cell, outputs[0])
    if stored is None:
        raise NdftError(105, f"set_lockup_cells -{side} {master}: {outputs[0]} does not present the stored bit")
    inverting = (data_expr.unate(data[0]) == "negative") != (stored == "negative")
    return {"clock": support[0], "data": data[0], "output": outputs[0], "inverting": inverting}


def insert_latches(plan, view, library):
    """Puts a lockup latch at every change of clock group inside a chain."""
    constraints = view.constraints
    masters = {"low": constraints.lockup_low, "high": constraints.lockup_high}
    pins = {}
    for chain in plan.chains:
        chain.latches = []
        for index in range(len(chain.segments) - 1):
            launch = chain.segments[index].flops[-1]
            capture = chain.segments[index + 1].flops[0]
            phase, side = latch_side(launch.edge, capture.edge, launch.clock.inverted)
            if side not in pins:
                pins[side] = check_lockup_master(library, view, masters[side], side)
            name = f"ndft_lockup_{chain.index}_{index}"
            chain.latches.append(Latch(name, masters[side], pins[side], chain, launch, capture, phase, side))
    return pins
