import json
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "cases" / "clocktree"))

import ecocase  # noqa: E402
import holdcase  # noqa: E402
from conftest import ChangeList  # noqa: E402
from holdcase import CORNERS, GUARD, MAX_CELLS, scan_input  # noqa: E402

MARGIN = 0.02
NEAR = 0.0003
FAR = 0.0008
MET = {"fast": 0.025, "slow": 0.061}
FAILING = {"fast": -0.015, "slow": 0.005}
RUNS = ecocase.runs_folder("runs")
SHORT_AT = {"fast": ("fast",), "slow": ("slow",), "both": CORNERS}


def short_of_margin(shortfall, corners):
    """Hold slack in ns that misses the margin by the shortfall at the given corners and meets it elsewhere."""
    return {corner: round(MARGIN - shortfall, 6) if corner in corners else MET[corner] for corner in CORNERS}


@pytest.fixture(scope="module")
def libraries():
    folder = RUNS / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    return holdcase.write_libraries(folder)


class Outcome:
    """A choice run, with its edits applied to the nets around the chained inputs."""

    def __init__(self, name, elements, libraries, eco):
        self.elements = {element["name"]: element for element in elements}
        self.data = holdcase.timing_data(elements, libraries, margin=MARGIN)
        if eco:
            self.data["stage"] = "route"
        self.run = ecocase.ChoiceRun(RUNS / name, self.data, eco)
        assert self.run.choose.returncode == 0, self.run.choose.describe()
        assert self.run.edits_path.is_file(), "edits_1.tcl was not written"
        self.changes = ChangeList(self.run.edits_path)
        self.nets = holdcase.InputNets(elements)
        self.nets.apply(self.changes.calls)

    def cells(self, name):
        instances, _net = self.nets.cells_before(name)
        return [self.nets.masters[instance] for instance in instances]

    def touched(self, name):
        words = {name, self.elements[name]["input_net"]}
        return [(primitive, args) for primitive, args in self.changes.calls if words & set(args)]


def check_repaired(outcome, name):
    element = outcome.elements[name]
    masters = outcome.cells(name)
    assert masters, f"{name} misses the margin by more than the tolerance and got no delay cell"
    assert len(masters) <= MAX_CELLS, f"{name} got {len(masters)} cells in one pass: {masters}"
    hold, setup = holdcase.predicted(element, masters)
    for corner in CORNERS:
        given = element["hold"][corner]["slack"]
        assert hold[corner] >= MARGIN + GUARD - 1e-9, \
            f"{name} at {corner}: {given * 1000:.1f} ps lifted to {hold[corner] * 1000:.2f} ps by {masters}, " \
            f"short of the margin {MARGIN * 1000:.1f} ps plus {GUARD * 1000:.0f} ps"
        assert setup[corner] >= MARGIN - 1e-9, \
            f"{name} at {corner}: setup slack drops to {setup[corner] * 1000:.1f} ps with {masters}"


def check_left_alone(outcome, name):
    assert outcome.touched(name) == [], \
        f"{name} is within {ecocase.TOLERANCE * 1000:.1f} ps of the margin after routing and was edited: " \
        f"{outcome.touched(name)}"


# after routing

@pytest.mark.parametrize("short", sorted(SHORT_AT))
def test_eco_leaves_the_near_input_and_repairs_the_far_one(libraries, short):
    elements = [scan_input("near_reg", short_of_margin(NEAR, SHORT_AT[short])),
                scan_input("far_reg", short_of_margin(FAR, SHORT_AT[short])),
                scan_input("met_reg", MET)]
    outcome = Outcome(f"eco_{short}", elements, libraries, eco=True)
    check_left_alone(outcome, "near_reg")
    check_repaired(outcome, "far_reg")
    check_left_alone(outcome, "met_reg")


