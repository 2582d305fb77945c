import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "flow" / "scripts" / "reset_assert_check.tcl"
CASES = REPO / "tests" / "cases" / "reset_assert"
LIBERTY_NAMES = ("asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
                 "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz")
COLUMNS = "register\tpin\tendpoint"
TIMEOUT = 60


def liberty_files(names=LIBERTY_NAMES):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        pytest.fail("FLOW_HOME is not set, so the asap7 Liberty files cannot be found")
    folder = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    files = [folder / name for name in names]
    missing = [str(file) for file in files if not file.is_file()]
    if missing:
        pytest.fail(f"asap7 Liberty files not found: {missing}")
    return [str(file) for file in files]


class Check:
    def __init__(self, process, report):
        self.returncode = process.returncode
        self.stdout = process.stdout
        self.stderr = process.stderr
        self.report = report

    def describe(self):
        return (f"reset_assert_check.tcl exited {self.returncode}\nstdout:\n{self.stdout[-3000:]}\n"
                f"stderr:\n{self.stderr[-3000:]}")

    def rows(self):
        assert self.report.is_file(), f"no report was written\n{self.describe()}"
        lines = self.report.read_text().splitlines()
        header = []
        while lines and lines[0].startswith("#"):
            header.append(lines.pop(0))
        assert header, f"the report has no header\n{self.report.read_text()}"
        assert lines and lines[0] == COLUMNS, f"no column line after the header\n{self.report.read_text()}"
        rows = [tuple(line.split("\t")) for line in lines[1:] if line.strip()]
        assert all(len(row) == 3 for row in rows), f"rows without three fields: {rows}"

        counts = [int(count) for line in header for count in re.findall(r"\blisted (\d+)", line)]
        assert len(counts) == 1, f"the header does not give 'listed N' exactly once: {header}"
        assert counts[0] == len(rows), f"the header says listed {counts[0]} but the report has {len(rows)} rows"
        return rows


def run_check(tmp_path, netlist, top, case="", liberty=None, unset=()):
    sta = shutil.which("sta")
    if sta is None:
        pytest.fail("sta is not on PATH, so the reset assertion check cannot be run")
    report = tmp_path / "reset_assert.tsv"
    environment = {name: value for name, value in os.environ.items() if not name.startswith("RESET_CHECK_")}
    environment.update(RESET_CHECK_LIBERTY=" ".join(liberty_files() if liberty is None else liberty),
                       RESET_CHECK_NETLIST=str(netlist), RESET_CHECK_TOP=top, RESET_CHECK_CASE=case,
                       RESET_CHECK_REPORT=str(report))
    for name in unset:
        del environment[name]
    process = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(SCRIPT)], cwd=tmp_path,
                             env=environment, capture_output=True, text=True, timeout=TIMEOUT)
    return Check(process, report)


def run_case(tmp_path, name, case="", **options):
    return run_check(tmp_path, CASES / f"{name}.v", name, case, **options)


def endpoints(rows):
    return sorted(row[2] for row in rows)


def assert_row(row, register, pin, endpoint):
    assert row[0] == register and row[1] in (pin, f"{register}/{pin}") and row[2] == endpoint, row


# listed paths

def test_synchronizer_gating_enable_is_listed(tmp_path):
    check = run_case(tmp_path, "sync_gates_enable")
    assert check.returncode == 1, check.describe()
    rows = check.rows()
    assert endpoints(rows) == ["data_reg/D"], rows
    assert_row(rows[0], "sync_stage2", "RESETN", "data_reg/D")


def test_preset_synchronizer_gating_enable_is_listed(tmp_path):
    check = run_case(tmp_path, "preset_sync_gates_enable")
    assert check.returncode == 1, check.describe()
    rows = check.rows()
    assert endpoints(rows) == ["data_reg/D"], rows
    assert_row(rows[0], "sync_stage2", "SETN", "data_reg/D")


