import json
import os
import shutil
import subprocess
import sys
import textwrap
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
CASES = REPO / "tests" / "cases" / "tcl"
ENTRY = REPO / "ndft" / "tcl" / "ndft.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
NLDM = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY_GROUPS = ("AO_RVT_{}_nldm_211120.lib.gz", "INVBUF_RVT_{}_nldm_220122.lib.gz",
                  "SIMPLE_RVT_{}_nldm_211120.lib.gz", "SEQ_RVT_{}_nldm_220123.lib")
TIMEOUT = 600
NEW_CELLS = {"ndft_lockup_0_0", "ndft_lockup_1_0", "ndft_sobuf_0"}

PRELUDE = f"""
source {{{ENTRY}}}
proc report {{key value}} {{ puts "@@ $key $value" }}
proc attempt {{key script}} {{
  if {{[catch {{uplevel #0 $script}} message]}} {{ report $key $message }} else {{ report $key ok }}
}}
proc arrival_json {{pin}} {{
  set scenes {{}}
  dict for {{scene edges}} [ndft::clock_arrival [sta::find_pin $pin]] {{
    set values {{}}
    dict for {{edge time}} $edges {{ lappend values "\\"$edge\\": $time" }}
    lappend scenes "\\"$scene\\": {{[join $values {{, }}]}}"
  }}
  return "{{[join $scenes {{, }}]}}"
}}
"""


class Run:
    def __init__(self, process):
        self.returncode = process.returncode
        self.stdout = process.stdout
        self.stderr = process.stderr
        self.results = {}
        for line in process.stdout.splitlines():
            if line.startswith("@@ "):
                key, _, value = line[3:].partition(" ")
                self.results[key] = value

    def __getitem__(self, key):
        assert key in self.results, f"no result {key}\nstdout:\n{self.stdout[-3000:]}\nstderr:\n{self.stderr[-3000:]}"
        return self.results[key]

    def describe(self):
        return f"openroad exited {self.returncode}\nstdout:\n{self.stdout[-3000:]}\nstderr:\n{self.stderr[-3000:]}"


def openroad():
    path = shutil.which("openroad")
    assert path, "openroad is not on PATH"
    return path


def liberty(corner):
    paths = [NLDM / ("asap7sc7p5t_" + group.format(corner)) for group in LIBERTY_GROUPS]
    for path in paths:
        assert path.is_file(), f"{path} is missing"
    return " ".join(str(path) for path in paths)


def read_design(database):
    return f"ndft::read_design -db {{{database}}} -slow {{{liberty('SS')}}} -fast {{{liberty('FF')}}}"


def run_tcl(folder, name, body, environment=None, prelude=True):
    script = folder / f"{name}.tcl"
    text = (PRELUDE if prelude else f"source {{{ENTRY}}}\n") + textwrap.dedent(body) + "\nexit 0\n"
    script.write_text(text)
    process = subprocess.run([openroad(), "-no_init", "-no_splash", "-exit", str(script)], cwd=folder,
                             capture_output=True, text=True, timeout=TIMEOUT,
                             env=dict(os.environ, **(environment or {})))
    return Run(process)


def ndft_error_lines(text):
    return [line for line in text.splitlines() if line.startswith("ndft: error NDFT-")]


def instances(dump_text):
    found = {}
    for line in dump_text.splitlines():
        words = line.split()
        if words and words[0] == "inst":
            found[words[1]] = tuple(words[2:])
    return found


def moved_earlier_instances(input_dump, run_dump):
    """Instances of the input whose master, location, orientation or status differ after the run."""
    before = instances(input_dump)
    after = instances(run_dump)
    return sorted(name for name, record in before.items() if name in after and after[name] != record)


