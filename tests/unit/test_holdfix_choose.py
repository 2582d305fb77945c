import json
import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "cases" / "clocktree"))

import holdcase  # noqa: E402
from conftest import ChangeList  # noqa: E402
from holdcase import CELLS, CORNERS, GUARD, MAX_CELLS, scan_input  # noqa: E402

ERROR_LINE = re.compile(r"ndft: error (NDFT-\d{3}): \S.*")
MARGIN = 0.02
RUNS = holdcase.runs_folder("runs")

# hold and setup slack in ns per corner of the inputs that the cases share
FAST_ONLY = {"fast": 0.004, "slow": 0.060}
SLOW_ONLY = {"fast": 0.035, "slow": -0.012}
BOTH = {"fast": -0.015, "slow": 0.005}
MET = {"fast": 0.025, "slow": 0.061}
NO_ROOM_HOLD = {"fast": -0.030, "slow": -0.010}
NO_ROOM_SETUP = {"fast": 0.900, "slow": 0.030}


@pytest.fixture(scope="module")
def libraries():
    folder = RUNS / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    return holdcase.write_libraries(folder)


class Outcome:
    """A choice run with its edits applied to the nets around the chained inputs."""

    def __init__(self, name, elements, libraries, drop=(), **options):
        self.elements = {element["name"]: element for element in elements}
        self.data = holdcase.timing_data(elements, libraries, **options)
        self.margin = self.data["hold_margin"] or 0.0
        for key in drop:
            del self.data[key]
        self.run = holdcase.HoldRun(RUNS / name, self.data)
        assert self.run.choose.returncode == 0, self.run.choose.describe()
        assert self.run.edits_path.is_file(), "edits_1.tcl was not written"
        self.changes = ChangeList(self.run.edits_path)
        self.nets = holdcase.InputNets(elements)
        self.nets.apply(self.changes.calls)

    def cells(self, name):
        instances, _net = self.nets.cells_before(name)
        return [self.nets.masters[instance] for instance in instances]

    def touched(self, name):
        element = self.elements[name]
        words = {name, element["input_net"]}
        return [(primitive, args) for primitive, args in self.changes.calls if words & set(args)]


def check_reaches_margin(outcome, name):
    element = outcome.elements[name]
    masters = outcome.cells(name)
    assert masters, f"{name} got no delay cell"
    assert len(masters) <= MAX_CELLS, f"{name} got {len(masters)} cells in one pass: {masters}"
    hold, _setup = holdcase.predicted(element, masters)
    for corner in CORNERS:
        given = element["hold"][corner]["slack"]
        assert hold[corner] >= outcome.margin + GUARD - 1e-9, \
            f"{name} at {corner}: {given * 1000:.1f} ps lifted to {hold[corner] * 1000:.2f} ps by {masters}, " \
            f"short of the margin {outcome.margin * 1000:.1f} ps plus {GUARD * 1000:.0f} ps"
    room = holdcase.setup_room(element, list(outcome.elements.values()))
    for corner, slack in room.items():
        left = slack - holdcase.added_delay(masters, corner, holdcase.LATE_DERATE)
        assert left >= outcome.margin - 1e-9, \
            f"{name} at {corner}: setup slack {slack * 1000:.1f} ps drops to {left * 1000:.1f} ps with {masters}"


@pytest.mark.parametrize("hold", [FAST_ONLY, SLOW_ONLY, BOTH], ids=["fast_only", "slow_only", "both"])
def test_short_hold_reaches_the_margin_at_both_corners(libraries, hold):
    name = "acc_reg\\[3\\]"
    corner = "_".join(sorted(corner for corner in CORNERS if hold[corner] < MARGIN))
    outcome = Outcome(f"short_{corner}", [scan_input(name, hold)], libraries)
    check_reaches_margin(outcome, name)


