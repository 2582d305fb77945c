import os
import re
import shutil
from pathlib import Path

import pytest

from test_restitch import Model, Outcome, digest, restitch, tiny  # noqa: F401
import dropcase
from conftest import RUNS, ScanDef, Stil
from dropcase import Drop, plain

REPO = Path(__file__).resolve().parents[2]
FOLDER = RUNS / "restitch_rules"
CORE = "test_clk_u_core_mux_R"
BUS = "test_clk_u_bus_mux_R"
BUS_FALL = "test_clk_u_bus_mux_F"


def folder_of(name):
    folder = FOLDER / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


def errors(process):
    return [line for line in process.stderr.splitlines() if line.startswith("ndft: error NDFT-")]


def flops(prefix, count, start=0):
    return [f"{prefix}[{index}]" for index in range(start, start + count)]


# previous files that do not fit

def two_chains(name):
    drop = Drop(name, chains=2, seed=7)
    drop.segment(0, "core", drop.row("u_core.a_reg", "core", 6, 20.0, 10.0, drop.band(0)))
    drop.segment(1, "core", drop.row("u_core.b_reg", "core", 6, 20.0, 10.0, drop.band(1)))
    return drop


def run_files(name, drop, change_scandef=None, change_stil=None):
    view, expected = drop.build()
    folder = folder_of(name)
    scandef, stil = drop.write_previous(folder, view)
    for path, change in ((scandef, change_scandef), (stil, change_stil)):
        if change:
            text = path.read_text()
            assert change(text) != text, f"the change of {name} does not apply to {path.name}"
            path.write_text(change(text))
    view_path = dropcase.write_view(folder, view, expected)
    out_dir = folder / "out"
    out_dir.mkdir()
    return dropcase.run_engine(view_path, out_dir, scandef, stil), out_dir


def check_refused(process, out_dir, file, pattern):
    found = errors(process)
    assert process.returncode == 2, f"exit {process.returncode}\n{process.stderr[-2000:]}"
    assert len(found) == 1 and found[0].startswith("ndft: error NDFT-105: "), process.stderr[-2000:]
    assert file in found[0], f"the message names no {file}: {found[0]}"
    assert re.search(pattern, plain(found[0])), f"the message names no chain or port: {found[0]}"
    assert sorted(os.listdir(out_dir)) == [], "outputs were written"


@pytest.fixture(scope="module")
def files_accepted():
    process, _ = run_files("files_unchanged", two_chains("files_unchanged"))
    assert process.returncode == 0, f"the unchanged files are refused:\n{process.stderr[-2000:]}"


def test_chain_numbers_out_of_port_order_are_refused(files_accepted):
    drop = two_chains("port_order")
    drop.previous[0]["scan_in"], drop.previous[1]["scan_in"] = "scan_in[1]", "scan_in[0]"
    process, out_dir = run_files("port_order", drop)
    check_refused(process, out_dir, "previous.", r"\bchain ?[01]\b|scan_in\[[01]\]")


def test_scan_length_other_than_the_scan_cells_is_refused(files_accepted):
    process, out_dir = run_files("scan_length", two_chains("scan_length"),
                                 change_stil=lambda text: text.replace("ScanLength 6;", "ScanLength 7;", 1))
    check_refused(process, out_dir, "previous.stil", r"\bchain ?0\b")


def test_maxbits_other_than_the_segment_flops_is_refused(files_accepted):
    process, out_dir = run_files("maxbits", two_chains("maxbits"),
                                 change_scandef=lambda text: text.replace("MAXBITS 6", "MAXBITS 5", 1))
    check_refused(process, out_dir, "previous.def", r"\bchain ?0(_seg0)?\b")


# out-dir that holds the previous files

def stitched(name):
    """The engine's stitch of two chains, whose folder then holds the previous files."""
    drop = two_chains(name)
    view, expected = drop.build()
    folder = folder_of(name)
    view_path = dropcase.write_view(folder, view, expected)
    previous = folder / "stitch"
    process = dropcase.run_engine(view_path, previous)
    assert process.returncode == 0, process.stderr[-2000:]
    accepted = dropcase.run_engine(view_path, folder / "elsewhere", previous / "scan.def", previous / "scan.stil")
    assert accepted.returncode == 0, f"the stitch files are refused:\n{accepted.stderr[-2000:]}"
    return folder, view_path, previous


def contents(folder):
    return {path.name: digest(path) for path in Path(folder).iterdir() if path.is_file()}


def changed(before, after):
    return sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))


