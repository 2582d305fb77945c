import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "cases" / "clocktree"))

import reordercase  # noqa: E402
import scanview  # noqa: E402
from conftest import ChangeList, Netlist, ScanDef, Stil  # noqa: E402

RUNS = reordercase.runs_folder("runs")
CASES = {"hops": reordercase.case_hops, "segments": reordercase.case_segments}
OUTPUTS = ("edits.tcl", "scan.def", "scan.stil", "report.json", "report.txt")


def trace(case, netlist):
    """Each chain's elements from its scan-in port to the buffer on its scan-out port, through any hold
    buffer on a hop."""
    chains = []
    for chain in case.chains:
        net = netlist.ports[chain["scan_in"]]["net"]
        elements = []
        steps = 0
        while True:
            steps += 1
            assert steps <= len(case.masters) + len(case.buffers) + 1, f"the chain from {chain['scan_in']} loops"
            loads = [(inst, pin) for inst, pin in sorted(netlist.nets.get(net, ()))
                     if (case.kinds.get(inst) == "flop" and pin == "SI")
                     or (case.kinds.get(inst) == "latch" and pin == "D")
                     or (inst in case.buffers and pin == "A")
                     or (inst == chain["buffer"] and pin == "A")]
            assert len(loads) == 1, f"net {net} on the chain from {chain['scan_in']} has scan loads {loads}"
            inst, _pin = loads[0]
            if inst in case.buffers:
                net = netlist.instances[inst]["pins"]["Y"]
                continue
            if inst == chain["buffer"]:
                output = netlist.instances[inst]["pins"]["Y"]
                assert output == netlist.ports[chain["scan_out"]]["net"], \
                    f"{inst} no longer drives {chain['scan_out']}"
                break
            elements.append(inst)
            net = netlist.instances[inst]["pins"]["QN" if case.kinds[inst] == "flop" else "Q"]
        chains.append(elements)
    return chains


def segments(case, elements):
    runs = [[]]
    for name in elements:
        if case.kinds[name] == "latch":
            runs.append([])
        else:
            runs[-1].append(name)
    return runs


class Outcome:
    def __init__(self, name):
        self.case = CASES[name]()
        self.step, self.paths = reordercase.run_reorder(self.case, RUNS / name)
        self.out_dir = RUNS / name / "out"
        self.before = trace(self.case, Netlist(self.case.view))
        self._after = None

    def succeeded(self):
        assert self.step.returncode == 0, self.step.describe()
        for name in OUTPUTS:
            assert (self.out_dir / name).is_file(), f"{name} was not written"

    @property
    def changes(self):
        self.succeeded()
        return ChangeList(self.out_dir / "edits.tcl")

    @property
    def after(self):
        if self._after is None:
            netlist = Netlist(self.case.view)
            netlist.apply(self.changes.calls)
            netlist.check_drivers()
            self._after = trace(self.case, netlist)
        return self._after

    def segment_after(self, chain, segment):
        return segments(self.case, self.after[chain])[segment]


_OUTCOMES = {}


@pytest.fixture(scope="module")
def outcome():
    def get(name):
        if name not in _OUTCOMES:
            _OUTCOMES[name] = Outcome(name)
        return _OUTCOMES[name]
    return get


@pytest.mark.parametrize("name", list(CASES))
def test_membership_lengths_latches_and_segments_kept(outcome, name):
    structure_kept(outcome(name))


def structure_kept(result):
    before, after = result.before, result.after
    assert len(after) == len(before), f"{len(before)} chains became {len(after)}"
    for index, (old, new) in enumerate(zip(before, after)):
        old_latches = [item for item in old if result.case.kinds[item] == "latch"]
        new_latches = [item for item in new if result.case.kinds[item] == "latch"]
        assert new_latches == old_latches, f"chain {index}: latches {old_latches} became {new_latches}"
        old_segments = segments(result.case, old)
        new_segments = segments(result.case, new)
        old_lengths = [len(run) for run in old_segments]
        new_lengths = [len(run) for run in new_segments]
        assert new_lengths == old_lengths, f"chain {index}: segment lengths {old_lengths} became {new_lengths}"
        for position, (old_run, new_run) in enumerate(zip(old_segments, new_segments)):
            assert sorted(new_run) == sorted(old_run), \
                f"chain {index} segment {position}: {sorted(set(old_run) ^ set(new_run))} moved in or out"


