import itertools
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[3]
BUILD = REPO / "build" / "unit-ct"
TIMEOUT = 300

CORNERS = ("slow", "fast")
EARLY_DERATE = 0.95
LATE_DERATE = 1.05
GUARD = 0.002
MAX_CELLS = 3
LOAD_TOLERANCE_FF = 0.1
CORE = [2000, 2000, 60000, 60000]
FINGERPRINT = "sha256:" + "5e" * 32

# test delay cells; the figures are made up so that every choice can be worked out by hand.
# fast-corner delay in ps of the RVT cell, area in um2, input capacitance in fF
SIZES = {
    "HB1xp67": (12.0, 0.0583, 0.45),
    "HB2xp67": (16.0, 0.0729, 0.52),
    "HB3xp67": (20.0, 0.0875, 0.58),
    "HB4xp67": (26.0, 0.1021, 0.62),
}
VT_SPEED = {"R": 1.0, "L": 0.82, "SL": 0.68}
SLOW_FACTOR = 2.5
SITE = 54


class DelayCell:
    def __init__(self, name, area, capacitance, delays, width):
        self.name = name
        self.area = area
        self.capacitance = capacitance
        self.delays = delays          # corner -> ns, rise and fall alike
        self.width = width


def delay_cells():
    cells = {}
    for index, (size, (delay_ps, area, capacitance)) in enumerate(SIZES.items()):
        for vt, speed in VT_SPEED.items():
            fast = round(delay_ps * speed, 1) / 1000
            name = f"{size}_ASAP7_75t_{vt}"
            cells[name] = DelayCell(name, area, capacitance, {"fast": fast, "slow": round(fast * SLOW_FACTOR, 5)},
                                    SITE * (4 + index))
    return cells


# a buffer and an inverter that set_hold_cells never names; the buffer would be the best choice
OTHER_CELLS = {
    "BUFx2_ASAP7_75t_R": DelayCell("BUFx2_ASAP7_75t_R", 0.0437, 0.60, {"fast": 0.009, "slow": 0.0225}, SITE * 4),
}
CELLS = delay_cells()
ALL_CELLS = {**CELLS, **OTHER_CELLS}


# liberty

def _table(kind, value_ps):
    row = f'"{value_ps:.2f}, {value_ps:.2f}"'
    return f"        {kind} (delay_template_2x2) {{ values ({row}, {row}) ; }}"


def liberty_text(corner):
    lines = [f"/* ndft unit test delay cells, {corner} corner; figures chosen for the tests */",
             f"library (ndft_unit_{corner}) {{",
             '  time_unit : "1ps" ;',
             "  capacitive_load_unit (1, ff) ;",
             "  lu_table_template (delay_template_2x2) {",
             "    variable_1 : input_net_transition ;",
             "    variable_2 : total_output_net_capacitance ;",
             '    index_1 ("5, 50") ;',
             '    index_2 ("0.5, 5") ;',
             "  }"]
    for cell in ALL_CELLS.values():
        delay = cell.delays[corner] * 1000
        lines += [f"  cell ({cell.name}) {{",
                  f"    area : {cell.area} ;",
                  f"    pin (A) {{ direction : input ; capacitance : {cell.capacitance} ; }}",
                  "    pin (Y) {",
                  "      direction : output ;",
                  '      function : "A" ;',
                  "      timing () {",
                  '        related_pin : "A" ;',
                  "        timing_sense : positive_unate ;",
                  _table("cell_rise", delay), _table("cell_fall", delay),
                  _table("rise_transition", 10.0), _table("fall_transition", 10.0),
                  "      }",
                  "    }",
                  "  }"]
    lines += ["  cell (INVx1_ASAP7_75t_R) {",
              "    area : 0.04374 ;",
              "    pin (A) { direction : input ; capacitance : 0.6 ; }",
              '    pin (Y) { direction : output ; function : "!A" ; }',
              "  }",
              "}"]
    return "\n".join(lines) + "\n"


def write_libraries(folder):
    paths = {}
    for corner in CORNERS:
        path = Path(folder) / f"ndft_unit_{corner}.lib"
        path.write_text(liberty_text(corner))
        paths[corner] = str(path)
    return paths


# shift timing of the chained inputs

