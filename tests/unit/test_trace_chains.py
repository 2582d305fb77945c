import io
import os
import subprocess
import sys
from pathlib import Path

import pytest

from ndft import trace

REPO = Path(__file__).resolve().parents[2]
CASES = REPO / "tests" / "cases" / "trace"
LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBS = [str(LIBERTY / name) for name in (
    "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
    "asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
    "asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
)]
FILES = {"netlist": "cross.v", "constraints": "cross.tcl", "scandef": "cross.def", "stil": "cross.stil"}


class Result:
    def __init__(self, status, report, error):
        self.status = status
        self.report = report
        self.error = error

    def mismatches(self):
        lines = self.report.splitlines()
        if "mismatches" not in lines:
            return []
        start = lines.index("mismatches") + 1
        found = []
        for line in lines[start:]:
            if not line.startswith("  "):
                break
            found.append(line.strip())
        return [] if found == ["none"] else found


def run_trace(folder, sources=None, **edits):
    """Runs the trace on the cross case with text replaced in its files; each edit must apply once."""
    folder.mkdir(parents=True, exist_ok=True)
    paths = {}
    for kind, name in FILES.items():
        text = Path((sources or {}).get(kind, CASES / name)).read_text()
        for old, new in edits.get(kind, []):
            assert text.count(old) == 1, f"the edit '{old}' does not apply once to {name}"
            text = text.replace(old, new)
        path = folder / name
        path.write_text(text)
        paths[kind] = str(path)
    stdout = io.StringIO()
    stderr = io.StringIO()
    status = trace.run(paths["netlist"], LIBS, paths["constraints"], paths["scandef"], paths["stil"],
                       report=str(folder / "trace.txt"), stdout=stdout, stderr=stderr)
    return Result(status, stdout.getvalue(), stderr.getvalue())


def assert_mismatch(result, *fragments):
    assert result.status == 1, f"exit {result.status}\n{result.report}{result.error}"
    for fragment in fragments:
        assert any(fragment in line for line in result.mismatches()), \
            f"no mismatch with '{fragment}' in\n" + "\n".join(result.mismatches())


def test_good_case_passes(tmp_path):
    result = run_trace(tmp_path)
    assert result.status == 0, result.report + result.error
    assert result.mismatches() == []
    assert "trace PASS: 2 chains, 11 flops, 4 lockup latches" in result.report
    assert (tmp_path / "trace.txt").read_text() == result.report


def test_good_case_derives_groups_and_crossings(tmp_path):
    report = run_trace(tmp_path).report
    # the SDFH behind the clock inverter is a falling element on the bus branch
    assert "b_n0 (test_clk_u_bus_mux_F)   ndft_lockup_0_0  DHLx1_ASAP7_75t_R  low" in report
    assert "b_f1 (test_clk_u_bus_mux_F)   ndft_lockup_1_0  DHLx1_ASAP7_75t_R  high" in report
    assert "c_f0 (test_clk_u_core_mux_F)  ndft_lockup_1_1  DLLx1_ASAP7_75t_R  low" in report
    assert "c_r2 (test_clk_u_core_mux_R)  ndft_lockup_1_2  DLLx1_ASAP7_75t_R  low" in report
    assert "test_clk_u_core_mux_R  u_core_mux  R     4" in report


# chain structure

def test_broken_chain(tmp_path):
    result = run_trace(tmp_path, netlist=[(".SI(c_r0_q), .QN(c_r1_qn)", ".SI(1'b0), .QN(c_r1_qn)")])
    assert_mismatch(result, "chain from scan_in[0] is broken after c_r0")


def test_forked_chain(tmp_path):
    result = run_trace(tmp_path, netlist=[(".SI(b_r0_qn), .QN(b_r1_qn)",
                                           ".SI(ndft_net_ndft_lockup_1_2), .QN(b_r1_qn)")])
    assert_mismatch(result, "chain from scan_in[1] forks after ndft_lockup_1_2")


def test_flop_not_in_shift_mode(tmp_path):
    result = run_trace(tmp_path, netlist=[(".D(func0), .SE(scan_en)", ".D(func0), .SE(en)")])
    assert_mismatch(result, "c_r0 is not in shift mode")


def test_flop_not_test_clocked(tmp_path):
    result = run_trace(tmp_path, netlist=[("c_r2 (.CLK(clk_core_buf)", "c_r2 (.CLK(core_clk)")])
    assert_mismatch(result, "c_r2 is not clocked by the test clock in shift mode: the clock comes from port core_clk")