def test_reorder_changes_some_order(outcome):
    result = outcome("segments")
    changed = [index for index, (old, new) in enumerate(zip(result.before, result.after)) if old != new]
    assert changed, "no segment was reordered, so the other checks of this case show nothing"


def test_last_flop_before_a_lockup_latch_keeps_its_place(outcome):
    result = outcome("segments")
    case = result.case
    flops = case.chains[0]["segments"][0]["flops"]
    _length, free_orders = reordercase.shortest_orders(case, 0, 0)
    assert all(order[-1] != flops[-1] for order in free_orders), \
        "a free tour would keep the last flop in place anyway, so the case shows nothing"
    new = result.segment_after(0, 0)
    assert new[-1] == flops[-1], f"{flops[-1]} launches into ndft_lockup_0_0 and moved: {new}"
    assert new != flops, f"the segment before the latch was not reordered: {new}"


def test_segment_with_an_ordered_run_is_left_whole(outcome):
    result = outcome("segments")
    old = result.case.chains[1]["segments"][0]["flops"]
    new = result.segment_after(1, 0)
    length, _orders = reordercase.shortest_orders(result.case, 1, 0)
    current = reordercase.path_length(reordercase.segment_points(result.case, 1, 0, old))
    assert current > length + 1.0, "the kept segment is already short, so the case shows nothing"
    assert new == old, f"chain1_seg0 holds an ORDERED run and was reordered: {old} -> {new}"


def test_short_hop_avoided_for_an_equal_length_order(outcome):
    result = outcome("hops")
    case = result.case
    old = case.chains[0]["segments"][0]["flops"]
    shortest, orders = reordercase.shortest_orders(case, 0, 0)
    old_length = reordercase.path_length(reordercase.segment_points(case, 0, 0, old))
    assert abs(old_length - shortest) < 1e-6 and reordercase.short_hops(case, old), \
        "the stitched order must be one of the shortest and hold a short hop"
    assert any(not reordercase.short_hops(case, order) for order in orders), "no equal-length order is clear"

    new = result.segment_after(0, 0)
    new_length = reordercase.path_length(reordercase.segment_points(case, 0, 0, new))
    assert reordercase.short_hops(case, new) == [], \
        f"{new} keeps hops short of the {reordercase.MARGIN * 1000:.0f} ps margin: {reordercase.short_hops(case, new)}"
    assert new_length <= shortest + 1e-6, f"{new} is {new_length:.2f} um long, {shortest:.2f} um would do"


@pytest.mark.parametrize("name", list(CASES))
def test_scandef_describes_the_same_segments_in_the_new_order(outcome, name):
    result = outcome(name)
    result.succeeded()
    given = ScanDef(result.paths["scandef"].read_text())
    written = ScanDef((result.out_dir / "scan.def").read_text())
    assert written.chain_order == given.chain_order, f"segments {given.chain_order} became {written.chain_order}"
    for chain_index, chain in enumerate(result.case.chains):
        for segment_index, segment in enumerate(chain["segments"]):
            name = f"chain{chain_index}_seg{segment_index}"
            old, new = given.chains[name], written.chains[name]
            for key in ("start", "stop", "partition", "maxbits"):
                assert new[key] == old[key], f"{name}: {key} {old[key]} became {new[key]}"
            members = [member["name"] for member in new["floating"] + new["ordered"]]
            assert sorted(members) == sorted(segment["flops"]), f"{name} lists {members}"
            assert [member["name"] for member in new["ordered"]] == segment["ordered"], \
                f"{name}: ORDERED run {segment['ordered']} became {[member['name'] for member in new['ordered']]}"
            order = result.segment_after(chain_index, segment_index)
            if not segment["ordered"]:
                assert [member["name"] for member in new["floating"]] == order, \
                    f"{name} lists {[member['name'] for member in new['floating']]}, connected as {order}"
            for member in new["floating"] + new["ordered"]:
                assert member["pins"] == {"IN": "SI", "OUT": "QN"}, f"{name}: {member}"


