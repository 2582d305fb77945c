import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

from conftest import ScanDef

REPO = Path(__file__).resolve().parents[2]
NDFT = REPO / "bin" / "ndft"
CASES = REPO / "tests" / "cases" / "scan_out_buffer"
CONSTRAINTS = CASES / "constraints.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
NLDM = PLATFORM / "lib" / "NLDM"
GROUPS = ("AO_RVT_{}_nldm_211120.lib.gz", "INVBUF_RVT_{}_nldm_220122.lib.gz",
          "SIMPLE_RVT_{}_nldm_211120.lib.gz", "SEQ_RVT_{}_nldm_220123.lib")
TIMEOUT = 600
BESIDE_UM = 10.0
FAR_UM = 100.0
DBU = 1000


def liberty(corner, option):
    paths = [NLDM / ("asap7sc7p5t_" + group.format(corner)) for group in GROUPS]
    for path in paths:
        assert path.is_file(), f"{path} is missing"
    return [word for path in paths for word in (option, str(path))]


def openroad():
    path = shutil.which("openroad")
    assert path, "openroad is not on PATH"
    return path


def describe(process):
    return f"exit {process.returncode}\nstdout:\n{process.stdout[-3000:]}\nstderr:\n{process.stderr[-3000:]}"


def ndft(folder, *arguments):
    return subprocess.run([sys.executable, str(NDFT), *map(str, arguments)], cwd=folder, capture_output=True,
                          text=True, timeout=TIMEOUT, env=dict(os.environ, PLATFORM_DIR=str(PLATFORM)))


def build(folder, top):
    database = folder / f"{top}.odb"
    process = subprocess.run([openroad(), "-no_init", "-no_splash", "-exit", str(CASES / "build.tcl")], cwd=folder,
                             capture_output=True, text=True, timeout=TIMEOUT,
                             env=dict(os.environ, FLOW_HOME=str(FLOW_HOME), NDFT_SOBUF_TOP=top,
                                      NDFT_SOBUF_DB=str(database)))
    assert process.returncode == 0 and database.is_file(), describe(process)
    return database


class Dump:
    """A database's canonical dump, and whether its placement is legal."""

    def __init__(self, folder, database):
        path = folder / f"{database.stem}.dump"
        script = folder / f"dump_{database.stem}.tcl"
        script.write_text(f"source {{{REPO / 'ndft' / 'tcl' / 'ndft.tcl'}}}\n"
                          f"read_db {{{database}}}\n"
                          f"ndft::write_dump {{{path}}}\n"
                          f"if {{[catch {{check_placement}} message]}} {{puts \"@@ illegal $message\"}} "
                          f"else {{puts \"@@ legal\"}}\n"
                          f"exit 0\n")
        process = subprocess.run([openroad(), "-no_init", "-no_splash", "-exit", str(script)], cwd=folder,
                                 capture_output=True, text=True, timeout=TIMEOUT)
        assert process.returncode == 0 and path.is_file(), describe(process)
        self.legal = "@@ legal" in process.stdout
        self.text = path.read_text()
        self.instances = {}
        self.nets = {}
        for line in self.text.splitlines():
            words = [word.strip("{}") for word in re.findall(r"\{[^{}]*\}|\S+", line)]
            if words and words[0] == "inst":
                self.instances[words[1]] = {"master": words[2], "location": (int(words[3]), int(words[4])),
                                            "orientation": words[5], "status": words[6]}
            elif words and words[0] == "net":
                self.nets[words[1]] = words[3:]

    def net_of(self, pin):
        [net] = [name for name, pins in self.nets.items() if pin in pins]
        return net

    def last_element(self, buffer):
        """The flop or latch whose output drives a scan-out buffer."""
        pins = self.nets[self.net_of(f"{buffer}/A")]
        [driver] = [pin.split("/")[0] for pin in pins if pin.split("/")[-1] in ("QN", "Q")]
        return driver

    def location(self, name):
        return self.instances[name]["location"]


def manhattan_um(first, second):
    return (abs(first[0] - second[0]) + abs(first[1] - second[1])) / DBU


def place_lines(changes, name):
    text = changes if isinstance(changes, str) else changes.read_text()
    found = []
    for line in text.splitlines():
        words = line.split()
        if words[:2] == ["ndft::cl::place", name]:
            found.append((int(words[2]), int(words[3]), words[4], words[5]))
    return found