def test_closed_clock_gate(tmp_path):
    result = run_trace(tmp_path, netlist=[(".ENA(en), .SE(scan_en)", ".ENA(en), .SE(1'b0)")])
    assert_mismatch(result, "clock gate u_core_icg is not held open (ENA at X, SE at 0)")


SHARED_SCAN_OUT = [
    ("wire func0, func1;", "wire func0, func1, so0_n;"),
    ("  BUFx2_ASAP7_75t_R u_so0_buf (.A(c_g0_qn), .Y(scan_out[0]));",
     "  INVx1_ASAP7_75t_R u_so0_inv (.A(c_g0_qn), .Y(so0_n));\n"
     "  AO22x2_ASAP7_75t_R u_so0_mux (.A1(so0_n), .A2(test_mode), .B1(a0_qn), .B2(tm_n), .Y(scan_out[0]));"),
]


def test_scan_out_through_test_mode_mux(tmp_path):
    # the mux passes the chain only because test mode is held, and the inverter ahead of it flips the parity
    scan_inversion = ("ScanInversion 0;\n    ScanCells ! \"b_f0\"", "ScanInversion 1;\n    ScanCells ! \"b_f0\"")
    result = run_trace(tmp_path / "good", netlist=SHARED_SCAN_OUT, stil=[scan_inversion])
    assert result.status == 0, result.report + result.error
    result = run_trace(tmp_path / "bad", netlist=SHARED_SCAN_OUT)
    assert_mismatch(result, "STIL chain chain0: ScanInversion 0, the netlist path gives 1")


# lockup latches

def test_missing_latch_at_crossing(tmp_path):
    result = run_trace(tmp_path, netlist=[
        ("  DLLx1_ASAP7_75t_R ndft_lockup_1_2 (.CLK(clk_core_buf), .D(c_r2_qn), .Q(ndft_net_ndft_lockup_1_2));\n", ""),
        (".SI(ndft_net_ndft_lockup_1_2)", ".SI(c_r2_qn)"),
    ])
    assert_mismatch(result, "no lockup latch at the crossing from c_r2 (test_clk_u_core_mux_R) to b_r0 "
                            "(test_clk_u_bus_mux_R)")


def test_latch_of_wrong_phase(tmp_path):
    result = run_trace(tmp_path, netlist=[("DLLx1_ASAP7_75t_R ndft_lockup_1_2", "DHLx1_ASAP7_75t_R ndft_lockup_1_2")])
    assert_mismatch(result, "latch ndft_lockup_1_2 (DHLx1_ASAP7_75t_R) at the crossing from c_r2 "
                            "(test_clk_u_core_mux_R) to b_r0 (test_clk_u_bus_mux_R) is transparent while the test "
                            "clock is high; it must be transparent while the test clock is low")


def test_falling_sdfh_behind_inverter_needs_dhl(tmp_path):
    result = run_trace(tmp_path, netlist=[("DHLx1_ASAP7_75t_R ndft_lockup_0_0", "DLLx1_ASAP7_75t_R ndft_lockup_0_0")])
    assert_mismatch(result, "latch ndft_lockup_0_0 (DLLx1_ASAP7_75t_R) at the crossing from b_n0 "
                            "(test_clk_u_bus_mux_F) to c_r0 (test_clk_u_core_mux_R) is transparent while the test "
                            "clock is high; it must be transparent while the test clock is low, which on an inverted "
                            "clock net takes a latch transparent while its clock pin is high")


def test_falling_to_falling_needs_high_latch(tmp_path):
    result = run_trace(tmp_path, netlist=[("DHLx1_ASAP7_75t_R ndft_lockup_1_0", "DLLx1_ASAP7_75t_R ndft_lockup_1_0")])
    assert_mismatch(result, "latch ndft_lockup_1_0", "it must be transparent while the test clock is high")


def test_rising_to_falling_hop(tmp_path):
    result = run_trace(tmp_path, netlist=[("SDFLx1_ASAP7_75t_R b_f1", "SDFHx1_ASAP7_75t_R b_f1")])
    assert_mismatch(result, "rising-to-falling hop from b_f1 (test_clk_u_bus_mux_R) to c_f0 (test_clk_u_core_mux_F)")


def test_latch_on_capture_branch(tmp_path):
    result = run_trace(tmp_path, netlist=[("ndft_lockup_1_2 (.CLK(clk_core_buf)", "ndft_lockup_1_2 (.CLK(clk_bus)")])
    assert_mismatch(result, "latch ndft_lockup_1_2 is clocked from the branch of u_bus_mux, not from the branch of "
                            "its launch element c_r2 (u_core_mux)")