@pytest.mark.parametrize("name", list(CASES))
def test_stil_describes_the_chains_in_the_new_order(outcome, name):
    result = outcome(name)
    result.succeeded()
    stil = Stil((result.out_dir / "scan.stil").read_text())
    assert sorted(stil.chains) == [f"chain{index}" for index in range(len(result.case.chains))], \
        f"ScanChains {sorted(stil.chains)}"
    for index, chain in enumerate(result.case.chains):
        written = stil.chains[f"chain{index}"]
        flops = [item for item in result.after[index] if result.case.kinds[item] == "flop"]
        assert written["cells"] == flops, f"chain{index} ScanCells {written['cells']}, connected as {flops}"
        assert written["ScanLength"] == [str(len(flops))], f"chain{index} ScanLength {written['ScanLength']}"
        assert written["ScanIn"] == [chain["scan_in"]] and written["ScanOut"] == [chain["scan_out"]], \
            f"chain{index} runs {written['ScanIn']} -> {written['ScanOut']}"
        marks = [scanview.scan_cell_inverts(result.case.masters[flop]) for flop in flops]
        assert written["marks"] == marks, f"chain{index} inversion marks {written['marks']}, want {marks}"
        assert written["ScanInversion"] == [str(sum(marks) % 2)], f"chain{index} {written['ScanInversion']}"


@pytest.mark.parametrize("name", list(CASES))
def test_edits_reconnect_only_scan_inputs(outcome, name):
    result = outcome(name)
    changes = result.changes
    ends = {chain["buffer"] for chain in result.case.chains}
    hold_buffers = result.case.buffers
    hold_nets = {nets["output_net"] for nets in hold_buffers.values()}
    for primitive, args in changes.calls:
        if primitive == "remove_inst":
            assert args[0] in hold_buffers, f"reorder removed {args[0]}"
        elif primitive == "remove_net":
            assert args[0] in hold_nets, f"reorder removed net {args[0]}"
        else:
            assert primitive in ("disconnect", "connect"), f"reorder wrote {primitive} {' '.join(args)}"
            inst, pin = args[0], args[1]
            scan_input = result.case.kinds.get(inst) == "flop" and pin == "SI"
            scan_out_end = inst in ends and pin == "A"
            dropped_buffer = inst in hold_buffers and primitive == "disconnect"
            assert scan_input or scan_out_end or dropped_buffer, f"reorder touched {inst}/{pin}"
    assert changes.calls, "nothing was reconnected"


def test_hold_buffer_goes_with_its_hop(outcome):
    result = outcome("segments")
    case = result.case
    old = case.chains[0]["segments"][1]["flops"]
    new = result.segment_after(0, 1)
    hop = ("core_reg[0]", "core_reg[4]")
    assert hop in list(zip(old, old[1:])), f"hold_buf_0 does not sit on the hop {hop}"
    kept = hop in list(zip(new, new[1:]))
    assert not kept, f"the reorder kept the hop {hop}, so the case shows nothing: {new}"
    changes = result.changes
    removed = [args[0] for args in changes.of("remove_inst")]
    assert removed == ["hold_buf_0"], f"the hop {hop} is gone, and reorder removed {removed}"
    assert [args[0] for args in changes.of("remove_net")] == ["hold_buf_0_out"], \
        f"nets removed: {changes.of('remove_net')}"


@pytest.mark.parametrize("name", list(CASES))
def test_edits_header_gives_version_command_and_input(outcome, name):
    result = outcome(name)
    header = [line.rstrip() for line in result.changes.header]
    assert any(re.search(r"\bndft\b.*\d+\.\d+", line) for line in header), f"header {header}"
    assert any(re.search(r"\breorder\b", line) for line in header), f"header {header}"
    assert f"# input sha256:{result.case.view['input']}" in header, f"header {header}"