def test_inputs_of_one_pass_each_reach_the_margin(libraries):
    elements = [scan_input("fast_reg", FAST_ONLY), scan_input("slow_reg", SLOW_ONLY),
                scan_input("both_reg", BOTH), scan_input("met_reg", MET)]
    outcome = Outcome("one_pass", elements, libraries)
    for name in ("fast_reg", "slow_reg", "both_reg"):
        check_reaches_margin(outcome, name)


def test_setup_room_bounds_the_choice(libraries):
    element = scan_input("narrow_reg", {"fast": -0.015, "slow": 0.010}, setup={"fast": 0.600, "slow": 0.125})
    runs = holdcase.fitting_runs(element, MARGIN, CELLS)
    assert runs, "no run of cells fits the setup room, so the case shows nothing"
    outcome = Outcome("narrow", [element], libraries)
    check_reaches_margin(outcome, "narrow_reg")


def test_path_above_the_margin_is_left_alone(libraries):
    elements = [scan_input("met_reg", MET), scan_input("both_reg", BOTH),
                scan_input("edge_reg", {"fast": MARGIN, "slow": MARGIN})]
    outcome = Outcome("met", elements, libraries)
    assert outcome.cells("both_reg"), "the failing neighbour got no cell, so the run shows nothing"
    for name in ("met_reg", "edge_reg"):
        assert outcome.touched(name) == [], f"{name} meets the margin and was edited: {outcome.touched(name)}"


def test_setup_without_room_is_left_and_reported(libraries):
    elements = [scan_input("tight_reg", NO_ROOM_HOLD, setup=NO_ROOM_SETUP), scan_input("both_reg", BOTH)]
    outcome = Outcome("no_room", elements, libraries)
    assert outcome.touched("tight_reg") == [], \
        f"a cell in front of tight_reg would take setup below the margin: {outcome.touched('tight_reg')}"

    step = outcome.run.report(holdcase.final_timing(outcome.data, outcome.nets))
    assert step.returncode == 0, step.describe()
    report = json.loads((outcome.run.out_dir / "report.json").read_text())
    entries = [entry for entry in report["shift_paths"] if "tight_reg" in json.dumps(entry)]
    corners = sorted(entry["corner"] for entry in entries)
    assert corners == ["fast", "slow"], f"tight_reg fails hold at both corners, report lists {corners}"
    for entry in entries:
        hold = NO_ROOM_HOLD[entry["corner"]]
        assert abs(entry["slack"] - hold) < 1e-4, f"slack {entry['slack']} for a hold slack of {hold}"
        assert "setup" in entry["reason"].lower(), f"reason does not name setup: {entry['reason']!r}"
        figures = [value for value in entry.values() if isinstance(value, (int, float))]
        assert any(abs(value - NO_ROOM_SETUP["slow"]) < 1e-4 for value in figures) or "30.0" in entry["reason"], \
            f"the setup slack that stops the path (30.0 ps) is not given: {entry}"
    assert "tight_reg" in (outcome.run.out_dir / "report.txt").read_text(), "report.txt does not list tight_reg"
    assert not any("both_reg" in json.dumps(entry) for entry in report["shift_paths"]), \
        "both_reg was repaired and is still listed"


def test_at_most_three_cells_in_front_of_one_scan_input(libraries):
    elements = [scan_input("deep_reg", {"fast": -0.200, "slow": -0.150}), scan_input("both_reg", BOTH)]
    outcome = Outcome("three_cells", elements, libraries)
    masters = outcome.cells("deep_reg")
    assert 1 <= len(masters) <= MAX_CELLS, f"deep_reg got {len(masters)} cells in one pass: {masters}"
    check_reaches_margin(outcome, "both_reg")


def test_cells_come_only_from_set_hold_cells(libraries):
    allowed = ["HB2xp67_ASAP7_75t_L", "HB3xp67_ASAP7_75t_R"]
    elements = [scan_input("fast_reg", FAST_ONLY), scan_input("slow_reg", SLOW_ONLY), scan_input("both_reg", BOTH)]
    outcome = Outcome("allowed", elements, libraries, hold_cells=allowed)
    masters = [args[1] for args in outcome.changes.of("add_inst")]
    assert masters, "no cell was added"
    assert set(masters) <= set(allowed), f"masters outside set_hold_cells: {sorted(set(masters) - set(allowed))}"
    for name in ("fast_reg", "slow_reg", "both_reg"):
        check_reaches_margin(outcome, name)