def test_latch_inside_one_group(tmp_path):
    result = run_trace(tmp_path, netlist=[
        ("wire func0, func1;", "wire func0, func1, extra_q;"),
        (".SI(b_r0_qn), .QN(b_r1_qn)", ".SI(extra_q), .QN(b_r1_qn)"),
        ("  // functional logic", "  DLLx1_ASAP7_75t_R extra (.CLK(clk_bus), .D(b_r0_qn), .Q(extra_q));\n"
                                  "  // functional logic"),
    ])
    assert_mismatch(result, "latch extra sits between b_r0 (test_clk_u_bus_mux_R) to b_r1 (test_clk_u_bus_mux_R), "
                            "which share a clock group")


# STIL

def test_stil_swapped_order(tmp_path):
    result = run_trace(tmp_path, stil=[('! "c_r0" "c_r1"', '! "c_r1" "c_r0"')])
    assert_mismatch(result, "STIL chain chain0: ScanCells differ from the netlist order (position 2: STIL c_r1, "
                            "netlist c_r0)")


def test_stil_wrong_length(tmp_path):
    result = run_trace(tmp_path, stil=[("ScanLength 5;", "ScanLength 6;")])
    assert_mismatch(result, "STIL chain chain0: ScanLength 6, the netlist chain has 5 flops")


def test_stil_missing_cell(tmp_path):
    result = run_trace(tmp_path, stil=[("ScanLength 5;", "ScanLength 4;"), (' ! "c_g0";', ";")])
    assert_mismatch(result, "STIL chain chain0: ScanLength 4, the netlist chain has 5 flops",
                    "the netlist has c_g0 after the last STIL cell")


def test_stil_inversion_mark(tmp_path):
    result = run_trace(tmp_path, stil=[('! "c_r0" "c_r1"', '! "c_r0" ! "c_r1"')])
    assert_mismatch(result, "cell 3 c_r1 is marked inverted, the netlist path does not invert")


def test_stil_scan_inversion(tmp_path):
    result = run_trace(tmp_path, stil=[("ScanInversion 0;\n    ScanCells ! \"b_f0\"",
                                        "ScanInversion 1;\n    ScanCells ! \"b_f0\"")])
    assert_mismatch(result, "STIL chain chain0: ScanInversion 1, the netlist path gives 0")


def test_stil_scan_ports(tmp_path):
    result = run_trace(tmp_path, stil=[('ScanOut "scan_out[0]";', 'ScanOut "scan_out[1]";'),
                                       ('"scan_in[1]" In { ScanIn; }', '"scan_in[1]" In;')])
    assert_mismatch(result, "STIL chain chain0: ScanOut scan_out[1], the netlist ends the chain at scan_out[0]",
                    "STIL: signal scan_in[1] is not marked ScanIn")


def test_stil_shift_procedure(tmp_path):
    result = run_trace(tmp_path, stil=[('C { "test_mode"=1; "scan_en"=1;', 'C { "test_mode"=1; "scan_en"=0;'),
                                       ("'2.5ns' U;", "'5ns' U;")])
    assert_mismatch(result, "STIL: load_unload sets scan_en to 0, the constraints give 1",
                    "STIL: the shift waveform of test_clk is '0ns D; 5ns U; 7.5ns D'")


# SCANDEF

def test_scandef_membership(tmp_path):
    result = run_trace(tmp_path, scandef=[
        ("c_r1 ( IN SI ) ( OUT QN ) c_g0 ( IN SI ) ( OUT QN )", "c_r1 ( IN SI ) ( OUT QN )"),
        ("b_n0 ( IN SI ) ( OUT QN )\n", "b_n0 ( IN SI ) ( OUT QN ) c_g0 ( IN SI ) ( OUT QN )\n"),
    ])
    assert_mismatch(result, "SCANDEF chain0_seg0: lists c_g0, which the netlist segment does not hold",
                    "SCANDEF chain0_seg1: leaves out c_g0")


def test_scandef_start_and_stop(tmp_path):
    result = run_trace(tmp_path, scandef=[("+ START ndft_lockup_1_1 Q", "+ START ndft_lockup_1_0 Q"),
                                          ("+ STOP PIN scan_out[0]", "+ STOP PIN scan_out[1]")])
    assert_mismatch(result, "SCANDEF chain1_seg2: START ndft_lockup_1_0 Q, the netlist gives START ndft_lockup_1_1 Q",
                    "SCANDEF chain0_seg1: STOP PIN scan_out[1], the netlist gives STOP PIN scan_out[0]")


