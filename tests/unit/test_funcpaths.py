import os
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
CASES = REPO / "tests" / "cases" / "funcpaths"
NDFT = REPO / "bin" / "ndft"
LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBRARY_FILES = {
    "SEQ_RVT": "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "SEQ_LVT": "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "SEQ_SLVT": "asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
    "INVBUF_RVT": "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "INVBUF_LVT": "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "SIMPLE_RVT": "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "AO_RVT": "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
}
LIBS = [LIBERTY / name for name in LIBRARY_FILES.values()]

GOOD_SCAN_IN = ["f0/SI", "r0/SI", "r1/SI", "r2/SI", "spare/SI"]
GOOD_LATCH = ["ndft_lockup_0_0/D"]
GOOD_PINS = GOOD_SCAN_IN + GOOD_LATCH


class Run:
    def __init__(self, process, out, report):
        self.status = process.returncode
        self.stdout = process.stdout
        self.stderr = process.stderr
        self.out = out
        self.report_path = report

    def describe(self):
        return f"exit {self.status}\nstdout:\n{self.stdout[-3000:]}\nstderr:\n{self.stderr[-3000:]}"

    @property
    def report(self):
        assert self.report_path.is_file(), f"no report written\n{self.describe()}"
        return self.report_path.read_text()

    def sdc(self):
        assert self.out.is_file(), f"no SDC written\n{self.describe()}"
        return Sdc(self.out.read_text())

    def not_proved(self):
        """The lines of the report's not-proved section, by pin."""
        lines = self.report.splitlines()
        assert "not proved" in lines, f"the report has no 'not proved' section\n{self.report}"
        found = {}
        for line in lines[lines.index("not proved") + 1:]:
            if not line.strip():
                break
            if line.strip() == "none":
                continue
            pin, reason, *detail = line.split(maxsplit=2)
            assert pin not in found, f"{pin} is reported twice\n{self.report}"
            found[pin] = (reason, detail[0] if detail else "")
        return found

    def counts(self, label):
        """Candidates and proved from the summary row with this label."""
        rows = [line for line in self.report.splitlines() if line.strip().startswith(label)]
        assert len(rows) == 1, f"the report has {len(rows)} summary rows for {label}\n{self.report}"
        numbers = [int(word) for word in re.findall(r"\b\d+\b", rows[0])]
        assert len(numbers) >= 2, f"the summary row for {label} has no counts: {rows[0]}"
        return numbers[0], numbers[1]

    def last_line(self):
        lines = [line for line in self.report.splitlines() if line.strip()]
        return lines[-1]


class Sdc:
    COMMAND = re.compile(r"set_false_path\s+-to\s+\[get_pins\s+\{([^{}]*)\}\]")

    def __init__(self, text):
        self.text = text
        self.lines = text.splitlines()
        self.commands = []
        body = "\n".join(self.lines[1:])
        for match in self.COMMAND.finditer(body):
            pins = []
            for line in match.group(1).splitlines():
                words = line.split()
                assert len(words) <= 1, f"more than one pin on a line: {line!r}"
                pins.extend(words)
            self.commands.append(pins)
        rest = self.COMMAND.sub("", body)
        assert not rest.strip(), f"the SDC holds more than set_false_path commands: {rest.strip()[:300]!r}"

    @property
    def pins(self):
        return [pin for command in self.commands for pin in command]


def ndft(folder, *arguments):
    folder.mkdir(parents=True, exist_ok=True)
    return subprocess.run([sys.executable, str(NDFT), "func-paths", *map(str, arguments)], cwd=folder,
                          capture_output=True, text=True, timeout=120)


def run(folder, netlist="good.v", constraints="scan.tcl", libs=LIBS):
    netlist = netlist if isinstance(netlist, Path) else CASES / netlist
    constraints = constraints if isinstance(constraints, Path) else CASES / constraints
    out = folder / "func_paths.sdc"
    report = folder / "func_paths.txt"
    arguments = ["--netlist", netlist, "--constraints", constraints, "--out", out, "--report", report]
    for lib in libs:
        arguments += ["--lib", lib]
    return Run(ndft(folder, *arguments), out, report)


_RUNS = {}


@pytest.fixture(scope="module")
def case(tmp_path_factory):
    def get(netlist, constraints="scan.tcl", omit=()):
        key = (netlist, constraints, tuple(omit))
        if key not in _RUNS:
            libs = [LIBERTY / name for kind, name in LIBRARY_FILES.items() if kind not in omit]
            folder = tmp_path_factory.mktemp(Path(netlist).stem)
            _RUNS[key] = run(folder, netlist, constraints, libs)
        return _RUNS[key]
    return get