def moved_instances(before, after, allowed=()):
    return sorted(name for name, record in before.instances.items()
                  if name not in allowed and name in after.instances and after.instances[name] != record)


def shifted(dump, name):
    """A copy of a dump's instances with one instance a site to the right."""
    copy = Dump.__new__(Dump)
    copy.instances = dict(dump.instances)
    record = dict(copy.instances[name])
    record["location"] = (record["location"][0] + 54, record["location"][1])
    copy.instances[name] = record
    return copy


@pytest.fixture(scope="module")
def folder(tmp_path_factory):
    assert PLATFORM.is_dir(), f"no asap7 platform under {FLOW_HOME}"
    return tmp_path_factory.mktemp("sobuf")


@pytest.fixture(scope="module")
def stitched(folder):
    database = build(folder, "sobuf_stitch")
    process = ndft(folder, "stitch", "--db", database, *liberty("SS", "--lib"), "--constraints", CONSTRAINTS,
                   "--out-dir", "stitch", "--out-db", "stitched.odb")
    assert process.returncode == 0, describe(process)
    view = json.loads((folder / "stitch" / "view.json").read_text())
    ports = {port["name"]: port["position"] for port in view["ports"]}
    scandef = ScanDef((folder / "stitch" / "scan.def").read_text())
    ends = {chain["stop"][1]: int(re.match(r"chain(\d+)_", name).group(1)) for name, chain in scandef.chains.items()
            if chain["stop"][0] == "PIN"}
    return {"before": Dump(folder, database), "after": Dump(folder, folder / "stitched.odb"), "ports": ports,
            "ends": ends, "changes": folder / "stitch" / "changes.tcl"}


@pytest.fixture(scope="module")
def reordered(folder):
    database = build(folder, "sobuf_reorder")
    process = ndft(folder, "reorder", "--db", database, *liberty("SS", "--lib"), *liberty("FF", "--lib-fast"),
                   "--constraints", CONSTRAINTS, "--scandef", CASES / "reorder.def", "--out-dir", "reorder",
                   "--out-db", "reordered.odb")
    assert process.returncode == 0, describe(process)
    return {"input": database, "output": folder / "reordered.odb", "before": Dump(folder, database),
            "after": Dump(folder, folder / "reordered.odb"), "changes": folder / "reorder" / "changes.tcl"}


def test_stitched_scan_out_buffer_is_legal_and_beside_the_last_flop(stitched):
    after = stitched["after"]
    assert after.legal, "the stitched placement is not legal"
    buffer = f"ndft_sobuf_{stitched['ends']['scan_out[0]']}"
    assert buffer in after.instances and buffer not in stitched["before"].instances, \
        f"the tied scan_out[0] got no {buffer}"
    last = after.last_element(buffer)
    port = stitched["ports"]["scan_out[0]"]
    assert manhattan_um(after.location(last), port) > FAR_UM, f"{last} is near scan_out[0], so the case shows nothing"
    assert after.net_of(f"{buffer}/Y") == "scan_out[0]"
    distance = manhattan_um(after.location(buffer), after.location(last))
    assert distance <= BESIDE_UM, \
        f"{buffer} is {distance:.1f} um from {last} and {manhattan_um(after.location(buffer), port):.1f} um from " \
        f"scan_out[0] after legalization"
    assert place_lines(stitched["changes"], buffer), \
        f"legalization left {buffer} where the stitch put it, so the case shows nothing of legalization"


def test_stitched_scan_in_buffers_stay_next_to_their_ports(stitched):
    after = stitched["after"]
    for index in (0, 1):
        buffer = f"ndft_sibuf_{index}"
        assert buffer in after.instances, f"the bare scan_in[{index}] got no {buffer}"
        port = after.net_of(f"{buffer}/A")
        distance = manhattan_um(after.location(buffer), stitched["ports"][port])
        assert distance <= BESIDE_UM, f"{buffer} is {distance:.1f} um from {port}"

        # a buffer beside the chain's first flop would fail
        [first] = [pin.split("/")[0] for pin in after.nets[after.net_of(f"{buffer}/Y")] if pin.endswith("/SI")]
        assert manhattan_um(after.location(first), stitched["ports"][port]) > FAR_UM, \
            f"{first} is near {port}, so the case shows nothing"


