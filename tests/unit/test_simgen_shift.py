import io
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

from ndft import simgen

REPO = Path(__file__).resolve().parents[2]
CASES = REPO / "tests" / "cases" / "trace"


def run_simgen(folder, seed=1, run=True, models=None, netlist=(), stil=()):
    """Runs simgen on the cross case with text replaced in its STIL or netlist; each edit must apply once."""
    folder.mkdir(parents=True, exist_ok=True)
    paths = {}
    for name, edits in (("cross.v", netlist), ("cross.stil", stil)):
        text = (CASES / name).read_text()
        for old, new in edits:
            assert text.count(old) == 1, f"the edit '{old}' does not apply once to {name}"
            text = text.replace(old, new)
        paths[name] = folder / name
        paths[name].write_text(text)
    stdout = io.StringIO()
    stderr = io.StringIO()
    status = simgen.run(str(paths["cross.stil"]), str(paths["cross.v"]), str(folder / "sim"), seed=seed,
                        run_simulation=run, models=models, stdout=stdout, stderr=stderr)
    return status, stdout.getvalue(), stderr.getvalue()


def chain_line(output, chain):
    for line in output.splitlines():
        if line.startswith(f"{chain}: length"):
            return line
    raise AssertionError(f"no result line for {chain} in\n{output}")


def test_good_case_shifts(tmp_path):
    status, output, error = run_simgen(tmp_path)
    assert status == 0, output + error
    # chain0 is one flop shorter, so one strobe of its load already shows a known bit
    assert chain_line(output, "chain0") == "chain0: length 5, 7 strobes, 0 mismatches, 10 cell values checked, 0 wrong"
    assert chain_line(output, "chain1") == "chain1: length 6, 6 strobes, 0 mismatches, 12 cell values checked, 0 wrong"
    assert "simgen PASS: 2 chains loaded and unloaded" in output
    assert "simgen FAIL" not in output

    # run-time copies for each Vt flavour, with the primitives as modules that update after the clocks settle
    models = tmp_path / "sim" / "models"
    assert sorted(path.name for path in models.iterdir()) == ["asap7_primitives.v", "asap7_stdcell_L.v",
                                                               "asap7_stdcell_R.v", "asap7_stdcell_SL.v"]
    slvt = (models / "asap7_stdcell_SL.v").read_text()
    assert "module SDFHx1_ASAP7_75t_SL " in slvt and "_ASAP7_75t_R " not in slvt
    assert "endprimitive" not in slvt and re.search(r"altos_dff u_altos_dff_\d+ \(int_fwire_IQN,", slvt)
    assert "always @(posedge clk) q <= d;" in (models / "asap7_primitives.v").read_text()


def test_second_seed_and_rerun(tmp_path):
    status, output, _ = run_simgen(tmp_path, seed=7)
    assert status == 0, output
    binary = tmp_path / "sim" / "obj_dir" / f"V{simgen.TESTBENCH}"
    built = binary.stat().st_mtime
    status, output, _ = run_simgen(tmp_path, seed=7)
    assert status == 0, output
    assert binary.stat().st_mtime == built, "an unchanged testbench was built again"
    testbench = (tmp_path / "sim" / "tb.sv").read_text()
    assert "LOAD_SI_0 = 6'b" in testbench and "check_cells(1);" in testbench


def test_flipped_inversion_bit_fails(tmp_path):
    # a writer that misreads one cell gets both its mark and the chain parity wrong
    status, output, _ = run_simgen(tmp_path, stil=[('! "c_r0" "c_r1"', '! "c_r0" ! "c_r1"'),
                                                   ("ScanInversion 0;\n    ScanCells ! \"b_f0\"",
                                                    "ScanInversion 1;\n    ScanCells ! \"b_f0\"")])
    assert status == 1, output
    assert re.search(r"chain0: length 5, 7 strobes, [1-9]\d* mismatches, 10 cell values checked, [1-9]\d* wrong",
                     output)
    assert "chain0: cell 3 c_r1 holds" in output
    assert chain_line(output, "chain1").endswith("0 mismatches, 12 cell values checked, 0 wrong")
    assert "simgen FAIL: 1 of 2 chains" in output


def test_flipped_mark_alone_is_seen_in_the_cells(tmp_path):
    status, output, _ = run_simgen(tmp_path, stil=[('! "b_r0" ! "b_r1"', '! "b_r0" "b_r1"')])
    assert status == 1, output
    assert re.search(r"chain1: length 6, 6 strobes, 0 mismatches, 12 cell values checked, [1-9]\d* wrong", output)


def test_scan_inversion_alone_fails(tmp_path):
    status, output, _ = run_simgen(tmp_path, stil=[("ScanInversion 0;\n    ScanCells ! \"b_f1\"",
                                                    "ScanInversion 1;\n    ScanCells ! \"b_f1\"")])
    assert status == 1, output
    assert "chain1: unload cycle 0 scan_out[1] is" in output