def check_out_dir_refused(view_path, previous, out_dir):
    before = contents(previous)
    process = dropcase.run_engine(view_path, out_dir, previous / "scan.def", previous / "scan.stil")
    found = errors(process)
    lost = changed(before, contents(previous))
    assert process.returncode == 2, f"exit {process.returncode}, previous files changed {lost}"
    assert len(found) == 1 and found[0].startswith("ndft: error NDFT-105: "), process.stderr[-2000:]
    assert not lost, f"previous files changed {lost}"


def test_out_dir_linked_to_the_previous_folder_is_refused():
    folder, view_path, previous = stitched("linked_out_dir")
    link = folder / "latest"
    link.symlink_to("stitch")
    check_out_dir_refused(view_path, previous, link)


@pytest.mark.parametrize("spelling", ["dot_dot", "dot_slash"])
def test_out_dir_that_is_the_previous_folder_by_another_path_is_refused(spelling):
    folder, view_path, previous = stitched(f"same_out_dir_{spelling}")
    if spelling == "dot_dot":
        out_dir = f"{previous}/../stitch"
    else:
        out_dir = f"./{os.path.relpath(previous, REPO)}/."
    check_out_dir_refused(view_path, previous, out_dir)


def test_restitch_into_a_link_to_the_previous_folder_leaves_it_whole(tiny):
    folder, database, _ = tiny
    previous = folder / "stitch"
    link = folder / "latest"
    link.symlink_to("stitch")
    before = contents(previous)
    assert {"scan.def", "scan.stil", "changes.tcl"} <= set(before)
    database_before = digest(database)
    run = restitch(tiny, previous / "scan.def", previous / "scan.stil", link, folder / "linked.odb")
    found = errors(run)
    lost = changed(before, contents(previous))
    assert run.returncode == 2, f"exit {run.returncode}, previous files changed {lost}"
    assert found and found[-1].startswith("ndft: error NDFT-105: "), \
        f"{found[-1] if found else run.stderr[-3000:]}, previous files changed {lost}"
    assert not lost, f"previous files changed {lost}"
    assert not (folder / "linked.odb").exists(), "a database was written"
    assert digest(database) == database_before


# planning

class Matching(Model):
    """The matching of the specification, with a tie of groups going to the one that the PARTITION names."""

    def segment_group(self, names):
        partition = next(segment["partition"] for chain in self.previous for segment in chain["segments"]
                         if segment["flops"] is names)
        counts = {}
        for name in names:
            if name in self.flops:
                counts[self.group[name]] = counts.get(self.group[name], 0) + 1
        if not counts:
            return None
        most = max(counts.values())
        tied = [group for group, count in counts.items() if count == most]
        if partition in tied:
            return partition
        return next(self.group[name] for name in names if name in self.flops and self.group[name] in tied)


class Planned(Outcome):
    def __init__(self, name, drop):
        view, expected = drop.build()
        folder = folder_of(name)
        scandef, stil = drop.write_previous(folder, view)
        super().__init__(name, view, expected, scandef, stil, folder)
        self.model = Matching(ScanDef(scandef.read_text()), Stil(stil.read_text()), view, expected)

    def latches(self):
        return sum(len(self.segments(c)) - 1 for c in range(len(self.chains)))


def check_properties(result):
    model = result.model

    # quotas and membership
    lengths = [len(result.flops(c)) for c in range(model.chain_count)]
    assert lengths == [model.quota[c] for c in range(model.chain_count)], f"lengths {lengths}"
    chained = [name for c in range(model.chain_count) for name in result.flops(c)]
    assert sorted(chained) == sorted(model.flops), "a flop is missing or chained twice"

    # only the excess moves
    excess = sum(max(0, len(names) - model.quota[c]) for c, names in model.kept_by_chain.items())
    assert len(result.moved()) == excess, f"{len(result.moved())} kept flops moved, the excess is {excess}"

    # kept runs in order
    for run in model.runs:
        for c in range(model.chain_count):
            positions = [result.position[name] for name in run if result.chain_of[name] == c]
            assert positions == sorted(positions), f"chain {c} holds the run {run} out of order"

    # edges and latches
    for c, chain in enumerate(result.chains):
        edges = "".join(model.edge[name] for name in result.flops(c))
        assert edges == "".join(sorted(edges)), f"chain {c} edges {edges}"
        elements = chain["elements"]
        for index, element in enumerate(elements):
            if element["kind"] == "latch":
                launch, capture = elements[index - 1]["name"], elements[index + 1]["name"]
                assert model.group[launch] != model.group[capture], f"chain {c}: latch inside one group"
        names = result.flops(c)
        changes = sum(model.group[a] != model.group[b] for a, b in zip(names, names[1:]))
        assert len(result.segments(c)) - 1 == changes, f"chain {c}: {changes} group changes"
    assert result.report["summary"]["latches_added"] == result.latches()