def test_scandef_ordered_run(tmp_path):
    result = run_trace(tmp_path, scandef=[("+ ORDERED b_r0 ( IN SI ) ( OUT QN ) b_r1 ( IN SI ) ( OUT QN )",
                                           "+ ORDERED b_r1 ( IN SI ) ( OUT QN ) b_r0 ( IN SI ) ( OUT QN )")])
    assert_mismatch(result, "SCANDEF chain1_seg3: the ORDERED run b_r1 b_r0 is not kept in the netlist order")


def test_scandef_partition_per_group(tmp_path):
    result = run_trace(tmp_path, scandef=[("PARTITION test_clk_u_core_mux_F MAXBITS 1",
                                           "PARTITION test_clk_u_bus_mux_F MAXBITS 1")])
    assert_mismatch(result, "SCANDEF: partition test_clk_u_bus_mux_F spans the clock groups test_clk_u_bus_mux_F, "
                            "test_clk_u_core_mux_F")


def test_scandef_max_bits_and_segments(tmp_path):
    result = run_trace(tmp_path, scandef=[("MAXBITS 3\n  + STOP PIN scan_out[0]",
                                           "MAXBITS 4\n  + STOP PIN scan_out[0]"),
                                          ("- chain1_seg3", "- chain1_seg4")])
    assert_mismatch(result, "SCANDEF chain0_seg1: MAXBITS 4, the segment holds 3 flops",
                    "SCANDEF: chain1 has segments 0, 1, 2, 4")


# inputs that cannot be read

@pytest.mark.parametrize("kind, old, new, message", [
    ("netlist", "endmodule", "", "ndft: error NDFT-109: "),
    ("netlist", "  BUFx2_ASAP7_75t_R u_se_buf", "  always u_se_buf", "not a structural netlist"),
    ("constraints", "ndft::set_buffer_cell", "ndft::set_bufer_cell", "unknown command ndft::set_bufer_cell"),
    ("constraints", "ndft::set_chain_count 2", "puts hello", "unsupported command 'puts'"),
    ("stil", "STIL 1.0;", "", "does not begin with a STIL statement"),
    ("stil", "ScanLength 5;", "ScanLength five;", "ScanLength five is not a number"),
    ("scandef", "SCANCHAINS 6 ;", "SCANCHAINS 7 ;", "declares another count"),
    ("scandef", "( IN SI ) ( OUT QN ) b_n0", "( IN SI ( OUT QN ) b_n0", "expected ')'"),
])
def test_unreadable_input(tmp_path, kind, old, new, message):
    result = run_trace(tmp_path, **{kind: [(old, new)]})
    assert result.status == 2, result.report
    assert result.error.startswith("ndft: error NDFT-109: ")
    assert message in result.error


def test_missing_port_and_chain_count(tmp_path):
    result = run_trace(tmp_path, constraints=[("-scan_enable scan_en", "-scan_enable scan_enable")])
    assert result.status == 2
    assert "NDFT-107: the scan-enable port scan_enable is not a port of trace_cross" in result.error
    result = run_trace(tmp_path / "count", constraints=[("set_chain_count 2", "set_chain_count 3")])
    assert result.status == 2
    assert "NDFT-105: the chain count is 3, with 2 scan-in and 2 scan-out ports" in result.error


def test_missing_file(tmp_path):
    stderr = io.StringIO()
    status = trace.run(str(tmp_path / "none.v"), LIBS, str(CASES / "cross.tcl"), str(CASES / "cross.def"),
                       str(CASES / "cross.stil"), stdout=io.StringIO(), stderr=stderr)
    assert status == 2
    assert "NDFT-109: cannot read netlist" in stderr.getvalue()


def test_command_line(tmp_path):
    command = [sys.executable, "-m", "ndft", "trace", "--netlist", str(CASES / "cross.v"), "--top", "trace_cross",
               "--constraints", str(CASES / "cross.tcl"), "--scandef", str(CASES / "cross.def"),
               "--stil", str(CASES / "cross.stil"), "--report", str(tmp_path / "trace.txt"), "--lib", " ".join(LIBS)]
    environment = dict(os.environ, PYTHONPATH=str(REPO))
    process = subprocess.run(command, cwd=tmp_path, env=environment, capture_output=True, text=True, timeout=300)
    assert process.returncode == 0, process.stdout + process.stderr
    assert "trace PASS" in (tmp_path / "trace.txt").read_text()

    bad = tmp_path / "bad.stil"
    bad.write_text((CASES / "cross.stil").read_text().replace("ScanLength 5;", "ScanLength 6;"))
    command[command.index("--stil") + 1] = str(bad)
    process = subprocess.run(command, cwd=tmp_path, env=environment, capture_output=True, text=True, timeout=300)
    assert process.returncode == 1
    assert "trace FAIL" in process.stdout