def test_liberty_files_present():
    missing = [str(path) for path in LIBS if not path.is_file()]
    assert not missing, f"Liberty files missing: {missing}"


# good case

def test_good_case_passes(case):
    result = case("good.v")
    assert result.status == 0, result.describe()
    assert result.not_proved() == {}
    assert result.stdout == result.report


def test_good_case_sdc_names_every_pin_once(case):
    sdc = case("good.v").sdc()
    assert Counter(sdc.pins) == Counter(GOOD_PINS)
    assert sdc.pins == GOOD_PINS


def test_good_case_sdc_header_and_form(case):
    sdc = case("good.v").sdc()
    first = sdc.lines[0]
    assert first.startswith("#"), first
    assert "generated" in first and "ndft func-paths" in first, first
    assert "scan_en" in first and "0" in first, first
    assert len(sdc.commands) == 1
    for pin in sdc.pins:
        assert not set(pin) & set("*?"), pin
        assert re.fullmatch(r"[^/\s]+/[A-Z]+", pin), pin


def test_hold_cells_are_not_candidates(case):
    pins = case("good.v").sdc().pins
    assert not [pin for pin in pins if pin.startswith(("ndft_hold_", "u_"))]


def test_good_case_report_counts(case):
    result = case("good.v")
    assert result.counts("scan-in pins") == (5, 5)
    assert result.counts("lockup latch inputs") == (1, 1)
    last = result.last_line()
    assert last.startswith("func-paths PASS"), last
    numbers = Counter(int(word) for word in re.findall(r"\d+", last))
    assert not Counter({5: 2, 1: 2}) - numbers, last


def test_good_case_report_gives_inputs(case):
    report = case("good.v").report
    for path in [CASES / "good.v", CASES / "scan.tcl", *LIBS]:
        assert path.name in report, f"the report does not name {path.name}"


@pytest.mark.parametrize("netlist", ["se_even.v", "latch_buffers.v"])
def test_passing_variants(case, netlist):
    result = case(netlist)
    assert result.status == 0, result.describe()
    assert result.sdc().pins == GOOD_PINS


def test_lockup_latches_in_series(case):
    result = case("latch_series.v")
    assert result.status == 0, result.describe()
    assert result.sdc().pins == GOOD_SCAN_IN + ["ndft_lockup_0_0/D", "ndft_lockup_0_1/D"]
    assert result.counts("lockup latch inputs") == (2, 2)


def test_commands_hold_at_most_200_pins(tmp_path):
    count = 450
    lines = ["module big_block (clk, scan_en, test_mode, scan_in, din, scan_out);",
             "  input clk, scan_en, test_mode, scan_in, din;", "  output scan_out;",
             "  BUFx2_ASAP7_75t_R u_se_buf (.A(scan_en), .Y(se));",
             "  DLLx1_ASAP7_75t_R ndft_lockup_0_0 (.CLK(clk), .D(q224), .Q(lockup_q));"]
    for index in range(count):
        previous = "scan_in" if index == 0 else "lockup_q" if index == 225 else f"q{index - 1}"
        lines.append(f"  SDFHx1_ASAP7_75t_R r{index:03d} (.CLK(clk), .D(din), .SE(se), .SI({previous}), "
                     f".QN(q{index}));")
    lines += [f"  BUFx2_ASAP7_75t_R u_so_buf (.A(q{count - 1}), .Y(scan_out));", "endmodule", ""]
    netlist = tmp_path / "big.v"
    netlist.write_text("\n".join(lines))
    result = run(tmp_path, netlist)
    assert result.status == 0, result.describe()
    sdc = result.sdc()
    expected = [f"r{index:03d}/SI" for index in range(count)] + ["ndft_lockup_0_0/D"]
    assert sdc.pins == expected
    assert all(len(command) <= 200 for command in sdc.commands)


# failure classes