def test_new_flops_of_a_group_held_by_fewer_chains_go_first():
    drop = Drop("new_order", chains=2, seed=11)
    y0, y1 = drop.band(0), drop.band(1)
    drop.segment(0, "bus", drop.row("u_biu.b_reg", "bus", 3, 20.0, 10.0, y0))
    drop.segment(0, "core", drop.row("u_core.c_reg", "core", 3, 50.0, 10.0, y0))
    drop.segment(1, "core", drop.row("u_core.d_reg", "core", 6, 20.0, 10.0, y1))
    drop.flop("u_core.n_reg[0]", "core", 85.0, y0 + 1.0)
    drop.flop("u_core.n_reg[1]", "core", 95.0, y0 + 1.0)
    drop.flop("u_biu.n_reg[0]", "bus", 30.0, (y0 + y1) / 2)
    drop.flop("u_biu.n_reg[1]", "bus", 40.0, (y0 + y1) / 2)
    result = Planned("new_order", drop)

    chains = {item["name"]: item["chain"] for item in result.restitch["new_flops"]}
    assert chains == {"u_biu.n_reg[0]": 0, "u_biu.n_reg[1]": 0, "u_core.n_reg[0]": 1, "u_core.n_reg[1]": 1}, \
        f"new flops on chains {chains}; the bus group is held by chain 0 alone, so its flops go first"
    bus, core = result.segments(0)
    assert sorted(bus) == sorted(flops("u_biu.b_reg", 3) + flops("u_biu.n_reg", 2))
    assert core == flops("u_core.c_reg", 3)
    assert [sorted(segment) for segment in result.segments(1)] == \
        [sorted(flops("u_core.d_reg", 6) + flops("u_core.n_reg", 2))]
    assert result.latches() == 1
    check_properties(result)


def test_whole_run_of_the_excess_moves_before_a_tail_is_cut():
    drop = Drop("whole_run", chains=2, seed=13)
    y0, y1 = drop.band(0), drop.band(1)
    drop.segment(0, "bus_fall", drop.row("u_biu.f_reg", "bus_fall", 2, 20.0, 10.0, y0))
    drop.segment(0, "core", drop.row("u_core.c_reg", "core", 10, 40.0, 10.0, y0))
    drop.segment(1, "bus_fall", drop.row("u_biu.g_reg", "bus_fall", 2, 20.0, 10.0, y1))
    drop.segment(1, "core", drop.row("u_core.d_reg", "core", 6, 40.0, 10.0, y1))
    result = Planned("whole_run", drop)

    section = result.restitch
    assert (section["runs_split"], section["runs_moved"], section["flops_moved"]) == (0, 1, 2), \
        f"runs split {section['runs_split']}, moved {section['runs_moved']}, flops moved {section['flops_moved']}"
    assert section["kept_in_order"] == 18
    moved = sorted((item["name"], item["group"], item["from_chain"], item["to_chain"])
                   for item in section["moved_flops"])
    assert moved == [("u_biu.f_reg[0]", BUS_FALL, 0, 1), ("u_biu.f_reg[1]", BUS_FALL, 0, 1)]
    assert result.segments(0) == [flops("u_core.c_reg", 10)]
    falling, rising = result.segments(1)
    assert sorted(falling) == sorted(flops("u_biu.f_reg", 2) + flops("u_biu.g_reg", 2))
    start = falling.index("u_biu.f_reg[0]")
    assert falling[start:start + 2] == flops("u_biu.f_reg", 2), "the run is not placed as one block"
    assert rising == flops("u_core.d_reg", 6)
    assert result.latches() == 1, "a tail cut would keep two latches, the whole run one"
    check_properties(result)


def test_tail_is_cut_where_no_whole_run_holds_the_excess():
    drop = Drop("no_whole_run", chains=2, seed=13)
    y0, y1 = drop.band(0), drop.band(1)
    drop.segment(0, "bus_fall", drop.row("u_biu.f_reg", "bus_fall", 3, 20.0, 10.0, y0))
    drop.segment(0, "core", drop.row("u_core.c_reg", "core", 9, 50.0, 10.0, y0))
    drop.segment(1, "bus_fall", drop.row("u_biu.g_reg", "bus_fall", 2, 20.0, 10.0, y1))
    drop.segment(1, "core", drop.row("u_core.d_reg", "core", 6, 40.0, 10.0, y1))
    result = Planned("no_whole_run", drop)

    section = result.restitch
    assert (section["runs_split"], section["runs_moved"], section["flops_moved"]) == (1, 0, 2)
    assert result.segments(0) == [flops("u_biu.f_reg", 3), flops("u_core.c_reg", 7)]
    falling, rising = result.segments(1)
    assert falling == flops("u_biu.g_reg", 2)
    assert sorted(rising) == sorted(flops("u_core.d_reg", 6) + flops("u_core.c_reg", 2, 7))
    start = rising.index("u_core.c_reg[7]")
    assert rising[start:start + 2] == flops("u_core.c_reg", 2, 7), "the tail is not placed as one block"
    assert result.latches() == 2
    check_properties(result)