@pytest.fixture(scope="module")
def tiny_db(tmp_path_factory):
    assert (FLOW_HOME / "platforms" / "asap7").is_dir(), f"no asap7 platform under {FLOW_HOME}"
    folder = tmp_path_factory.mktemp("tiny")
    database = folder / "tiny.odb"
    process = subprocess.run([openroad(), "-no_init", "-no_splash", "-exit", str(CASES / "build_tiny.tcl")],
                             cwd=folder, capture_output=True, text=True, timeout=TIMEOUT,
                             env=dict(os.environ, NDFT_TINY_DB=str(database), FLOW_HOME=str(FLOW_HOME)))
    assert process.returncode == 0 and database.is_file(), process.stderr[-3000:]
    return database


@pytest.fixture(scope="module")
def planner(tmp_path_factory):
    folder = tmp_path_factory.mktemp("planner")
    wrapper = folder / "python"
    wrapper.write_text(f"#!/bin/sh\nexec {sys.executable} {CASES / 'stand_in_planner.py'} \"$@\"\n")
    wrapper.chmod(0o755)
    return {"NDFT_PYTHON": str(wrapper), "NDFT_STAND_IN_EDITS": str(CASES / "tiny_edits.tcl")}


@pytest.fixture(scope="module")
def stitched(tiny_db, planner, tmp_path_factory):
    folder = tmp_path_factory.mktemp("stitched")
    run = run_tcl(folder, "stitch", f"""
        {read_design(tiny_db)}
        ndft::write_dump input.dump
        ndft::stitch -constraints {{{CASES / 'tiny_constraints.tcl'}}} -out_dir run
        write_db run.odb
        ndft::write_dump run.dump
        check_placement
        report placement legal
        report k0_dont_touch [[[ord::get_db_block] findInst k0] isDoNotTouch]
        report clocks [llength [all_clocks]]
    """, environment=planner)
    assert run.returncode == 0, run.describe()
    return folder, run


def test_constraint_commands_reject_conflicts(tiny_db, tmp_path):
    constraints = (CASES / "tiny_constraints.tcl").read_text()
    variants = {
        "good": constraints,
        "count_against_ports": constraints.replace("set_chain_count 2", "set_chain_count 3"),
        "missing_enable_port": constraints.replace("-scan_enable scan_en", "-scan_enable scan_enable"),
        "setup_holds_enable": constraints.replace("{rst_n 1}", "{rst_n 1 scan_en 0}"),
        "no_test_clock": constraints.replace("ndft::set_test_clock", "# ndft::set_test_clock"),
        "unknown_command": constraints + "ndft::set_chain_length 4\n",
    }
    lines = []
    for name, text in variants.items():
        path = tmp_path / f"{name}.tcl"
        path.write_text(text)
        lines.append(f"ndft::reset_constraints\n"
                     f"attempt {name} {{ndft::read_constraints {{{path}}}; ndft::check_constraints}}")
    run = run_tcl(tmp_path, "constraints", f"""
        attempt repeat_same {{ndft::set_chain_count 2; ndft::set_chain_count 2}}
        attempt repeat_other {{ndft::set_chain_count 3}}
        attempt waveform {{ndft::set_test_clock -port test_clk -waveform {{7.5 2.5}}}}
        attempt missing_option {{ndft::set_scan_ports -scan_in si* -scan_out so*}}
        attempt two_reasons {{ndft::exclude -instances u_* -reason one; ndft::exclude -instances u_* -reason two}}
        attempt policy {{ndft::set_dont_touch_policy sometimes}}
        attempt not_a_count {{ndft::set_chain_count two}}
        attempt odd_setup {{ndft::set_test_setup {{rst_n}}}}
        attempt no_file {{ndft::read_constraints {tmp_path}/absent.tcl}}
        read_db {{{tiny_db}}}
        {chr(10).join(lines)}
        ndft::reset_constraints
        ndft::read_constraints {{{CASES / 'tiny_constraints.tcl'}}}
        ndft::write_file constraints.json [ndft::constraints_json]
    """)
    assert run.returncode == 0, run.describe()
    expected = {
        "repeat_same": "ok", "repeat_other": "NDFT-105", "waveform": "NDFT-105", "missing_option": "NDFT-105",
        "two_reasons": "NDFT-105", "policy": "NDFT-105", "not_a_count": "NDFT-105", "odd_setup": "NDFT-105",
        "no_file": "NDFT-109", "good": "ok", "count_against_ports": "NDFT-105", "missing_enable_port": "NDFT-107",
        "setup_holds_enable": "NDFT-105", "no_test_clock": "NDFT-105", "unknown_command": "NDFT-109",
    }
    for key, outcome in expected.items():
        if outcome == "ok":
            assert run[key] == "ok", f"{key}: {run[key]}"
        else:
            assert run[key].startswith(f"ndft: error {outcome}: "), f"{key}: {run[key]}"

    form = json.loads((tmp_path / "constraints.json").read_text())
    assert form == {
        "set_chain_count": 2,
        "set_shift_period": 10.0,
        "set_scan_ports": {"scan_in": "scan_in*", "scan_out": "scan_out*", "scan_enable": "scan_en"},
        "set_lockup_cells": {"low": "DLLx1_ASAP7_75t_R", "high": "DHLx1_ASAP7_75t_R"},
        "set_test_clock": {"port": "test_clk", "waveform": [2.5, 7.5]},
        "set_test_mode": {"port": "test_mode", "value": 1},
        "set_test_setup": {"rst_n": 1},
        "set_clock_gate_test_pin": "SE",
        "set_scan_cell": [{"masters": "SDF*", "scan_in": "SI", "scan_enable": "SE", "output": "QN"}],
        "set_buffer_cell": "BUFx2_ASAP7_75t_R",
        "exclude": [],
        "set_synchronizer": [],
        "set_dont_touch_policy": "exclude",
        "set_hold_cells": "HB*_ASAP7_75t_R",
        "set_hold_margin": 0.02,
    }