FAILURES = {
    "se_nand": ("se_nand.v", "scan.tcl", (), {"r2/SI": "enable_logic"}, ["u_se_gate", "se_gated"]),
    "se_port": ("se_port.v", "scan.tcl", (), {"r1/SI": "enable_port"}, ["test_mode"]),
    "se_inverter": ("se_inverter.v", "scan.tcl", (), {"r2/SI": "enable_inverted"}, ["scan_en", "u_se_inv0"]),
    "se_odd": ("se_odd.v", "scan.tcl", (), {"r2/SI": "enable_inverted"}, ["scan_en", "u_se_odd0"]),
    "se_tie": ("se_tie.v", "scan.tcl", (), {"spare/SI": "enable_constant"}, ["u_tie_lo", "tie_lo"]),
    "se_undriven": ("se_undriven.v", "scan.tcl", (), {"r2/SI": "enable_driver"}, ["se_float"]),
    "se_two_drivers": ("se_two_drivers.v", "scan.tcl", (), {"r1/SI": "enable_driver"},
                       ["se_pair", "u_se_pair0", "u_se_pair1"]),
    "se_open": ("se_open.v", "scan.tcl", (), {"spare/SI": "enable_driver"}, ["SE"]),
    "latch_fanout": ("latch_fanout.v", "scan.tcl", (), {"ndft_lockup_0_0/D": "latch_fanout"}, ["u_func0"]),
    "latch_open": ("latch_open.v", "scan.tcl", (), {"ndft_lockup_0_0/D": "latch_fanout"}, []),
    "latch_port": ("latch_port.v", "scan.tcl", (), {"ndft_lockup_0_0/D": "latch_fanout"},
                   ["lockup_mon", "u_mon_buf"]),
    "latch_blocked": ("latch_blocked.v", "scan.tcl", (),
                      {"r0/SI": "enable_port", "ndft_lockup_0_0/D": "latch_fanout"}, []),
    "latch_no_model": ("latch_nomodel.v", "lockup_slvt.tcl", ("SEQ_SLVT",),
                       {"ndft_lockup_0_0/D": "no_flop_model"}, ["DLLx1_ASAP7_75t_SL"]),
    "wrong_scan_in": ("good.v", "wrong_scan_in.tcl", (),
                      {"r0/D": "scan_in_live", "r1/D": "scan_in_live", "r2/D": "scan_in_live",
                       "spare/D": "scan_in_live", "ndft_lockup_0_0/D": "latch_fanout"}, []),
    "enable_before_next_state": ("se_inverter.v", "wrong_scan_in.tcl", (),
                                 {"r0/D": "scan_in_live", "r1/D": "scan_in_live", "r2/D": "enable_inverted",
                                  "spare/D": "scan_in_live", "ndft_lockup_0_0/D": "latch_fanout"}, []),
}
PROVED = {
    "wrong_scan_in": ["f0/SI"],
    "enable_before_next_state": ["f0/SI"],
}


@pytest.mark.parametrize("name", list(FAILURES))
def test_failure_class(case, name):
    netlist, constraints, omit, failing, where = FAILURES[name]
    result = case(netlist, constraints, omit)
    assert result.status == 1, result.describe()
    reported = result.not_proved()
    assert {pin: reason for pin, (reason, _) in reported.items()} == failing, result.report
    if where:
        detail = reported[next(iter(failing))][1]
        assert any(word in detail for word in where), f"the line does not name where the proof stopped: {detail}"
    proved = PROVED.get(name, [pin for pin in GOOD_PINS if pin not in failing])
    assert result.sdc().pins == proved
    assert result.last_line().startswith("func-paths FAIL"), result.last_line()
    assert result.stdout == result.report


def test_failure_counts(case):
    result = case("se_nand.v")
    assert result.counts("scan-in pins") == (5, 4)
    assert result.counts("lockup latch inputs") == (1, 1)
    numbers = Counter(int(word) for word in re.findall(r"\d+", result.last_line()))
    assert not Counter({5: 1, 4: 1, 1: 2}) - numbers, result.last_line()


def test_names_the_sdc_cannot_carry(case):
    result = case("sdc_name.v")
    assert result.status == 1, result.describe()
    reported = {pin: reason for pin, (reason, _) in result.not_proved().items()}
    # sdc_name is judged only once the rest of the proof holds, so the tied flop keeps its own reason
    assert reported == {"spare{1}/SI": "sdc_name", "spare\\2/SI": "sdc_name", "spare{3}/SI": "enable_constant"}
    assert result.sdc().pins == GOOD_SCAN_IN + ["spare_reg[4]/SI"] + GOOD_LATCH
    assert result.counts("scan-in pins") == (9, 6)


def test_scan_flop_without_model(case):
    result = case("good.v", "scan.tcl", ("SEQ_SLVT",))
    assert result.status == 1, result.describe()
    reported = result.not_proved()
    assert "r1/SI" in reported, result.report
    assert reported["r1/SI"][0] == "no_flop_model", result.report
    pins = result.sdc().pins
    assert "r1/SI" not in pins
    assert {"f0/SI", "r0/SI", "r2/SI", "ndft_lockup_0_0/D"} <= set(pins)


# bad inputs

