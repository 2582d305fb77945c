import re

import pytest

import scanview

ERROR_LINE = re.compile(r"ndft: error (NDFT-\d{3}): \S.*")


def check_failure(run, codes):
    assert run.returncode == 2, run.describe()
    assert run.stderr.endswith("\n") and run.stderr.count("\n") == 1, \
        f"stderr is not one line:\n{run.stderr[-3000:]}"
    match = ERROR_LINE.fullmatch(run.stderr.rstrip("\n"))
    assert match, f"stderr is not an ndft error line: {run.stderr!r}"
    assert match.group(1) in codes.split("|"), f"{match.group(1)} for {run.name}, want {codes}"
    left = sorted(path.name for path in run.out_dir.iterdir()) if run.out_dir.exists() else []
    assert left == [], f"files written on error: {left}"


@pytest.mark.parametrize("case", list(scanview.BAD_CASES))
def test_bad_input_stops_with_its_code(plan_runner, case):
    view, expected = scanview.bad_case(case)
    run = plan_runner(f"bad_{case}", view, expected)
    check_failure(run, expected["error"])


def test_missing_view_file(engine_runner, tmp_path):
    out_dir = tmp_path / "out"
    out_dir.mkdir()
    run = engine_runner("missing_view", tmp_path / "no_such_view.json", out_dir)
    check_failure(run, "NDFT-109")


def test_no_lockup_cells_needed_without_a_crossing(plan_runner):
    builder = scanview.GOOD_CASES["one_group"]()
    del builder.constraints["set_lockup_cells"]
    view, expected = builder.build()
    run = plan_runner("no_lockup_cells_one_group", view, expected)
    assert run.returncode == 0, run.describe()


def test_unneeded_arrival_of_a_left_off_flop_is_fine(outcome):
    result = outcome("gated")
    arrivals = {record["name"]: record["arrival"] for record in result.view["sequentials"]}
    assert arrivals["u_free.state_reg[0]"] is None
    assert result.run.returncode == 0, result.run.describe()