def test_shift_session_keeps_gated_flops_clocked(tiny_db, tmp_path):
    run = run_tcl(tmp_path, "session", f"""
        {read_design(tiny_db)}
        ndft::read_constraints {{{CASES / 'tiny_constraints.tcl'}}}
        ndft::check_constraints
        # as a functional SDC would hold it
        set_case_analysis 0 [get_ports test_mode]

        ndft::shift_session_begin cts
        report clocks_inside [llength [all_clocks]]
        set clock [get_clocks test_clk]
        report clock_ns [lmap time [list [$clock period] {{*}}[$clock waveform]] {{format %.3f [expr {{$time * 1e9}}]}}]
        foreach pin {{g0/CLK g1/CLK r0/CLK f0/CLK}} {{
          report $pin [arrival_json $pin]
        }}
        report icg_test_case [sta::pin_case_logic_value [sta::find_pin u_icg/SE]]
        foreach pin {{u_icg/SE u_clk_mux/B2 u_clk_mux/A2 r0/SE f0/SE}} {{
          report value:$pin [ndft::logic_value [sta::find_pin $pin]]
        }}

        # the scan-enable port held at 1 stops the edge at the clock gate
        set_case_analysis 1 [get_ports scan_en]
        sta::find_timing
        report held:g0/CLK [arrival_json g0/CLK]
        report held:r0/CLK [arrival_json r0/CLK]
        unset_case_analysis [get_ports scan_en]
        ndft::shift_session_end

        report clocks_after [llength [all_clocks]]
        report test_mode_case_after [sta::pin_case_logic_value [sta::find_pin test_mode]]
        report mux_case_after [sta::pin_case_logic_value [sta::find_pin u_clk_mux/B2]]

        ndft::shift_session_begin place
        report place:g0/CLK [arrival_json g0/CLK]
        ndft::shift_session_end
    """)
    assert run.returncode == 0, run.describe()
    assert run["clocks_inside"] == "1"
    assert run["clock_ns"] == "10.000 2.500 7.500"
    for pin in ("g0/CLK", "g1/CLK", "r0/CLK", "f0/CLK"):
        arrival = json.loads(run[pin])
        assert set(arrival) == {"slow", "fast"}, f"{pin}: {arrival}"
        for corner, edges in arrival.items():
            assert set(edges) == {"rise", "fall"} and all(time > 0 for time in edges.values()), f"{pin}: {arrival}"
    gated = json.loads(run["g0/CLK"])
    free = json.loads(run["r0/CLK"])
    assert gated["slow"]["rise"] > free["slow"]["rise"], "the gated branch should arrive after the free one"
    assert gated["fast"]["rise"] < gated["slow"]["rise"]

    # the clock-gate test pin stays free, every other load of the held nets is held
    assert run["icg_test_case"] == "X"
    assert run["value:u_icg/SE"] == "X"
    assert run["value:u_clk_mux/B2"] == "1"
    assert run["value:u_clk_mux/A2"] == "0"
    assert run["value:r0/SE"] == "1"
    assert run["value:f0/SE"] == "1"

    # holding the port itself takes the active (rising) edge away from the gated flop only
    held = json.loads(run["held:g0/CLK"])
    assert all("rise" not in edges for edges in held.values()), f"held port: {held}"
    assert all("rise" in edges for edges in json.loads(run["held:r0/CLK"]).values())

    # the session leaves the block's own constraints as it found them
    assert run["clocks_after"] == "0"
    assert run["test_mode_case_after"] == "0"
    assert run["mux_case_after"] == "X"
    assert json.loads(run["place:g0/CLK"]) == {"slow": {"rise": 0.0, "fall": 0.0}, "fast": {"rise": 0.0, "fall": 0.0}}