def expect_error(result, code):
    assert result.status == 2, result.describe()
    lines = result.stderr.strip().splitlines()
    assert len(lines) == 1, f"expected one error line\n{result.stderr}"
    assert re.fullmatch(rf"ndft: error {code}: \S.*", lines[0]), lines[0]
    assert not result.out.exists(), "an SDC was written"
    assert not result.report_path.exists(), "a report was written"


def constraints_with(tmp_path, old, new):
    text = (CASES / "scan.tcl").read_text()
    assert text.count(old) == 1, old
    path = tmp_path / "scan.tcl"
    path.write_text(text.replace(old, new))
    return path


def test_missing_netlist(tmp_path):
    expect_error(run(tmp_path, tmp_path / "absent.v"), "NDFT-109")


def test_unparsable_netlist(tmp_path):
    text = (CASES / "good.v").read_text()
    netlist = tmp_path / "broken.v"
    netlist.write_text(text[:text.index(".B(din[1])")])
    expect_error(run(tmp_path, netlist), "NDFT-109")


def test_missing_liberty(tmp_path):
    expect_error(run(tmp_path, libs=LIBS + [tmp_path / "absent.lib"]), "NDFT-109")


def test_unparsable_liberty(tmp_path):
    broken = tmp_path / "broken.lib"
    broken.write_text("library (broken) {\n  cell (X) {\n    pin (A) {\n")
    expect_error(run(tmp_path, libs=LIBS + [broken]), "NDFT-109")


def test_missing_constraints(tmp_path):
    expect_error(run(tmp_path, constraints=tmp_path / "absent.tcl"), "NDFT-109")


def test_no_scan_cell_instance(tmp_path):
    expect_error(run(tmp_path, "no_scan.v"), "NDFT-101")


def test_scan_enable_port_absent(tmp_path):
    constraints = constraints_with(tmp_path, "-scan_enable scan_en", "-scan_enable scan_enable")
    expect_error(run(tmp_path, constraints=constraints), "NDFT-107")


def test_scan_enable_port_is_an_output(tmp_path):
    constraints = constraints_with(tmp_path, "-scan_enable scan_en", "-scan_enable dout")
    expect_error(run(tmp_path, constraints=constraints), "NDFT-107")


def test_constraints_without_scan_ports(tmp_path):
    constraints = constraints_with(
        tmp_path, "ndft::set_scan_ports -scan_in scan_in -scan_out scan_out -scan_enable scan_en\n", "")
    expect_error(run(tmp_path, constraints=constraints), "NDFT-105")


def test_usage_error(tmp_path):
    process = ndft(tmp_path, "--netlist", CASES / "good.v", "--constraints", CASES / "scan.tcl",
                   "--lib", LIBS[0])
    lines = process.stderr.strip().splitlines()
    assert process.returncode == 2, process.stderr
    assert len(lines) == 1 and lines[0].startswith("ndft: error NDFT-105: "), process.stderr


# the SDC in OpenSTA

STA_SCRIPT = """\
foreach lib {%LIBS%} {
    read_liberty $lib
}
read_verilog %NETLIST%
link_design fp_block
create_clock -name clk -period 1.0 [get_ports clk]
set_input_delay 0.1 -clock clk [get_ports {din scan_in scan_en test_mode}]
set_case_analysis 0 [get_ports scan_en]
puts "hold paths before [llength [find_timing_paths -to [get_pins r0/SI] -path_delay min]]"
puts "read_sdc start"
read_sdc %SDC%
puts "read_sdc end"
puts "hold paths after [llength [find_timing_paths -to [get_pins r0/SI] -path_delay min]]"
puts "functional paths after [llength [find_timing_paths -to [get_pins r0/D] -path_delay min]]"
"""


def test_sdc_read_by_opensta(case, tmp_path):
    sta = shutil.which("sta")
    assert sta, "sta is not on PATH"
    sdc = case("good.v").out
    assert sdc.is_file()
    script = tmp_path / "check.tcl"
    script.write_text(STA_SCRIPT.replace("%LIBS%", " ".join(map(str, LIBS)))
                      .replace("%NETLIST%", str(CASES / "good.v")).replace("%SDC%", str(sdc)))
    process = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                             text=True, timeout=120)
    output = process.stdout + process.stderr
    assert process.returncode == 0, output[-3000:]
    lines = output.splitlines()
    assert "read_sdc start" in lines and "read_sdc end" in lines, output[-3000:]
    reading = lines[lines.index("read_sdc start") + 1:lines.index("read_sdc end")]
    assert not [line for line in reading if re.search(r"warning|error", line, re.I)], reading
    assert "hold paths before 1" in lines, output[-3000:]
    assert "hold paths after 0" in lines, output[-3000:]
    assert "functional paths after 1" in lines, output[-3000:]