def test_new_cell_drives_the_scan_input_alone(libraries):
    elements = [scan_input("fast_reg", FAST_ONLY), scan_input("both_reg", BOTH),
                scan_input("deep_reg", {"fast": -0.100, "slow": -0.020})]
    outcome = Outcome("branch", elements, libraries)
    nets = outcome.nets
    for name, element in outcome.elements.items():
        instances, first_net = nets.cells_before(name)
        assert instances, f"{name} got no cell"
        assert first_net == element["input_net"], \
            f"the first cell in front of {name} hangs on {first_net}, not on the launch net {element['input_net']}"
        launch = element["launch"]["inst"]
        assert nets.nets[first_net] == {(launch, "QN"), (f"{launch}_load", "A"), (instances[0], "A")}, \
            f"the launch net of {name} holds {sorted(nets.nets[first_net])}"
        for index, instance in enumerate(instances):
            output = nets.pins[(instance, "Y")]
            following = (instances[index + 1], "A") if index + 1 < len(instances) else (name, element["input"])
            assert nets.nets[output] == {(instance, "Y"), following}, \
                f"{instance} drives {sorted(nets.nets[output] - {(instance, 'Y')})}, not {following} alone"
            x, y, _orientation = nets.locations[instance]
            assert holdcase.CORE[0] <= x < holdcase.CORE[2] and holdcase.CORE[1] <= y < holdcase.CORE[3], \
                f"{instance} at {x} {y} lies outside the core"


def test_names_continue_from_the_highest_existing_number(libraries):
    elements = [scan_input("fast_reg", FAST_ONLY), scan_input("both_reg", BOTH),
                scan_input("deep_reg", {"fast": -0.100, "slow": -0.020})]
    outcome = Outcome("names", elements, libraries, next_index=13)
    names = [args[0] for args in outcome.changes.of("add_inst")]
    assert names, "no cell was added"
    assert names == [f"ndft_hold_{13 + index}" for index in range(len(names))], \
        f"after ndft_hold_12 the new cells are {names}"
    nets = [args[0] for args in outcome.changes.of("add_net")]
    assert sorted(nets) == sorted(f"ndft_net_{name}" for name in names), f"new nets {nets}"


def test_edits_are_change_list_primitives(libraries):
    elements = [scan_input("fast_reg", FAST_ONLY), scan_input("both_reg", BOTH)]
    outcome = Outcome("primitives", elements, libraries)
    changes = outcome.changes
    assert changes.command_lines, "the edits are empty"
    assert len(changes.command_lines) == len(changes.calls), "a line holds more or less than one primitive"
    for line in changes.command_lines:
        assert re.match(r"ndft::cl::(add_inst|add_net|connect|disconnect) ", line), f"not a fix-hold edit: {line!r}"
    assert f"# input {holdcase.FINGERPRINT}" in changes.header, f"header {changes.header}"


def test_report_gives_shift_timing_before_and_after_per_corner(libraries):
    elements = [scan_input("fast_reg", FAST_ONLY), scan_input("slow_reg", SLOW_ONLY),
                scan_input("both_reg", BOTH), scan_input("met_reg", MET)]
    outcome = Outcome("report", elements, libraries)
    final = holdcase.final_timing(outcome.data, outcome.nets)
    step = outcome.run.report(final)
    assert step.returncode == 0, step.describe()
    report = json.loads((outcome.run.out_dir / "report.json").read_text())
    assert "shift_timing" in report, f"report sections {sorted(report)}"
    for moment, data in (("before", outcome.data), ("after", final)):
        figures = report["shift_timing"].get(moment)
        assert figures is not None, f"shift_timing has no {moment}: {report['shift_timing']}"
        for corner in CORNERS:
            assert corner in figures, f"shift_timing {moment} has no {corner} corner: {figures}"
            worst = min(element["hold"][corner]["slack"] for element in data["elements"])
            values = [value for key, value in figures[corner].items() if "hold" in key and isinstance(value, float)]
            assert any(abs(value - worst) < 1e-4 for value in values), \
                f"worst hold {moment} at {corner} is {worst}, report gives {figures[corner]}"
    text = (outcome.run.out_dir / "report.txt").read_text()
    assert re.search(r"(?im)^\s*before\s+slow\b", text) and re.search(r"(?im)^\s*after\s+fast\b", text), \
        f"report.txt has no shift timing rows:\n{text}"
    assert report["shift_paths"] == [], f"every path was repaired, report lists {report['shift_paths']}"


