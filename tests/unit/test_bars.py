import json
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
BARS = REPO / "flow" / "scripts" / "bars.py"
MODES = ("func", "shift")
CORNERS = ("SS", "FF")

SDC_LINE = "sdc\tcreate_clock\t-name\tclk\t-period\t0.500000\tports:clk"
DEFAULT_SLACKS = [("max", "setup", 0.200), ("min", "hold", 0.020)]

# tolerance of a figure printed to 0.1 ps
PS = 0.051


def slack_line(kind, check, slack, endpoint="r1/D", startpoint="r0/QN", flag=0):
    return f"slack\t{kind}\t{check}\t{flag}\t{slack:.6f}\t{endpoint}\t{startpoint}"


def make_run(root, name, area=100.0, router=0, timing=None):
    """A signoff run folder; timing maps (mode, corner) to the lines of its sta.tsv."""
    folder = root / name
    folder.mkdir(parents=True)
    report = {"verdict": "PASS", "figures": {"cell_area_um2": area, "router_violations": router}}
    (folder / "report.json").write_text(json.dumps(report))
    for mode in MODES:
        for corner in CORNERS:
            lines = (timing or {}).get((mode, corner))
            if lines is None:
                lines = [slack_line(kind, check, slack, endpoint=f"{check}_{index}/D")
                         for index, (kind, check, slack) in enumerate(DEFAULT_SLACKS)]
            path = folder / "timing" / mode / corner / "sta.tsv"
            path.parent.mkdir(parents=True)
            path.write_text("\n".join([SDC_LINE] + lines) + "\n")
    return folder


def numbered(kind, check, slacks):
    return [slack_line(kind, check, slack, endpoint=f"{check.replace(' ', '_')}_{index}/D")
            for index, slack in enumerate(slacks)]


def bars(*arguments):
    return subprocess.run([sys.executable, str(BARS), *map(str, arguments)], capture_output=True, text=True,
                          timeout=60)


class Table:
    def __init__(self, text):
        rows = [line for line in text.splitlines() if line.startswith("|")]
        assert len(rows) >= 3, f"no markdown table in\n{text}"
        cells = [[cell.strip() for cell in row.strip().strip("|").split("|")] for row in rows]
        self.header = cells[0]
        assert all(set(cell) <= set("-: ") and cell for cell in cells[1]), f"no separator row: {rows[1]}"
        assert all(len(row) == len(self.header) for row in cells), f"rows of unequal width in\n{text}"
        self.rows = {row[0]: row[1:] for row in cells[2:]}
        assert len(self.rows) == len(cells) - 2, "a figure is listed twice"

    def value(self, figure, column):
        assert figure in self.rows, f"no row {figure!r} among {list(self.rows)}"
        return float(self.rows[figure][self.header.index(column) - 1].replace(",", ""))


def figure(mode, corner, name):
    """Row labels as bars.py prints them."""
    return {"setup": f"{mode} {corner} setup (ps)", "setup_tns": f"{mode} {corner} setup_tns (ps)",
            "hold": f"{mode} {corner} hold (ps)", "hold_tns": f"{mode} {corner} hold_tns (ps)",
            "latch": f"{mode} {corner} latch_setup"}[name]


def table_of(process):
    assert process.returncode == 0, f"exit {process.returncode}\n{process.stdout}\n{process.stderr}"
    return Table(process.stdout)


def expect_failure(process, *fragments):
    output = process.stdout + process.stderr
    assert process.returncode != 0, f"exit 0\n{output}"
    assert "Traceback" not in output, f"a crash instead of a message\n{output}"
    assert process.stderr.strip(), "no message on standard error"
    for fragment in fragments:
        assert fragment in output, f"the message does not name {fragment!r}\n{output}"


# figures

def test_area_and_router(tmp_path):
    run = make_run(tmp_path, "a", area=1234.56, router=7)
    table = table_of(bars(f"a={run}"))
    assert table.header == ["figure", "a"]
    assert table.value("area (um2)", "a") == pytest.approx(1234.6, abs=0.051)
    assert table.value("router", "a") == 7