def test_scan_view_has_every_key(tiny_db, tmp_path):
    run = run_tcl(tmp_path, "view", f"""
        {read_design(tiny_db)}
        ndft::read_constraints {{{CASES / 'tiny_constraints.tcl'}}}
        ndft::write_scan_view view.json -stage cts
        report fingerprint [ndft::fingerprint]
        report clocks_after [llength [all_clocks]]
        set inst [[ord::get_db_block] findInst r0]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {{$x + 54}}] $y
        report moved_fingerprint [ndft::fingerprint]
    """)
    assert run.returncode == 0, run.describe()
    view = json.loads((tmp_path / "view.json").read_text())
    for key in ("format", "version", "design", "stage", "dbu_per_micron", "input", "die", "core", "rows", "macros",
                "ports", "liberty", "constraints", "sequentials", "drivers", "cells", "masters"):
        assert key in view, f"the scan view has no {key}"
    assert (view["format"], view["version"], view["design"], view["stage"]) == ("ndft-scan-view", 1, "ndft_tiny", "cts")
    assert view["dbu_per_micron"] == 1000
    assert view["input"] == run["fingerprint"] != run["moved_fingerprint"]
    assert view["input"].startswith("sha256:") and len(view["input"]) == 71
    assert view["die"] == [0, 0, 14000, 14000] and view["core"] == [1080, 1080, 12960, 12960]
    assert view["rows"]["site_width"] == 54 and view["rows"]["row_height"] == 270
    assert len(view["rows"]["boxes"]) == 44
    assert view["macros"] == []
    assert len(view["liberty"]) == 8 and all(Path(path).is_file() for path in view["liberty"])
    assert view["constraints"]["set_chain_count"] == 2
    assert run["clocks_after"] == "0"

    ports = {port["name"]: port for port in view["ports"]}
    assert ports["scan_in[0]"]["direction"] == "input" and ports["scan_in[0]"]["net"] == "scan_in[0]"
    assert ports["scan_out[1]"]["direction"] == "output" and len(ports["scan_out[1]"]["position"]) == 2

    sequentials = {record["name"]: record for record in view["sequentials"]}
    assert set(sequentials) == {"a0", "f0", "g0", "g1", "k0", "r0", "r1", "u_icg"}
    assert sequentials["k0"]["dont_touch"] is True and sequentials["r0"]["dont_touch"] is False
    assert sequentials["u_icg"]["kind"] == "clock_gate" and sequentials["f0"]["kind"] == "ff"
    assert sequentials["r0"]["vt"] == "RVT" and sequentials["r0"]["status"] == "PLACED"
    assert sequentials["r0"]["pins"] == {"CLK": "core_clk", "D": "din[0]", "SE": "se_buf", "SI": "tie_si",
                                         "QN": "r0_qn"}
    for name, record in sequentials.items():
        assert set(record["arrival"]) == {"slow", "fast"}, f"{name}: {record['arrival']}"

    cells = view["cells"]
    for name in ("u_clk_mux", "u_tm_inv", "u_icg", "u_se_buf", "u_tie_so0", "u_tie_so1", "u_so1_buf"):
        assert name in cells, f"{name} is missing from cells"
    assert cells["u_clk_mux"]["pins"]["B2"] == {"direction": "input", "net": "test_mode", "value": "1"}
    assert cells["u_clk_mux"]["pins"]["A2"]["value"] == "0"
    assert cells["u_icg"]["pins"]["SE"]["value"] == "X"
    assert cells["u_tie_so0"]["pins"]["L"] == {"direction": "output", "net": "scan_out[0]", "value": "0"}

    assert view["drivers"]["tie_si"]["driver"] == {"inst": "u_tie_si", "pin": "L", "master": "TIELOx1_ASAP7_75t_R"}
    assert view["drivers"]["scan_en"]["driver"] == {"port": "scan_en"}
    assert {"port": "scan_out[0]"} in view["drivers"]["scan_out[0]"]["loads"]
    assert view["masters"]["DLLx1_ASAP7_75t_R"] == {"width": 810, "height": 270, "area": 0.2187, "in_library": True}
    assert view["masters"]["SDFHx1_ASAP7_75t_R"]["in_library"] is True
    assert "HB1xp67_ASAP7_75t_R" in view["masters"]