def scan_input(name, hold, setup=None, load_ff=0.55, location=(20034, 27000), launch=None, kind="flop",
               feeds=None):
    """One chained input as the Tcl side records it; hold and setup map corner to slack in ns."""
    setup = setup or {"slow": 9.5, "fast": 9.7}
    launch = launch or re.sub(r"\W+", "_", name).strip("_") + "_src"
    pin, output = ("SI", "QN") if kind == "flop" else ("D", "Q")
    master = "SDFHx1_ASAP7_75t_R" if kind == "flop" else "DLLx1_ASAP7_75t_R"
    source = f"{launch}/QN"
    return {
        "name": name,
        "master": master,
        "kind": kind,
        "location": list(location),
        "orientation": "R0",
        "width": 1350 if kind == "flop" else 810,
        "height": 270,
        "input": pin,
        "input_net": f"{launch}_qn",
        "output": output,
        "output_net": f"{launch}_next",
        "feeds": feeds,
        "driver": {"inst": launch, "pin": "QN"},
        "launch": {"inst": launch, "pin": "QN"},
        "through": [],
        "load_ff": load_ff,
        "slew": 0.012,
        "launch_time": {corner: 0.15 for corner in hold},
        "clock": {corner: {"early": 0.10, "late": 0.11} for corner in hold} if kind == "flop" else {},
        "transition": "rise",
        "clock_path": ["test_clk", f"{name}/CLK"],
        "hold": {corner: {"slack": slack, "arrival": 0.15, "required": round(0.15 - slack, 6), "from": source}
                 for corner, slack in hold.items()},
        "setup": {corner: {"slack": slack, "arrival": 0.2, "required": round(0.2 + slack, 6), "from": source}
                  for corner, slack in setup.items()},
    }


def timing_data(elements, libraries, margin=0.02, hold_cells=None, next_index=0):
    names = sorted(CELLS) if hold_cells is None else hold_cells
    return {
        "format": "ndft-shift-timing",
        "version": 1,
        "design": "unit",
        "stage": "cts",
        "input": FINGERPRINT,
        "dbu_per_micron": 1000,
        "scenes": list(CORNERS),
        "liberty": [libraries["fast"], libraries["slow"]],
        "core": CORE,
        "shift_period": 10.0,
        "hold_margin": margin,
        "hold_cells": {name: {"width": ALL_CELLS[name].width, "height": 270} for name in names},
        "clock_pessimism": {},
        "next_hold_index": next_index,
        "elements": elements,
    }


# running the engine

def runs_folder(prefix, build=BUILD):
    """This session's folder under the build folder; those of sessions that have ended are removed."""
    build.mkdir(parents=True, exist_ok=True)
    for folder in build.glob(f"{prefix}-*"):
        pid = folder.name.rsplit("-", 1)[1]
        if pid.isdigit() and int(pid) != os.getpid() and not Path(f"/proc/{pid}").exists():
            shutil.rmtree(folder, ignore_errors=True)
    return build / f"{prefix}-{os.getpid()}"


def environment(build=BUILD):
    values = dict(os.environ)
    values["PYTHONPATH"] = str(REPO) + os.pathsep + values.get("PYTHONPATH", "")
    values["NDFT_CACHE"] = str(build / "cache")
    return values


class Step:
    def __init__(self, process, out_dir):
        self.returncode = process.returncode
        self.stdout = process.stdout
        self.stderr = process.stderr
        self.out_dir = Path(out_dir)

    def describe(self):
        return f"exit {self.returncode}\nstdout:\n{self.stdout[-3000:]}\nstderr:\n{self.stderr[-3000:]}"


def run_module(module, arguments, out_dir):
    process = subprocess.run([sys.executable, "-m", module] + [str(item) for item in arguments], cwd=REPO,
                             env=environment(), capture_output=True, text=True, timeout=TIMEOUT)
    return Step(process, out_dir)


class HoldRun:
    """fix-hold's choice on one timing file, and the report over it."""

    def __init__(self, folder, data):
        self.folder = Path(folder)
        if self.folder.exists():
            shutil.rmtree(self.folder)
        self.out_dir = self.folder / "out"
        self.out_dir.mkdir(parents=True)
        self.data = data
        self.timing_path = self.folder / "timing_1.json"
        self.timing_path.write_text(json.dumps(data, indent=1) + "\n")
        self.choose = run_module("ndft.holdfix", ["choose", "--timing", self.timing_path, "--pass", 1,
                                                  "--out-dir", self.out_dir], self.out_dir)

    @property
    def edits_path(self):
        return self.out_dir / "edits_1.tcl"

    def report(self, final_data):
        final_path = self.folder / "timing_final.json"
        final_path.write_text(json.dumps(final_data, indent=1) + "\n")
        step = run_module("ndft.holdfix", ["report", "--final", final_path, "--out-dir", self.out_dir,
                                           "--steps", "1:4:0.5"], self.out_dir)
        return step


# the netlist around the chained inputs, for applying the engine's edits

