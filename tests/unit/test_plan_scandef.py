import re

import pytest

import scanview

ALL_CASES = list(scanview.GOOD_CASES)


@pytest.mark.parametrize("case", ["mixed", "one_group"])
def test_scandef_header(outcome, case):
    result = outcome(case)
    header = result.scandef.header
    assert header.get("VERSION") == "5.8"
    assert header.get("DIVIDERCHAR") == '"/"'
    assert header.get("BUSBITCHARS") == '"[]"'
    assert header.get("DESIGN") == result.view["design"]


@pytest.mark.parametrize("case", ALL_CASES)
def test_one_scandef_chain_per_segment(outcome, case):
    result = outcome(case)
    scandef = result.scandef
    names = []
    for index, chain in enumerate(result.chains):
        names += [f"chain{index}_seg{segment}" for segment in range(len(result.segments(chain)))]
    assert sorted(scandef.chain_order) == sorted(names)
    assert scandef.declared == len(names)


@pytest.mark.parametrize("case", ALL_CASES)
def test_segments_start_stop_and_members(outcome, case):
    result = outcome(case)
    scandef = result.scandef
    for index, chain in enumerate(result.chains):
        segments = result.segments(chain)
        latches = [element["name"] for element in chain["elements"] if element["kind"] == "latch"]
        for number, flops in enumerate(segments):
            entry = scandef.chains[f"chain{index}_seg{number}"]
            start = ("PIN", chain["scan_in"]) if number == 0 else (latches[number - 1], "Q")
            stop = ("PIN", chain["scan_out"]) if number == len(segments) - 1 else (latches[number], "D")
            assert entry["start"] == start, f"chain{index}_seg{number}"
            assert entry["stop"] == stop, f"chain{index}_seg{number}"
            members = entry["floating"] + entry["ordered"]
            assert sorted(member["name"] for member in members) == sorted(flops), f"chain{index}_seg{number}"
            for member in entry["floating"]:
                assert member["pins"] == {"IN": "SI", "OUT": "QN"}, f"{member['name']}: {member['pins']}"


@pytest.mark.parametrize("case", ALL_CASES)
def test_fresh_stitch_has_no_ordered_runs(outcome, case):
    result = outcome(case)
    assert all(not chain["ordered"] for chain in result.scandef.chains.values())


@pytest.mark.parametrize("case", ALL_CASES)
def test_partition_per_group_with_maxbits(outcome, case):
    result = outcome(case)
    by_group = {}
    by_partition = {}
    for index, chain in enumerate(result.chains):
        for number, flops in enumerate(result.segments(chain)):
            entry = result.scandef.chains[f"chain{index}_seg{number}"]
            assert entry["partition"], f"chain{index}_seg{number} has no PARTITION"
            assert entry["maxbits"] == len(flops), f"chain{index}_seg{number} MAXBITS {entry['maxbits']}"
            group = result.group(flops[0])
            by_group.setdefault(group, set()).add(entry["partition"])
            by_partition.setdefault(entry["partition"], set()).add(group)
    for group, partitions in by_group.items():
        assert len(partitions) == 1, f"group {group} has partitions {partitions}"
    for partition, groups in by_partition.items():
        assert len(groups) == 1, f"partition {partition} holds groups {groups}"


@pytest.mark.parametrize("case", ["mixed", "inverting_mux", "big"])
def test_partition_names_follow_the_clock_group(outcome, case):
    """Named like test_clk_core_mux_R: test clock port, branch point (mux instance) when not the port, edge."""
    result = outcome(case)
    clock = result.expected["test_clock"]
    for chain in result.scandef.chains.values():
        flop = (chain["floating"] + chain["ordered"])[0]["name"]
        record = result.expected["flops"][flop]
        if record["root"] == clock:
            want = f"{clock}_{record['edge']}"
        else:
            want = f"{clock}_{record['root']}_{record['edge']}"
        assert chain["partition"] == want, f"{chain['name']} partition {chain['partition']}, want {want}"


@pytest.mark.parametrize("case", ALL_CASES)
def test_partition_names_end_with_the_edge(outcome, case):
    result = outcome(case)
    for chain in result.scandef.chains.values():
        flop = (chain["floating"] + chain["ordered"])[0]["name"]
        edge = result.expected["flops"][flop]["edge"]
        assert re.search(rf"_{edge}$", chain["partition"]), f"{chain['name']}: {chain['partition']} ({edge})"


def test_bracketed_names_are_written_as_database_names(outcome):
    result = outcome("mixed")
    text = result.run.path("scan.def").read_text()
    for name in ("core_pipe_reg[0]", "scan_in[1]", "scan_out[0]"):
        assert name in text or name.replace("[", "\\[").replace("]", "\\]") in text