def test_bad_change_list_leaves_design_untouched(tiny_db, tmp_path):
    edits = (CASES / "tiny_edits.tcl").read_text()
    mutations = {
        "unknown_net": ("", "ndft::cl::connect r1 SE no_such_net\n", "NDFT-110"),
        "pin_in_use": ("", "ndft::cl::connect r0 D r1_qn\n", "NDFT-110"),
        "net_in_use": ("", "ndft::cl::remove_net tie_si\n", "NDFT-110"),
        "removed_instance": ("", "ndft::cl::connect u_tie_so0 L tie_si\n", "NDFT-110"),
        "unknown_master": ("", "ndft::cl::add_inst extra NO_SUCH_CELL 2160 2160 R0\n", "NDFT-110"),
        "other_pins": ("", "ndft::cl::swap_master r0 BUFx2_ASAP7_75t_R\n", "NDFT-110"),
        "orientation": ("", "ndft::cl::place r0 9720 1080 N PLACED\n", "NDFT-110"),
        "outside_die": ("", "ndft::cl::add_inst extra DLLx1_ASAP7_75t_R 5000000 0 R0\n", "NDFT-110"),
        "not_primitive": ("", "set design_changed 1\n", "NDFT-109"),
        "argument_count": ("", "ndft::cl::connect r0 SI\n", "NDFT-109"),
        "stale_input": ("# input sha256:" + "0" * 64 + "\n", "", "NDFT-110"),
    }
    lines = []
    for name, (head, tail, _) in mutations.items():
        path = tmp_path / f"{name}.tcl"
        path.write_text(head + edits + tail)
        lines.append(f"check_untouched {name} {{ndft::apply_changes {{{path}}}}}")
    run = run_tcl(tmp_path, "bad_lists", f"""
        read_db {{{tiny_db}}}
        set before [ndft::canonical_dump]
        proc check_untouched {{key script}} {{
          set status [catch {{uplevel #0 $script}} message]
          report $key:error [expr {{$status ? $message : "none"}}]
          report $key:same [expr {{[ndft::canonical_dump] eq $::before}}]
        }}
        {chr(10).join(lines)}

        # a legalizer failure comes after every edit is made, and the journal must undo them
        rename detailed_placement real_detailed_placement
        proc detailed_placement {{args}} {{ error "DPL-0036 detailed placement failed" }}
        check_untouched legalizer {{ndft::apply_changes {{{CASES / 'tiny_edits.tcl'}}}}}
        rename detailed_placement ""
        rename real_detailed_placement detailed_placement
        report k0_dont_touch [[[ord::get_db_block] findInst k0] isDoNotTouch]

        check_untouched good {{ndft::apply_changes {{{CASES / 'tiny_edits.tcl'}}}}}
        report k0_dont_touch_after [[[ord::get_db_block] findInst k0] isDoNotTouch]
    """)
    assert run.returncode == 0, run.describe()
    for name, (_, _, code) in {**mutations, "legalizer": ("", "", "NDFT-110")}.items():
        assert run[f"{name}:error"].startswith(f"ndft: error {code}: "), f"{name}: {run[f'{name}:error']}"
        assert run[f"{name}:same"] == "1", f"{name} changed the design"
    assert "line 33" in run["unknown_net:error"], "the error should name the failing line"
    assert run["k0_dont_touch"] == "1"

    # the same comparison sees the edits of a good list
    assert run["good:error"] == "none"
    assert run["good:same"] == "0"
    assert run["k0_dont_touch_after"] == "1"