def test_eco_judges_the_shortfall_at_the_worse_corner(libraries):
    hold = {"fast": round(MARGIN - NEAR, 6), "slow": round(MARGIN - FAR, 6)}
    outcome = Outcome("eco_mixed", [scan_input("mixed_reg", hold)], libraries, eco=True)
    check_repaired(outcome, "mixed_reg")


def test_eco_leaves_an_input_short_by_exactly_the_tolerance(libraries):
    elements = [scan_input("edge_reg", short_of_margin(ecocase.TOLERANCE, CORNERS)),
                scan_input("far_reg", short_of_margin(FAR, CORNERS))]
    outcome = Outcome("eco_edge", elements, libraries, eco=True)
    check_repaired(outcome, "far_reg")
    check_left_alone(outcome, "edge_reg")


# before routing

@pytest.mark.parametrize("short", sorted(SHORT_AT))
def test_plain_fix_hold_repairs_near_and_far_inputs(libraries, short):
    elements = [scan_input("near_reg", short_of_margin(NEAR, SHORT_AT[short])),
                scan_input("far_reg", short_of_margin(FAR, SHORT_AT[short]))]
    outcome = Outcome(f"plain_{short}", elements, libraries, eco=False)
    check_repaired(outcome, "near_reg")
    check_repaired(outcome, "far_reg")


# both

@pytest.mark.parametrize("eco", [True, False], ids=["eco", "plain"])
def test_hold_failure_is_always_repaired(libraries, eco):
    elements = [scan_input("failing_reg", FAILING),
                scan_input("deep_reg", {"fast": -0.030, "slow": -0.010}),
                scan_input("near_reg", short_of_margin(NEAR, CORNERS))]
    outcome = Outcome(f"failing_{'eco' if eco else 'plain'}", elements, libraries, eco=eco)
    check_repaired(outcome, "failing_reg")
    check_repaired(outcome, "deep_reg")


# counting

def test_eco_choice_timing_counts_the_near_input_below_the_margin(libraries):
    near = short_of_margin(NEAR, ("fast",))
    elements = [scan_input("near_reg", near), scan_input("met_reg", MET)]
    outcome = Outcome("eco_choice_timing", elements, libraries, eco=True)
    check_left_alone(outcome, "near_reg")
    timing = outcome.run.choice["timing"]
    for corner in CORNERS:
        assert corner in timing, f"the choice file's timing has no {corner} corner: {timing}"
    fast, slow = timing["fast"], timing["slow"]
    assert fast["below_margin"] == 1, \
        f"near_reg is {NEAR * 1000:.1f} ps short of the margin at fast and is not counted below it: {fast}"
    assert abs(fast["worst_hold_ns"] - near["fast"]) < 1e-6, \
        f"worst hold at fast {fast['worst_hold_ns']}, not {near['fast']}"
    assert fast["hold_failing"] == 0, f"no input fails hold at fast: {fast}"
    assert slow["below_margin"] == 0, f"every input meets the margin at slow: {slow}"


def test_eco_report_counts_the_near_input_below_the_margin(libraries):
    elements = [scan_input("near_reg", short_of_margin(NEAR, CORNERS)),
                scan_input("far_reg", short_of_margin(FAR, CORNERS)), scan_input("met_reg", MET)]
    outcome = Outcome("eco_report", elements, libraries, eco=True)
    check_left_alone(outcome, "near_reg")
    check_repaired(outcome, "far_reg")

    step = outcome.run.report(holdcase.final_timing(outcome.data, outcome.nets))
    assert step.returncode == 0, step.describe()
    report = json.loads((outcome.run.out_dir / "report.json").read_text())
    assert "shift_timing" in report, f"report sections {sorted(report)}"
    for moment, below in (("before", 2), ("after", 1)):
        figures = report["shift_timing"].get(moment)
        assert figures is not None, f"shift_timing has no {moment}: {report['shift_timing']}"
        for corner in CORNERS:
            assert figures[corner]["below_margin"] == below, \
                f"{moment} at {corner}: {below} inputs are below the margin, the report counts {figures[corner]}"