def test_bypass_gating_enable_is_listed_in_functional_mode(tmp_path):
    check = run_case(tmp_path, "bypass_gates_enable", "test_mode 0")
    assert check.returncode == 1, check.describe()
    rows = check.rows()
    assert endpoints(rows) == ["data_reg/D"], rows
    assert_row(rows[0], "sync_stage2", "RESETN", "data_reg/D")


# nothing listed

def test_synchronizer_clearing_data_passes(tmp_path):
    check = run_case(tmp_path, "sync_clears_data")
    assert check.returncode == 0, check.describe()
    assert check.rows() == []


def test_plain_synchronizer_passes(tmp_path):
    check = run_case(tmp_path, "plain_sync_gates_enable")
    assert check.returncode == 0, check.describe()
    assert check.rows() == []


def test_reset_held_by_case_analysis_is_not_live(tmp_path):
    check = run_case(tmp_path, "sync_gates_enable", "rst_n 1")
    assert check.returncode == 0, check.describe()
    assert check.rows() == []


def test_bypass_clearing_data_passes_in_functional_mode(tmp_path):
    check = run_case(tmp_path, "bypass_clears_data", "test_mode 0")
    assert check.returncode == 0, check.describe()
    assert check.rows() == []


# with test_mode free the bypass mux can pass the raw port, so the synchronizer no longer holds the clear
def test_bypass_clearing_data_is_listed_without_case_analysis(tmp_path):
    check = run_case(tmp_path, "bypass_clears_data")
    assert check.returncode == 1, check.describe()
    rows = check.rows()
    assert endpoints(rows) == ["valid_reg/D"], rows
    assert_row(rows[0], "sync_stage2", "RESETN", "valid_reg/D")


# inputs that cannot be checked

@pytest.mark.parametrize("name", ["RESET_CHECK_LIBERTY", "RESET_CHECK_NETLIST", "RESET_CHECK_TOP",
                                  "RESET_CHECK_REPORT"])
def test_unset_input_cannot_run(tmp_path, name):
    check = run_case(tmp_path, "sync_clears_data", unset=[name])
    assert check.returncode == 2, check.describe()


def test_missing_netlist_cannot_run(tmp_path):
    check = run_check(tmp_path, tmp_path / "absent.v", "sync_clears_data")
    assert check.returncode == 2, check.describe()


def test_unreadable_netlist_cannot_run(tmp_path):
    netlist = tmp_path / "broken.v"
    netlist.write_text("module broken (clk;\n  DFFHQNx1_ASAP7_75t_R\nendmodule\n")
    check = run_check(tmp_path, netlist, "broken")
    assert check.returncode == 2, check.describe()


def test_missing_liberty_cannot_run(tmp_path):
    check = run_case(tmp_path, "sync_clears_data", liberty=liberty_files() + [str(tmp_path / "absent.lib")])
    assert check.returncode == 2, check.describe()


def test_unreadable_liberty_cannot_run(tmp_path):
    broken = tmp_path / "broken.lib"
    broken.write_text("library (broken) {\n  cell (\n")
    check = run_case(tmp_path, "sync_clears_data", liberty=liberty_files() + [str(broken)])
    assert check.returncode == 2, check.describe()


def test_unknown_case_port_cannot_run(tmp_path):
    check = run_case(tmp_path, "sync_clears_data", "scan_mode 0")
    assert check.returncode == 2, check.describe()


def test_design_without_register_cannot_run(tmp_path):
    check = run_case(tmp_path, "no_register")
    assert check.returncode == 2, check.describe()


def test_unknown_top_cannot_run(tmp_path):
    check = run_check(tmp_path, CASES / "sync_clears_data.v", "no_such_top")
    assert check.returncode == 2, check.describe()


# the AO Liberty is left out, so the enable mux of data_reg has no cell and the path through it is lost
def test_unresolved_cell_cannot_run(tmp_path):
    check = run_case(tmp_path, "sync_gates_enable", liberty=liberty_files(LIBERTY_NAMES[:3]))
    assert check.returncode == 2, check.describe()
