"""fix-hold --eco: a routed round whose detailed route leaves violations stops the ECO with NDFT-111 once its
report is written, as the specification's post-route ECO section says; a round that routes clean, or a last round
with nothing to route after a clean one, passes."""
import json
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "cases" / "clocktree"))

import ecocase  # noqa: E402
import holdcase  # noqa: E402
from holdcase import CORNERS, scan_input  # noqa: E402

MARGIN = 0.02
RUNS = ecocase.runs_folder("runs-violations")


@pytest.fixture(scope="module")
def libraries():
    folder = RUNS / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    return holdcase.write_libraries(folder)


def eco_round(name, libraries):
    elements = [scan_input("short_reg", {corner: -0.010 for corner in CORNERS})]
    data = holdcase.timing_data(elements, libraries, margin=MARGIN)
    data["stage"] = "route"
    run = ecocase.ChoiceRun(RUNS / name, data, eco=True)
    assert run.choose.returncode == 0, run.choose.describe()
    nets = holdcase.InputNets(elements)
    from conftest import ChangeList  # noqa: E402
    nets.apply(ChangeList(run.edits_path).calls)
    return run, holdcase.final_timing(data, nets)


@pytest.mark.parametrize("steps, violations", [
    ("1:3:2.0:1.0:30.0:102", 102),
    ("1:3:2.0:1.0:30.0:102,2:0:2.0:0:0:0", 102),
    ("1:3:2.0:1.0:30.0:0,2:1:2.0:1.0:30.0:5", 5),
], ids=["last_round", "routed_round_before_an_empty_one", "second_round"])
def test_violations_left_stop_the_eco_after_the_report(libraries, steps, violations):
    run, final = eco_round("left", libraries)
    step = run.report(final, steps=steps)
    assert step.returncode != 0, f"the router left {violations} violations and the ECO passed\n{step.describe()}"
    assert "NDFT-111" in step.stderr and str(violations) in step.stderr, step.describe()
    report = json.loads((run.out_dir / "report.json").read_text())
    assert report["summary"]["routing_violations"] == violations, report["summary"]


@pytest.mark.parametrize("steps", ["1:3:2.0:1.0:30.0:0", "1:3:2.0:1.0:30.0:0,2:0:2.0:0:0:0"],
                         ids=["clean", "clean_then_empty"])
def test_clean_routing_passes(libraries, steps):
    run, final = eco_round("clean", libraries)
    step = run.report(final, steps=steps)
    assert step.returncode == 0, step.describe()
    report = json.loads((run.out_dir / "report.json").read_text())
    assert report["summary"]["routing_violations"] == 0, report["summary"]