def test_worst_and_total_negative_slack(tmp_path):
    timing = {("func", "SS"): numbered("max", "setup", [0.120, -0.030, -0.0125, 0.5])
              + numbered("min", "hold", [0.005, -0.002, -0.001]),
              ("shift", "FF"): numbered("max", "setup", [1.5, 2.0]) + numbered("min", "hold", [0.0034, 0.050])}
    run = make_run(tmp_path, "a", timing=timing)
    table = table_of(bars(f"a={run}"))
    assert table.value(figure("func", "SS", "setup"), "a") == pytest.approx(-30.0, abs=PS)
    assert table.value(figure("func", "SS", "setup_tns"), "a") == pytest.approx(-42.5, abs=PS)
    assert table.value(figure("func", "SS", "hold"), "a") == pytest.approx(-2.0, abs=PS)
    assert table.value(figure("func", "SS", "hold_tns"), "a") == pytest.approx(-3.0, abs=PS)
    assert table.value(figure("shift", "FF", "setup"), "a") == pytest.approx(1500.0, abs=PS)
    assert table.value(figure("shift", "FF", "setup_tns"), "a") == pytest.approx(0.0, abs=PS)
    assert table.value(figure("shift", "FF", "hold"), "a") == pytest.approx(3.4, abs=PS)
    assert table.value(figure("shift", "FF", "hold_tns"), "a") == pytest.approx(0.0, abs=PS)
    for mode, corner in [("func", "FF"), ("shift", "SS")]:
        assert table.value(figure(mode, corner, "setup"), "a") == pytest.approx(200.0, abs=PS)
        assert table.value(figure(mode, corner, "hold"), "a") == pytest.approx(20.0, abs=PS)


def test_latch_setup_left_out_and_counted(tmp_path):
    lines = numbered("max", "setup", [0.050, 0.075]) + numbered("max", "latch setup", [0.0, 0.0, 0.0]) \
        + numbered("min", "hold", [0.010])
    run = make_run(tmp_path, "a", timing={("shift", "SS"): lines})
    table = table_of(bars(f"a={run}"))
    assert table.value(figure("shift", "SS", "setup"), "a") == pytest.approx(50.0, abs=PS)
    assert table.value(figure("shift", "SS", "setup_tns"), "a") == pytest.approx(0.0, abs=PS)
    assert table.value(figure("shift", "SS", "latch"), "a") == 3
    assert table.value(figure("shift", "FF", "latch"), "a") == 0
    assert table.value(figure("func", "SS", "latch"), "a") == 0


def test_failing_latch_setup_is_not_hidden(tmp_path):
    # a lockup latch that cannot borrow enough has a negative setup slack, which is a real violation
    lines = numbered("max", "setup", [0.050]) + numbered("max", "latch setup", [0.0, -0.020]) \
        + numbered("min", "hold", [0.010])
    run = make_run(tmp_path, "a", timing={("shift", "SS"): lines})
    process = bars(f"a={run}")
    if process.returncode != 0:
        expect_failure(process)
        return
    table = Table(process.stdout)
    assert table.value(figure("shift", "SS", "setup"), "a") <= -20.0 + PS, process.stdout


def test_check_names_from_signoff_are_read(tmp_path):
    lines = numbered("max", "setup", [0.1]) + numbered("min", "hold", [0.01]) \
        + [slack_line("max", "output setup", 0.3, "out[0]", flag=1),
           slack_line("min", "output hold", 0.2, "out[0]", flag=1),
           slack_line("max", "recovery", 0.4, "r2/RESETN"),
           slack_line("max", "latch setup", 0.0, "ndft_lockup_0_0/D")]
    run = make_run(tmp_path, "a", timing={(mode, corner): lines for mode in MODES for corner in CORNERS})
    table_of(bars(f"a={run}"))


def test_runs_side_by_side(tmp_path):
    first = make_run(tmp_path, "base", area=100.0)
    second = make_run(tmp_path, "ndft", area=101.0,
                      timing={("func", "SS"): numbered("max", "setup", [0.150]) + numbered("min", "hold", [0.030])})
    table = table_of(bars(f"base={first}", f"ndft={second}"))
    assert table.header == ["figure", "base", "ndft"]
    assert table.value("area (um2)", "ndft") == pytest.approx(101.0, abs=PS)
    assert table.value(figure("func", "SS", "setup"), "base") == pytest.approx(200.0, abs=PS)
    assert table.value(figure("func", "SS", "setup"), "ndft") == pytest.approx(150.0, abs=PS)
    assert table.value(figure("func", "SS", "hold"), "ndft") == pytest.approx(30.0, abs=PS)


# rerun noise