def test_stitch_leaves_the_flow_buffer_where_it_stands(stitched):
    before, after = stitched["before"], stitched["after"]
    assert after.net_of("u_so1_buf/Y") == "scan_out[1]"
    added = sorted(name for name in after.instances if name.startswith("ndft_sobuf_"))
    assert added == [f"ndft_sobuf_{stitched['ends']['scan_out[0]']}"], \
        f"scan_out[1] has the flow's buffer, and the stitch added {added}"
    assert after.instances["u_so1_buf"] == before.instances["u_so1_buf"], \
        f"u_so1_buf moved from {before.instances['u_so1_buf']} to {after.instances['u_so1_buf']}"
    assert place_lines(stitched["changes"], "u_so1_buf") == []
    assert moved_instances(before, after) == []

    # the check sees the buffer a site away
    assert moved_instances(before, shifted(after, "u_so1_buf")) == ["u_so1_buf"]


def test_reorder_places_the_added_buffer_beside_the_new_last_flop(reordered):
    before, after = reordered["before"], reordered["after"]
    assert after.legal, "the reordered placement is not legal"
    buffer = "ndft_sobuf_0"
    old, new = before.last_element(buffer), after.last_element(buffer)
    assert new != old, f"chain 0 still ends at {old}, so the case shows nothing"
    assert manhattan_um(before.location(buffer), after.location(new)) > BESIDE_UM, \
        f"{buffer} already stood beside {new}, so the case shows nothing"

    places = place_lines(reordered["changes"], buffer)
    assert places, f"chain 0 now ends at {new} instead of {old}, and the change list has no place line for {buffer}"
    x, y, orientation, _status = places[-1]
    record = after.instances[buffer]
    assert (x, y) == record["location"] and orientation == record["orientation"], \
        f"the last place line of {buffer} gives {x} {y} {orientation}, the database {record}"
    distance = manhattan_um(record["location"], after.location(new))
    assert distance <= BESIDE_UM, f"{buffer} is {distance:.1f} um from {new} after legalization"


def test_reorder_leaves_the_buffer_of_an_unchanged_end(reordered):
    before, after = reordered["before"], reordered["after"]
    buffer = "ndft_sobuf_1"
    assert after.last_element(buffer) == before.last_element(buffer), \
        "chain 1 changed its last flop, so the case shows nothing"
    reconnected = [line for line in reordered["changes"].read_text().splitlines()
                   if re.match(r"ndft::cl::connect b\d SI ", line)]
    assert reconnected, "chain 1 was not reordered, so the case shows nothing"
    text = reordered["changes"].read_text()
    assert place_lines(text, buffer) == []
    assert after.instances[buffer] == before.instances[buffer]

    # the check sees a place line
    x, y = after.location(buffer)
    assert place_lines(text + f"ndft::cl::place {buffer} {x} {y} R0 PLACED\n", buffer)


def test_reorder_moves_no_other_instance(reordered):
    before, after = reordered["before"], reordered["after"]
    assert moved_instances(before, after, {"ndft_sobuf_0"}) == []

    # the check sees a flop a site away
    assert moved_instances(before, shifted(after, "a2"), {"ndft_sobuf_0"}) == ["a2"]


def test_replay_of_the_reorder_gives_its_database(reordered, folder):
    changes = reordered["changes"]
    replay = ndft(folder, "replay", "--db", reordered["input"], "--changes", changes, "--out-db", "replayed.odb")
    assert replay.returncode == 0, describe(replay)
    same = ndft(folder, "dbdiff", "replayed.odb", reordered["output"])
    assert same.returncode == 0 and "no differences" in same.stdout, describe(same)
    differ = ndft(folder, "dbdiff", reordered["input"], reordered["output"])
    assert differ.returncode == 1, describe(differ)

    # dbdiff sees the buffer one site away from where the run put it
    x, y = reordered["after"].location("ndft_sobuf_0")
    shifted = folder / "shifted_changes.tcl"
    shifted.write_text(changes.read_text() + f"ndft::cl::place ndft_sobuf_0 {x + 54} {y} "
                       f"{reordered['after'].instances['ndft_sobuf_0']['orientation']} PLACED\n")
    replay = ndft(folder, "replay", "--db", reordered["input"], "--changes", shifted, "--out-db", "shifted.odb")
    assert replay.returncode == 0, describe(replay)
    differ = ndft(folder, "dbdiff", "shifted.odb", reordered["output"])
    assert differ.returncode == 1 and "ndft_sobuf_0" in differ.stdout, describe(differ)