def test_swapped_order_fails(tmp_path):
    status, output, _ = run_simgen(tmp_path, stil=[('"b_f1" ! "c_f0" ! "c_r2"', '"c_f0" ! "b_f1" ! "c_r2"')])
    assert status == 1, output
    assert "chain1: cell 0 c_f0 holds" in output or "chain1: cell 1 b_f1 holds" in output


def test_rising_to_falling_hop_loses_a_bit(tmp_path):
    status, output, _ = run_simgen(tmp_path, netlist=[("SDFLx1_ASAP7_75t_R b_f1", "SDFHx1_ASAP7_75t_R b_f1")])
    assert status == 1, output
    assert re.search(r"chain1: length 6, 6 strobes, [1-9]\d* mismatches", output)


def test_macro_models_and_black_boxes(tmp_path):
    sram = ("  fakeram7_64x21 u_sram (.clk(clk_core), .ce_in(en), .we_in(rst_n), .addr_in({din, din, din}), "
            ".wd_in(21'h0), .rd_out({func_spare, ram_out}));\n")
    netlist = [("wire func0, func1;", "wire func0, func1, func_spare;\n  wire [19:0] ram_out;"),
               ("  // functional logic", sram + "  // functional logic")]
    status, output, _ = run_simgen(tmp_path / "box", models=str(tmp_path / "none"), netlist=netlist)
    assert status == 0, output
    assert "fakeram7_64x21 is a black box" in output
    box = (tmp_path / "box" / "sim" / "models" / "fakeram7_64x21_black_box.v").read_text()
    assert "input [5:0] addr_in;" in box and "input [20:0] rd_out;" in box

    models = tmp_path / "models"
    models.mkdir()
    (models / "fakeram7_64x21.sv").write_text(
        "module fakeram7_64x21 (input clk, input ce_in, input we_in, input [5:0] addr_in, input [20:0] wd_in,\n"
        "                       output logic [20:0] rd_out);\n"
        "  always_ff @(posedge clk) rd_out <= {15'b0, addr_in};\n"
        "endmodule\n")
    status, output, _ = run_simgen(tmp_path / "model", models=str(models), netlist=netlist)
    assert status == 0, output
    assert f"simgen: model {models / 'fakeram7_64x21.sv'}" in output


@pytest.mark.parametrize("stil, message", [
    ([('"c_r1" ! "c_g0"', '"c_r1" ! "c_g9"')], "cell c_g9 is not an instance of trace_cross"),
    ([("ScanLength 5;", "ScanLength 4;")], "ScanLength 4 with 5 ScanCells"),
    ([("'1ns' L/H/X;", "'3ns' L/H/X;")], "strobe at 3 ns must come before the first clock edge at 2.5 ns"),
    ([('"_so"=##;', "")], "shifts no scan input or no scan output"),
])
def test_generation_errors(tmp_path, stil, message):
    status, output, error = run_simgen(tmp_path, run=False, stil=stil)
    assert status == 2, output
    assert error.startswith("ndft: error NDFT-109: ") and message in error


def test_missing_platform(tmp_path, monkeypatch):
    monkeypatch.delenv("FLOW_HOME", raising=False)
    status, _, error = run_simgen(tmp_path, run=False)
    assert status == 2 and "FLOW_HOME is not set" in error


def test_unknown_cell_is_not_a_black_box(tmp_path):
    status, _, error = run_simgen(tmp_path, run=False, netlist=[("NAND2xp5_ASAP7_75t_R u_func0",
                                                                 "NAND2xp9_ASAP7_75t_R u_func0")])
    assert status == 2 and "the platform has no cell model for NAND2xp9_ASAP7_75t_R" in error


def test_build_failure_is_a_failure(tmp_path):
    status, output, _ = run_simgen(tmp_path, netlist=[("u_func0 (.A(b_n0_qn)", "u_func0 (.Z(b_n0_qn)")])
    assert status == 1
    assert "simgen FAIL: the testbench did not build or run to its end" in output
    assert os.path.isfile(tmp_path / "sim" / "build.log")


def test_command_line(tmp_path):
    command = [sys.executable, "-m", "ndft", "simgen", "--stil", str(CASES / "cross.stil"),
               "--netlist", str(CASES / "cross.v"), "--out-dir", str(tmp_path / "sim"), "--seed", "3", "--run"]
    environment = dict(os.environ, PYTHONPATH=str(REPO))
    process = subprocess.run(command, cwd=tmp_path, env=environment, capture_output=True, text=True, timeout=900)
    assert process.returncode == 0, process.stdout + process.stderr
    assert "simgen PASS: 2 chains loaded and unloaded" in process.stdout
    assert "SEED ?= 3" in (tmp_path / "sim" / "Makefile").read_text()