def test_noise_is_the_spread_over_the_named_runs(tmp_path):
    setups = {"s1": 0.010, "s2": 0.014, "s3": 0.007, "ndft": -0.200}
    areas = {"s1": 100.0, "s2": 101.5, "s3": 99.0, "ndft": 150.0}
    holds = {"s1": [0.020, -0.001], "s2": [0.020, -0.004], "s3": [0.020], "ndft": [-0.1]}
    arguments = []
    for name in setups:
        timing = {("func", "SS"): numbered("max", "setup", [setups[name], 0.3])
                  + numbered("min", "hold", holds[name])}
        arguments.append(f"{name}={make_run(tmp_path, name, area=areas[name], timing=timing)}")
    table = table_of(bars(*arguments, "--noise", "s1", "s2", "s3"))
    assert table.header == ["figure", "s1", "s2", "s3", "ndft", "noise"]
    assert table.value("area (um2)", "noise") == pytest.approx(2.5, abs=PS)
    assert table.value(figure("func", "SS", "setup"), "noise") == pytest.approx(7.0, abs=PS)
    assert table.value(figure("func", "SS", "hold"), "noise") == pytest.approx(24.0, abs=PS)
    assert table.value(figure("func", "SS", "hold_tns"), "noise") == pytest.approx(4.0, abs=PS)
    assert table.value(figure("func", "FF", "setup"), "noise") == pytest.approx(0.0, abs=PS)


def test_noise_names_an_unknown_run(tmp_path):
    run = make_run(tmp_path, "a")
    expect_failure(bars(f"a={run}", "--noise", "a", "b"), "b")


# inputs that must stop the script

def test_missing_sta_report(tmp_path):
    run = make_run(tmp_path, "a")
    (run / "timing" / "shift" / "FF" / "sta.tsv").unlink()
    expect_failure(bars(f"a={run}"), "sta.tsv")


def test_missing_run_report(tmp_path):
    run = make_run(tmp_path, "a")
    (run / "report.json").unlink()
    expect_failure(bars(f"a={run}"), "report.json")


def test_run_report_without_area(tmp_path):
    run = make_run(tmp_path, "a")
    (run / "report.json").write_text(json.dumps({"figures": {"router_violations": 0}}))
    expect_failure(bars(f"a={run}"), "cell_area_um2")


SHORT_LINE = ["slack", "max", "setup", "0", "-0.050", "r9/D", "r8/QN"]


@pytest.mark.parametrize("fields", [4, 5, 6])
def test_slack_line_with_too_few_fields(tmp_path, fields):
    lines = numbered("max", "setup", [0.1]) + numbered("min", "hold", [0.01]) + ["\t".join(SHORT_LINE[:fields])]
    run = make_run(tmp_path, "a", timing={("func", "FF"): lines})
    expect_failure(bars(f"a={run}"), "sta.tsv")


@pytest.mark.parametrize("slack", ["n/a", "nan"])
def test_slack_that_is_not_a_number(tmp_path, slack):
    lines = numbered("max", "setup", [0.1]) + numbered("min", "hold", [0.01]) \
        + [f"slack\tmax\tsetup\t0\t{slack}\tr9/D\tr8/QN"]
    run = make_run(tmp_path, "a", timing={("func", "FF"): lines})
    expect_failure(bars(f"a={run}"), "sta.tsv")


def test_unknown_check_name(tmp_path):
    lines = numbered("max", "setup", [0.1]) + numbered("min", "hold", [0.01]) \
        + [slack_line("max", "frobnicate", 0.05, "r9/D")]
    run = make_run(tmp_path, "a", timing={("shift", "SS"): lines})
    expect_failure(bars(f"a={run}"), "frobnicate")


def test_report_without_slack_lines(tmp_path):
    run = make_run(tmp_path, "a", timing={("func", "SS"): []})
    expect_failure(bars(f"a={run}"), "sta.tsv")


def test_run_argument_without_name(tmp_path):
    run = make_run(tmp_path, "a")
    expect_failure(bars(str(run)))


def test_left_out_endpoints_do_not_count(tmp_path):
    lines = numbered("max", "setup", [0.1]) + numbered("min", "hold", [0.02]) \
        + [slack_line("min", "hold", 0.004, "r9/SI"), slack_line("max", "setup", -0.05, "r9/SI")]
    run = make_run(tmp_path, "a", timing={("func", "FF"): lines})
    every = table_of(bars(f"a={run}"))
    assert every.value(figure("func", "FF", "hold"), "a") == pytest.approx(4.0, abs=PS)
    assert every.value(figure("func", "FF", "setup"), "a") == pytest.approx(-50.0, abs=PS)
    functional = table_of(bars(f"a={run}", "--leave-out", "*/SI"))
    assert functional.value(figure("func", "FF", "hold"), "a") == pytest.approx(20.0, abs=PS)
    assert functional.value(figure("func", "FF", "setup"), "a") == pytest.approx(100.0, abs=PS)