def test_stitch_writes_change_list_with_place_lines(stitched):
    folder, run = stitched
    text = (folder / "run" / "changes.tcl").read_text()
    view = json.loads((folder / "run" / "view.json").read_text())
    lines = text.splitlines()
    assert lines[0].startswith("# ndft ")
    assert lines[1].startswith("# command: stitch -constraints ")
    assert lines[2] == f"# input {view['input']}"
    edits = [line for line in (CASES / "tiny_edits.tcl").read_text().splitlines() if line.strip()]
    assert lines[3:3 + len(edits)] == [line.replace("scan_in[0]", "{scan_in[0]}").replace("scan_in[1]", "{scan_in[1]}")
                                       .replace("scan_out[0]", "{scan_out[0]}") for line in edits]
    place_lines = lines[3 + len(edits):]
    assert place_lines and all(line.startswith("ndft::cl::place ndft_") for line in place_lines)
    placed = {line.split()[1] for line in place_lines}
    # both latches were asked for on top of a flop
    assert {"ndft_lockup_0_0", "ndft_lockup_1_0"} <= placed
    assert run["k0_dont_touch"] == "1"
    assert run["clocks"] == "0"


def test_legalization_moves_only_new_cells(stitched, tmp_path):
    folder, run = stitched
    assert run["placement"] == "legal"
    input_dump = (folder / "input.dump").read_text()
    run_dump = (folder / "run.dump").read_text()
    assert set(instances(run_dump)) - set(instances(input_dump)) == NEW_CELLS
    assert moved_earlier_instances(input_dump, run_dump) == []
    for name in ("ndft_lockup_0_0", "ndft_lockup_1_0"):
        assert instances(run_dump)[name][1:3] not in (("3024", "1080"), ("6372", "1080"))

    # the check sees an earlier cell that moved
    moved = run_dump.replace("inst r0 SDFHx1_ASAP7_75t_R 9720 1080", "inst r0 SDFHx1_ASAP7_75t_R 9774 1080")
    assert moved != run_dump
    assert moved_earlier_instances(input_dump, moved) == ["r0"]