def test_tail_is_cut_where_no_chain_below_quota_holds_the_run_group():
    drop = Drop("no_room_for_run", chains=3, seed=13)
    y0, y1, y2 = drop.band(0), drop.band(1), drop.band(2)
    drop.segment(0, "bus_fall", drop.row("u_biu.f_reg", "bus_fall", 2, 20.0, 10.0, y0))
    drop.segment(0, "core", drop.row("u_core.c_reg", "core", 10, 40.0, 10.0, y0))
    drop.segment(1, "bus_fall", drop.row("u_biu.g_reg", "bus_fall", 2, 20.0, 10.0, y1))
    drop.segment(1, "core", drop.row("u_core.d_reg", "core", 8, 40.0, 10.0, y1))
    drop.segment(2, "core", drop.row("u_core.e_reg", "core", 8, 20.0, 10.0, y2))
    result = Planned("no_room_for_run", drop)

    section = result.restitch
    assert (section["runs_split"], section["runs_moved"], section["flops_moved"]) == (1, 0, 2)
    moved = sorted((item["name"], item["to_chain"]) for item in section["moved_flops"])
    assert moved == [("u_core.c_reg[8]", 2), ("u_core.c_reg[9]", 2)]
    assert result.segments(0) == [flops("u_biu.f_reg", 2), flops("u_core.c_reg", 8)]
    assert result.segments(1) == [flops("u_biu.g_reg", 2), flops("u_core.d_reg", 8)]
    assert sorted(result.flops(2)) == sorted(flops("u_core.e_reg", 8) + flops("u_core.c_reg", 2, 8))
    assert result.latches() == 2
    check_properties(result)


def tie_drop(name, partition):
    """One chain whose first segment holds t_reg[0], now a bus flop, and t_reg[1], still a core flop."""
    drop = Drop(name, chains=1, seed=17)
    y = drop.band(0)
    drop.flop("u_core.t_reg[0]", "bus", 20.0, y)
    drop.flop("u_core.t_reg[1]", "core", 30.0, y)
    drop.segment(0, partition, flops("u_core.t_reg", 2))
    drop.segment(0, "bus", drop.row("u_biu.b_reg", "bus", 2, 40.0, 10.0, y))
    return drop


def test_tie_of_groups_goes_to_the_partition_group():
    result = Planned("tie_partition", tie_drop("tie_partition", "core"))

    section = result.restitch
    assert section["regrouped_flops"] == [{"name": "u_core.t_reg[0]", "previous_group": CORE, "group": BUS,
                                           "from_chain": 0, "to_chain": 0}], section["regrouped_flops"]
    assert (section["kept"], section["regrouped"], section["new"], section["flops_moved"]) == (3, 1, 0, 0)
    kept, bus = result.segments(0)
    assert kept == ["u_core.t_reg[1]"], "t_reg[1] keeps its group and its place"
    assert sorted(bus) == sorted(flops("u_biu.b_reg", 2) + ["u_core.t_reg[0]"])
    assert bus.index("u_biu.b_reg[0]") < bus.index("u_biu.b_reg[1]")
    check_properties(result)


def test_tie_of_groups_that_the_partition_does_not_name_goes_to_the_first_flop():
    drop = tie_drop("tie_first", "test_clk_u_core_clk_mux_R")
    result = Planned("tie_first", drop)

    section = result.restitch
    regrouped = [(item["name"], item["group"]) for item in section["regrouped_flops"]]
    assert regrouped == [("u_core.t_reg[1]", CORE)], regrouped
    assert (section["kept"], section["regrouped"], section["flops_moved"]) == (3, 1, 0)
    segments = result.segments(0)
    bus = ["u_core.t_reg[0]"] + flops("u_biu.b_reg", 2)
    assert segments in ([bus, ["u_core.t_reg[1]"]], [["u_core.t_reg[1]"], bus]), segments
    check_properties(result)
