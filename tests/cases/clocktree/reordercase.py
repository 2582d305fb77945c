import itertools
import json
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tool"))

import scanview  # noqa: E402
from holdcase import run_module, runs_folder  # noqa: E402
from scanview import Clock, ViewBuilder  # noqa: E402

CORNERS = ("slow", "fast")
MARGIN = 0.02
UM = 1000
# slow-corner clock and output delays against the fast corner's
SLOW_SCALE = 1.8
CLOCK_TO_OUTPUT = 0.045
LATCH_D_TO_Q = 0.040
HOLD_OFFSET = -0.012
PORT_ARRIVAL = 1.0
HALF_PERIOD = 5.0
MUX_LATENCY = 0.050
BUFFER_DELAY = 0.025


class Case:
    """A stitched block after clock-tree synthesis: the scan view, the shift timing and the SCANDEF."""

    def __init__(self, name, chains, width_um, height_um):
        self.name = name
        self.builder = ViewBuilder(name, chains=chains, width_um=width_um, height_um=height_um, seed=47)
        self.builder.stage = "cts"
        self.chains = []          # per chain: {"scan_in", "scan_out", "segments": [...]}
        self.clocks = {}
        self.latency = {}         # clock leaf buffer -> (its mux, nominal fast arrival in ns at its output)
        self.leaf_of = {}         # element -> its clock leaf buffer
        self.masters = {}
        self.kinds = {}
        self.buffers = {}         # buffer on a hop -> its input and output nets
        builder = self.builder
        for port, x in (("test_clk", 0.50), ("test_mode", 0.52), ("scan_en", 0.54), ("core_clk", 0.56),
                        ("bus_clk", 0.58), ("rst_n", 0.60)):
            builder.add_port(port, "input", [int(builder.die[2] * x), 0])
        builder.test_setup = {"rst_n": 1}
        builder.test_clock = Clock("test_clk", "test_clk", False, True, "test_clk")

    # geometry

    def row_centre(self, row):
        return self.builder.core[1] + row * self.builder.row_height + self.builder.row_height // 2

    def location(self, master, centre_x_um, row):
        """The origin that puts a cell's centre at the given x and on the given row's centre line."""
        width, _height = scanview.lef_size(master)
        x = int(round(centre_x_um * UM - width * UM / 2))
        return [x, self.builder.core[1] + row * self.builder.row_height]

    def centre(self, name):
        width, height = scanview.lef_size(self.masters[name])
        x, y = self.builder.records[name]["location"]
        return (x + width * UM / 2, y + height * UM / 2)

    # clocks

    def branch(self, name, functional):
        builder = self.builder
        return builder.mux(name, builder.functional_clock(functional), builder.test_clock,
                           x=builder.core[2] * 0.5, y=builder.core[3] * 0.1)

    def leaf(self, name, branch, latency):
        self.clocks[name] = self.builder.buffer(name, branch)
        self.latency[name] = (branch.root, latency)

    # chain elements, in chain order

    def start_chain(self, scan_in, scan_in_at, scan_out, scan_out_at):
        self.builder.add_scan_in(scan_in, scan_in_at, "direct")
        self.builder.add_scan_out(scan_out, scan_out_at, "buffer")
        chain = {"scan_in": scan_in, "scan_out": scan_out, "segments": [], "net": scan_in,
                 "buffer": f"output_{len(self.builder.scan_out_ports)}"}
        self.chains.append(chain)
        return chain

    def segment(self, chain, group):
        chain["segments"].append({"group": group, "flops": [], "ordered": [], "latch": None})

    def flop(self, chain, name, base, leaf, centre_x_um, row, ordered=False):
        master = scanview.cell_name(base)
        self.masters[name] = master
        self.kinds[name] = "flop"
        self.builder.flop(name, base, self.clocks[leaf], location=self.location(master, centre_x_um, row),
                          scan_in=chain["net"])
        self.leaf_of[name] = leaf
        segment = chain["segments"][-1]
        segment["flops"].append(name)
        if ordered:
            segment["ordered"].append(name)
        chain["net"] = self.builder.instances[name]["pins"]["QN"]

    def hold_buffer(self, chain, name, centre_x_um, row):
        """A buffer that the flow's hold repair put on a hop, in front of the next scan input."""
        master = scanview.cell_name("BUFx2")
        output = f"{name}_out"
        self.builder.add_instance(name, master, {"A": chain["net"], "Y": output}, cell=True)
        self.builder.records[name] = {"location": self.location(master, centre_x_um, row)}
        self.buffers[name] = {"input_net": chain["net"], "output_net": output, "master": master}
        chain["net"] = output

    def latch(self, chain, name, base, leaf, centre_x_um, row):
        master = scanview.cell_name(base)
        self.masters[name] = master
        self.kinds[name] = "latch"
        builder = self.builder
        builder.latch(name, base, self.clocks[leaf], location=self.location(master, centre_x_um, row))
        builder.expected_exclusions.pop(name, None)
        pins = builder.instances[name]["pins"]
        pins["D"] = chain["net"]
        pins["Q"] = f"ndft_net_{name}"
        self.leaf_of[name] = leaf
        chain["segments"][-1]["latch"] = name
        chain["net"] = pins["Q"]

    def end_chain(self, chain):
        builder = self.builder
        buffer = builder.instances[chain["buffer"]]
        tie_net = buffer["pins"]["A"]
        buffer["pins"]["A"] = chain["net"]
        for name in [name for name, instance in builder.instances.items()
                     if instance["kind"] == "tie" and tie_net in instance["pins"].values()]:
            del builder.instances[name]
            builder.cell_names.remove(name)

    # outputs

    def arrival(self, name, corner, side):
        """Clock arrival at an element's clock pin: early or late, nominal times the derate."""
        leaf = self.leaf_of[name]
        nominal = self.latency[leaf][1] * (SLOW_SCALE if corner == "slow" else 1.0)
        return nominal * (0.95 if side == "early" else 1.05)

    def clock_path(self, name):
        leaf = self.leaf_of[name]
        mux = self.latency[leaf][0]
        return ["test_clk", f"{mux}/B1", f"{mux}/Y", f"{leaf}/A", f"{leaf}/Y", f"{name}/CLK"]

    def pessimism(self, pin, corner):
        """Early-late spread at a clock pin, which is removed where two clock paths part."""
        inst, _, name = pin.partition("/")
        scale = SLOW_SCALE if corner == "slow" else 1.0
        if pin == "test_clk":
            nominal = 0.0
        elif inst in self.latency:
            nominal = self.latency[inst][1] if name == "Y" else MUX_LATENCY
        else:
            nominal = MUX_LATENCY
        return 0.10 * nominal * scale

    def launch_time(self, name, corner):
        if self.kinds[name] == "latch":
            return HALF_PERIOD + self.arrival(name, corner, "early") + LATCH_D_TO_Q
        scale = SLOW_SCALE if corner == "slow" else 1.0
        return self.arrival(name, corner, "early") + CLOCK_TO_OUTPUT * scale

    def removed(self, launcher, capture, corner):
        common = None
        for a, b in zip(self.clock_path(launcher), self.clock_path(capture)):
            if a != b:
                break
            common = a
        return self.pessimism(common, corner) if common else 0.0

    def hop_slack(self, launcher, capture, corner):
        """Shift hold slack of a hop; None for the scan-in port, whose input delay leaves ample room."""
        if launcher is None:
            return PORT_ARRIVAL - self.arrival(capture, corner, "late") + HOLD_OFFSET
        return (self.launch_time(launcher, corner) - self.arrival(capture, corner, "late")
                + self.removed(launcher, capture, corner) + HOLD_OFFSET)

    def elements(self):
        """Chain elements in order, each with the element that launches into it (None at a port)."""
        for chain in self.chains:
            previous = None
            for segment in chain["segments"]:
                for name in segment["flops"]:
                    yield chain, name, previous
                    previous = name
                if segment["latch"]:
                    yield chain, segment["latch"], previous
                    previous = segment["latch"]

    def build(self):
        view, _expected = self.builder.build()
        view["scenes"] = list(CORNERS)
        sequentials = {record["name"]: record for record in view["sequentials"]}
        for name in self.masters:
            sequentials[name]["arrival"] = {corner: {edge: round(self.arrival(name, corner, "late"), 6)
                                                     for edge in ("rise", "fall")} for corner in CORNERS}
        self.view = view
        self.timing = self.timing_data()
        return self

    def timing_data(self):
        builder = self.builder
        records = []
        pessimism = {}
        for chain, name, launcher in self.elements():
            kind = self.kinds[name]
            pins = builder.instances[name]["pins"]
            pin, output = ("SI", "QN") if kind == "flop" else ("D", "Q")
            source = {"port": chain["scan_in"]} if launcher is None else \
                {"inst": launcher, "pin": "QN" if self.kinds[launcher] == "flop" else "Q"}
            start = chain["scan_in"] if launcher is None else f"{launcher}/{source['pin']}"
            through = [{"inst": buffer, "master": nets["master"], "input": "A", "output": "Y",
                        "input_net": nets["input_net"], "output_net": nets["output_net"], "loads": 1}
                       for buffer, nets in self.buffers.items() if nets["output_net"] == pins[pin]]
            hold = {}
            for corner in CORNERS:
                slack = self.hop_slack(launcher, name, corner)
                if through:
                    slack += BUFFER_DELAY * (SLOW_SCALE if corner == "slow" else 1.0)
                if kind == "latch":
                    slack += HALF_PERIOD
                hold[corner] = {"slack": round(slack, 6), "arrival": 0.0, "required": 0.0, "from": start}
            setup = {corner: {"slack": 9.0, "arrival": 0.5, "required": 9.5, "from": start} for corner in CORNERS}
            width, height = scanview.lef_size(self.masters[name])
            record = {
                "name": name, "master": self.masters[name], "kind": kind,
                "location": builder.records[name]["location"], "orientation": "R0",
                "width": int(width * UM), "height": int(height * UM),
                "input": pin, "input_net": pins[pin], "output": output, "output_net": pins[output],
                "feeds": None, "driver": {"inst": through[0]["inst"], "pin": "Y"} if through else source,
                "launch": source, "through": through,
                "load_ff": 0.6, "slew": 0.015,
                "launch_time": {corner: round(self.launch_time(name, corner), 6) for corner in CORNERS},
                "clock": {} if kind == "latch" else
                {corner: {"early": round(self.arrival(name, corner, "early"), 6),
                          "late": round(self.arrival(name, corner, "late"), 6)} for corner in CORNERS},
                "transition": "fall" if self.masters[name].startswith("SDFL") else "rise",
                "clock_path": self.clock_path(name),
                "hold": hold,
                "setup": setup,
            }
            records.append(record)
            for clock_pin in self.clock_path(name):
                pessimism[clock_pin] = {corner: {edge: round(self.pessimism(clock_pin, corner), 6)
                                                 for edge in ("rise", "fall")} for corner in CORNERS}
        for chain in self.chains:
            segments = chain["segments"]
            for index, segment in enumerate(segments[:-1]):
                latch = next(record for record in records if record["name"] == segment["latch"])
                latch["feeds"] = f"{segments[index + 1]['flops'][0]}/SI"
        return {
            "format": "ndft-shift-timing", "version": 1, "design": self.name, "stage": "cts",
            "input": "sha256:" + self.view["input"], "dbu_per_micron": UM, "scenes": list(CORNERS),
            "liberty": [str(path) for path in scanview.LIBERTY], "core": self.view["core"],
            "shift_period": 10.0, "hold_margin": MARGIN, "hold_cells": {}, "clock_pessimism": pessimism,
            "next_hold_index": 0, "elements": records,
        }

    def scandef(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;", ""]
        count = sum(len(chain["segments"]) for chain in self.chains)
        lines.append(f"SCANCHAINS {count} ;")
        for c, chain in enumerate(self.chains):
            segments = chain["segments"]
            for s, segment in enumerate(segments):
                lines.append(f"  - chain{c}_seg{s}")
                lines.append(f"    + PARTITION {segment['group']} MAXBITS {len(segment['flops'])}")
                if s == 0:
                    lines.append(f"    + START PIN {chain['scan_in']}")
                else:
                    lines.append(f"    + START {escape(segments[s - 1]['latch'])} Q")
                floating = [name for name in segment["flops"] if name not in segment["ordered"]]
                if floating:
                    lines.append("    + FLOATING")
                    lines += [f"      {escape(name)} ( IN SI ) ( OUT QN )" for name in floating]
                if segment["ordered"]:
                    lines.append("    + ORDERED")
                    lines += [f"      {escape(name)} ( IN SI ) ( OUT QN )" for name in segment["ordered"]]
                if segment["latch"]:
                    lines.append(f"    + STOP {escape(segment['latch'])} D ;")
                else:
                    lines.append(f"    + STOP PIN {chain['scan_out']} ;")
        lines += ["END SCANCHAINS", "", "END DESIGN"]
        return "\n".join(lines) + "\n"

    def write(self, folder):
        folder = Path(folder)
        if folder.exists():
            shutil.rmtree(folder)
        (folder / "out").mkdir(parents=True)
        paths = {"view": folder / "view.json", "timing": folder / "timing_before.json",
                 "scandef": folder / "scan_in.def"}
        paths["view"].write_text(json.dumps(self.view, indent=1) + "\n")
        paths["timing"].write_text(json.dumps(self.timing, indent=1) + "\n")
        paths["scandef"].write_text(self.scandef())
        return paths


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def run_reorder(case, folder):
    paths = case.write(folder)
    out_dir = Path(folder) / "out"
    step = run_module("ndft.reorder", ["plan", "--view", paths["view"], "--timing", paths["timing"],
                                       "--scandef", paths["scandef"], "--out-dir", out_dir], out_dir)
    return step, paths


# cases

def case_hops():
    """One segment in two clusters mirrored about the line between the scan ports, so that every order has
    a mirror image of equal length. The upper cluster hangs on an early clock leaf and the lower one on a
    late leaf, so a hop from the upper cluster into the lower one is short of the hold margin."""
    case = Case("hops", chains=1, width_um=120.0, height_um=60.0)
    builder = case.builder
    middle = 100
    y = case.row_centre(middle)
    chain = case.start_chain("scan_in[0]", [builder.die[0], y], "scan_out[0]", [builder.die[2], y])
    core = case.branch("u_core_mux", "core_clk")
    case.leaf("clkbuf_early", core, 0.100)
    case.leaf("clkbuf_late", core, 0.175)
    case.segment(chain, "test_clk_u_core_mux_R")
    upper = [("early_reg[0]", 55.0), ("early_reg[1]", 60.0), ("early_reg[2]", 65.0)]
    lower = [("late_reg[2]", 65.0), ("late_reg[1]", 60.0), ("late_reg[0]", 55.0)]
    for name, x in upper:
        case.flop(chain, name, "SDFHx1", "clkbuf_early", x, middle + 80)
    for name, x in lower:
        case.flop(chain, name, "SDFHx1", "clkbuf_late", x, middle - 80)
    case.end_chain(chain)
    builder.default_constraints(set_hold_margin=MARGIN)
    return case.build()


def case_segments():
    """Chain 0 holds a falling-edge bus segment, a lockup latch and a rising core segment, each in a poor
    order; the last bus flop stands off the row beside the latch, where a free tour would not end, and
    a hold buffer of the flow sits on one core hop. Chain 1 is one core segment that holds an ORDERED run."""
    case = Case("segments", chains=2, width_um=140.0, height_um=90.0)
    builder = case.builder
    bus = case.branch("u_bus_mux", "bus_clk")
    core = case.branch("u_core_mux", "core_clk")
    case.leaf("clkbuf_bus", bus, 0.090)
    case.leaf("clkbuf_core", core, 0.110)

    row = 60
    chain = case.start_chain("scan_in[0]", [builder.die[0], case.row_centre(row)],
                             "scan_out[0]", [builder.die[2], case.row_centre(row)])
    case.segment(chain, "test_clk_u_bus_mux_F")
    for name, x in (("bus_reg[2]", 30.0), ("bus_reg[0]", 10.0), ("bus_reg[4]", 48.0), ("bus_reg[1]", 20.0),
                    ("bus_reg[3]", 40.0)):
        case.flop(chain, name, "SDFLx1", "clkbuf_bus", x, row)
    case.flop(chain, "bus_reg[5]", "SDFLx1", "clkbuf_bus", 46.0, row + 22)
    case.latch(chain, "ndft_lockup_0_0", "DLLx1", "clkbuf_bus", 50.0, row + 2)
    case.segment(chain, "test_clk_u_core_mux_R")
    for name, x, offset in (("core_reg[3]", 95.0, 4), ("core_reg[0]", 65.0, -4), ("core_reg[4]", 110.0, -6),
                            ("core_reg[1]", 75.0, 6), ("core_reg[2]", 85.0, -2)):
        if name == "core_reg[4]":
            case.hold_buffer(chain, "hold_buf_0", 90.0, row - 5)
        case.flop(chain, name, "SDFHx1", "clkbuf_core", x, row + offset)
    case.end_chain(chain)

    row = 20
    chain = case.start_chain("scan_in[1]", [builder.die[0], case.row_centre(row)],
                             "scan_out[1]", [builder.die[2], case.row_centre(row)])
    case.segment(chain, "test_clk_u_core_mux_R")
    for name, x, ordered in (("kept_reg[3]", 90.0, False), ("kept_reg[0]", 20.0, True),
                             ("kept_reg[1]", 110.0, True), ("kept_reg[5]", 40.0, False),
                             ("kept_reg[2]", 70.0, False), ("kept_reg[4]", 30.0, False)):
        case.flop(chain, name, "SDFHx1", "clkbuf_core", x, row, ordered=ordered)
    case.end_chain(chain)
    builder.default_constraints(set_hold_margin=MARGIN)
    return case.build()


# checks that need no engine

def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def path_length(points):
    return sum(manhattan(a, b) for a, b in zip(points, points[1:])) / UM


def segment_points(case, chain_index, segment_index, order):
    """The points of a segment's tour: its start (port or latch), its flops and its end."""
    chain = case.chains[chain_index]
    segments = chain["segments"]
    ports = {port["name"]: port["position"] for port in case.view["ports"]}
    start = ports[chain["scan_in"]] if segment_index == 0 else case.centre(segments[segment_index - 1]["latch"])
    latch = segments[segment_index]["latch"]
    end = case.centre(latch) if latch else ports[chain["scan_out"]]
    return [start] + [case.centre(name) for name in order] + [end]


def short_hops(case, order, first_launcher=None):
    hops = []
    for launcher, capture in zip([first_launcher] + order[:-1], order):
        for corner in CORNERS:
            slack = case.hop_slack(launcher, capture, corner)
            if slack < MARGIN:
                hops.append((launcher, capture, corner, round(slack, 4)))
    return hops


def shortest_orders(case, chain_index, segment_index, keep_last=False):
    """Every order of a segment with the least wire length, by trying them all."""
    flops = case.chains[chain_index]["segments"][segment_index]["flops"]
    movable, fixed = (flops[:-1], flops[-1:]) if keep_last else (flops, [])
    best = None
    orders = []
    for order in itertools.permutations(movable):
        order = list(order) + fixed
        length = round(path_length(segment_points(case, chain_index, segment_index, order)), 6)
        if best is None or length < best - 1e-9:
            best, orders = length, [order]
        elif abs(length - best) <= 1e-9:
            orders.append(order)
    return best, orders