def test_legalization_leaves_earlier_cells_off_the_grid(tiny_db, tmp_path):
    # cells that the legalizer would snap to the site grid show whether earlier cells are held
    run = run_tcl(tmp_path, "off_grid", f"""
        read_db {{{tiny_db}}}
        foreach name {{u_mix r1}} {{
          set inst [[ord::get_db_block] findInst $name]
          lassign [$inst getLocation] x y
          $inst setLocation [expr {{$x + 7}}] $y
        }}
        ndft::write_dump input.dump
        report place_lines [join [ndft::apply_changes {{{CASES / 'tiny_edits.tcl'}}}] ,]
        ndft::write_dump run.dump
    """)
    assert run.returncode == 0, run.describe()
    input_dump = (tmp_path / "input.dump").read_text()
    run_dump = (tmp_path / "run.dump").read_text()
    assert instances(input_dump)["u_mix"][1] == "4597"
    assert moved_earlier_instances(input_dump, run_dump) == []
    placed = {line.split()[1] for line in run["place_lines"].split(",")}
    assert placed == {"ndft_lockup_0_0", "ndft_lockup_1_0"}


def test_replay_gives_the_run_database(stitched, tiny_db, tmp_path):
    folder, _ = stitched
    changes = folder / "run" / "changes.tcl"
    bad = tmp_path / "bad.tcl"
    bad.write_text(changes.read_text() + "ndft::cl::connect r1 SE no_such_net\n")

    # an input one site away from the run's, on which every edit of the list would still apply
    moved = tmp_path / "moved.odb"
    run = run_tcl(tmp_path, "move", f"""
        read_db {{{tiny_db}}}
        set inst [[ord::get_db_block] findInst u_mix]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {{$x + 54}}] $y
        write_db {{{moved}}}
    """)
    assert run.returncode == 0 and moved.is_file(), run.describe()

    replays = {}
    for name, database, change_list in (("replay", tiny_db, changes), ("wrong_input", moved, changes),
                                        ("bad_list", tiny_db, bad)):
        out = tmp_path / f"{name}.odb"
        process = run_tcl(tmp_path, name, f"""
            ndft::cli {{
              read_db {{{database}}}
              ndft::replay -changes {{{change_list}}}
              write_db {{{out}}}
            }}
        """, prelude=False)
        replays[name] = (process, out)

    process, replayed = replays["replay"]
    assert process.returncode == 0 and replayed.is_file(), process.describe()
    for name in ("wrong_input", "bad_list"):
        process, out = replays[name]
        assert process.returncode == 2, process.describe()
        assert len(ndft_error_lines(process.stderr)) == 1 and "NDFT-110" in process.stderr, process.describe()
        assert not out.exists(), f"{name} wrote a database"

    run = run_tcl(tmp_path, "diff", f"""
        report run_replay [llength [ndft::dbdiff -quiet {{{folder / 'run.odb'}}} {{{replayed}}}]]
        report input_run [llength [ndft::dbdiff -quiet {{{tiny_db}}} {{{folder / 'run.odb'}}}]]
        report dump_replay [llength [ndft::dbdiff -quiet {{{folder / 'run.dump'}}} {{{replayed}}}]]
    """)
    assert run.returncode == 0, run.describe()
    assert run["run_replay"] == "0"
    assert run["dump_replay"] == "0"
    assert int(run["input_run"]) > 0, "dbdiff sees no change that the run made"


def test_stitch_passes_on_planner_error(tiny_db, planner, tmp_path):
    run = run_tcl(tmp_path, "planner_error", f"""
        {read_design(tiny_db)}
        set before [ndft::canonical_dump]
        set status [catch {{ndft::stitch -constraints {{{CASES / 'tiny_constraints.tcl'}}} -out_dir run}} message]
        report message $message
        report same [expr {{[ndft::canonical_dump] eq $before}}]
        report changes [file exists run/changes.tcl]
        report clocks [llength [all_clocks]]
    """, environment=dict(planner, NDFT_STAND_IN_ERROR="NDFT-102: 3 chains declared for 2 flops"))
    assert run.returncode == 0, run.describe()
    assert run["message"] == "ndft: error NDFT-102: 3 chains declared for 2 flops"
    assert run["same"] == "1"
    assert run["changes"] == "0"
    assert run["clocks"] == "0"