class InputNets:
    def __init__(self, elements):
        self.elements = {element["name"]: element for element in elements}
        self.nets = {}
        self.pins = {}
        self.masters = {}
        self.locations = {}
        self.added = []
        for element in elements:
            net = element["input_net"]
            launch = element["launch"]["inst"]
            self._attach(launch, "QN", net)
            self._attach(f"{launch}_load", "A", net)
            self._attach(element["name"], element["input"], net)
            self.masters[element["name"]] = element["master"]

    def _attach(self, inst, pin, net):
        self.nets.setdefault(net, set()).add((inst, pin))
        self.pins[(inst, pin)] = net

    def direction(self, inst, pin):
        if inst in self.added:
            return "output" if pin == "Y" else "input"
        return "output" if pin in ("QN", "Q") else "input"

    def apply(self, calls):
        for primitive, args in calls:
            if primitive == "add_inst":
                name, master, x, y, orientation = args
                assert name not in self.masters, f"add_inst {name}: the instance exists"
                self.masters[name] = master
                self.locations[name] = (int(x), int(y), orientation)
                self.added.append(name)
            elif primitive == "add_net":
                assert args[0] not in self.nets, f"add_net {args[0]}: the net exists"
                self.nets[args[0]] = set()
            elif primitive == "connect":
                inst, pin, net = args
                assert inst in self.masters, f"connect {inst} {pin}: no such instance"
                assert net in self.nets, f"connect {inst} {pin} {net}: no such net"
                current = self.pins.get((inst, pin))
                assert current is None, f"connect {inst} {pin}: the pin is still on {current}"
                self._attach(inst, pin, net)
            elif primitive == "disconnect":
                inst, pin = args
                assert (inst, pin) in self.pins, f"disconnect {inst} {pin}: the pin is not connected"
                self.nets[self.pins.pop((inst, pin))].discard((inst, pin))
            else:
                raise AssertionError(f"fix-hold's choice wrote {primitive} {' '.join(args)}")

    def driver(self, net):
        drivers = [member for member in self.nets[net] if self.direction(*member) == "output"]
        assert len(drivers) == 1, f"net {net} has drivers {sorted(drivers)}"
        return drivers[0]

    def cells_before(self, name):
        """The new cells in front of a chained input, from the functional net on, and that net."""
        element = self.elements[name]
        net = self.pins[(name, element["input"])]
        cells = []
        while True:
            inst, _pin = self.driver(net)
            if inst not in self.added:
                return cells, net
            cells.insert(0, inst)
            assert len(cells) <= 10, f"the cells in front of {name} loop"
            net = self.pins[(inst, "A")]


# expected figures

def added_delay(masters, corner, derate):
    return derate * sum(ALL_CELLS[master].delays[corner] for master in masters)


def predicted(element, masters):
    """Hold and setup slack per corner once the cells are in, with their own delay derated."""
    hold = {corner: value["slack"] + added_delay(masters, corner, EARLY_DERATE)
            for corner, value in element["hold"].items()}
    setup = {corner: value["slack"] - added_delay(masters, corner, LATE_DERATE)
             for corner, value in element["setup"].items()}
    return hold, setup


def setup_room(element, elements):
    """The setup slack that must keep the margin: a latch's is the one of the scan input it feeds."""
    if element["kind"] == "latch" and element.get("feeds"):
        for other in elements:
            if f"{other['name']}/{other['input']}" == element["feeds"]:
                return {corner: value["slack"] for corner, value in other["setup"].items()}
    return {corner: value["slack"] for corner, value in element["setup"].items()}


def fitting_runs(element, margin, allowed, room=None):
    """Every run of up to three allowed cells, lead cell first, that lifts hold to the margin plus the
    guard at both corners and leaves the setup margin."""
    room = room or {corner: value["slack"] for corner, value in element["setup"].items()}
    runs = []
    for length in range(1, MAX_CELLS + 1):
        for combination in itertools.combinations_with_replacement(sorted(allowed), length):
            for lead in set(combination):
                rest = list(combination)
                rest.remove(lead)
                masters = [lead] + rest
                hold, _setup = predicted(element, masters)
                if any(hold[corner] < margin + GUARD - 1e-9 for corner in hold):
                    continue
                if any(room[corner] - added_delay(masters, corner, LATE_DERATE) < margin - 1e-9 for corner in room):
                    continue
                runs.append(masters)
    return runs


def final_timing(data, nets):
    """The timing after the edits, as a re-timing would give it with the cells' own delays; a latch
    borrows, so the delay in front of it comes off the setup slack of the scan input it feeds."""
    final = json.loads(json.dumps(data))
    by_pin = {f"{element['name']}/{element['input']}": element for element in final["elements"]}
    for element in final["elements"]:
        masters = [nets.masters[name] for name in nets.cells_before(element["name"])[0]]
        hold, _setup = predicted(element, masters)
        for corner, value in hold.items():
            element["hold"][corner]["slack"] = round(value, 6)
        target = by_pin.get(element.get("feeds") or "") if element["kind"] == "latch" else element
        if target is not None:
            for corner, value in target["setup"].items():
                value["slack"] = round(value["slack"] - added_delay(masters, corner, LATE_DERATE), 6)
    return final