@pytest.mark.parametrize("absent", ["null", "missing"])
def test_margin_is_zero_without_set_hold_margin(libraries, absent):
    elements = [scan_input("low_reg", {"fast": 0.010, "slow": 0.030}),
                scan_input("neg_reg", {"fast": -0.008, "slow": 0.020})]
    drop = ("hold_margin",) if absent == "missing" else ()
    outcome = Outcome(f"no_margin_{absent}", elements, libraries, drop=drop, margin=None)
    assert outcome.touched("low_reg") == [], "low_reg has positive hold slack and was edited under a margin of 0"
    check_reaches_margin(outcome, "neg_reg")


def test_no_set_hold_cells_stops_with_an_error(libraries):
    data = holdcase.timing_data([scan_input("both_reg", BOTH)], libraries, hold_cells=[])
    run = holdcase.HoldRun(RUNS / "no_hold_cells", data)
    step = run.choose
    assert step.returncode == 2, step.describe()
    assert step.stderr.count("\n") == 1 and step.stderr.endswith("\n"), f"stderr is not one line:\n{step.stderr}"
    match = ERROR_LINE.fullmatch(step.stderr.rstrip("\n"))
    assert match and match.group(1) == "NDFT-105", f"stderr {step.stderr!r}"
    left = sorted(path.name for path in run.out_dir.iterdir())
    assert left == [], f"files written on error: {left}"


def test_lead_cell_matches_the_scan_input_load_then_smallest_area(libraries):
    element = scan_input("load_reg", {"fast": 0.008, "slow": 0.050}, load_ff=0.58)
    outcome = Outcome("lead_cell", [element], libraries)
    masters = outcome.cells("load_reg")
    runs = holdcase.fitting_runs(element, MARGIN, CELLS)
    matched = [run for run in runs if abs(CELLS[run[0]].capacitance - 0.58) <= holdcase.LOAD_TOLERANCE_FF]
    assert matched, "the case allows no matched lead cell"
    assert abs(CELLS[masters[0]].capacitance - 0.58) <= holdcase.LOAD_TOLERANCE_FF, \
        f"lead cell {masters[0]} has {CELLS[masters[0]].capacitance} fF against a scan input of 0.58 fF"
    smallest = min(sum(CELLS[name].area for name in run) for run in matched)
    area = sum(CELLS[name].area for name in masters)
    assert area <= smallest + 1e-9, f"{masters} take {area:.4f} um2, {smallest:.4f} um2 would do"


def test_lockup_latch_input_keeps_the_setup_of_the_scan_input_it_feeds(libraries):
    borrowing = {"fast": 0.0, "slow": 0.0}
    elements = [scan_input("ndft_lockup_0_0", BOTH, setup=borrowing, kind="latch", feeds="open_reg/SI"),
                scan_input("open_reg", MET),
                scan_input("ndft_lockup_1_0", BOTH, setup=borrowing, kind="latch", feeds="tight_reg/SI"),
                scan_input("tight_reg", MET, setup={"fast": 0.5, "slow": 0.025})]
    outcome = Outcome("latch", elements, libraries)
    check_reaches_margin(outcome, "ndft_lockup_0_0")
    assert outcome.cells("ndft_lockup_1_0") == [], \
        "ndft_lockup_1_0 feeds a scan input with 5 ps of setup room and got a cell"
