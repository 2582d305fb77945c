import pytest

import scanview

ALL_CASES = list(scanview.GOOD_CASES)

# case: expected (hop, master) of its one crossing, or None for no crossing
SINGLE_CROSSING = {
    "fr_same_branch_plain": ("FR", scanview.LOW_LATCH),
    "fr_same_branch_inverted": ("FR", scanview.HIGH_LATCH),
    "fr_across_plain": ("FR", scanview.LOW_LATCH),
    "fr_across_inverted": ("FR", scanview.HIGH_LATCH),
    "rr_two_plain": ("RR", scanview.LOW_LATCH),
    "one_group": None,
    "gated": None,
}

# pairs built with the two groups swapped on the die, so that each group launches once
SWAPPED_PAIRS = {
    "RR": ("rr_plain_first", "rr_plain_second"),
    "FF": ("ff_plain_first", "ff_plain_second"),
}


def crossings(result):
    """(chain index, launch flop, latch, capture flop) for each latch on the traced chains."""
    found = []
    for index, chain in enumerate(result.chains):
        elements = chain["elements"]
        for position, element in enumerate(elements):
            if element["kind"] != "latch":
                continue
            assert 0 < position < len(elements) - 1, f"latch {element['name']} is not between two flops"
            launch, capture = elements[position - 1], elements[position + 1]
            assert launch["kind"] == "flop" and capture["kind"] == "flop", \
                f"latch {element['name']} is not between two flops"
            found.append((index, launch["name"], element["name"], capture["name"]))
    return found


def partition_of(result, flop):
    for chain in result.scandef.chains.values():
        if any(member["name"] == flop for member in chain["floating"] + chain["ordered"]):
            return chain["partition"]
    raise AssertionError(f"{flop} is in no SCANDEF segment")


def latch_master(result, latch):
    return result.netlist.instances[latch]["master"]


def required_phase(launch, capture):
    hop = launch["edge"] + capture["edge"]
    assert hop != "RF", "a rising-to-falling hop is formed"
    return "high" if hop == "FF" else "low"


@pytest.mark.parametrize("case", ALL_CASES)
def test_falling_segments_come_before_rising_ones(outcome, case):
    result = outcome(case)
    for chain in result.chains:
        edges = [result.expected["flops"][flop]["edge"] for flop in chain["flops"]]
        assert edges == sorted(edges, key=lambda edge: edge == "R"), f"{chain['scan_in']}: edges {edges}"


@pytest.mark.parametrize("case", ALL_CASES)
def test_no_rising_to_falling_hop(outcome, case):
    result = outcome(case)
    for chain in result.chains:
        flops = chain["flops"]
        for launch, capture in zip(flops, flops[1:]):
            hop = result.expected["flops"][launch]["edge"] + result.expected["flops"][capture]["edge"]
            assert hop != "RF", f"{launch} (R) launches into {capture} (F)"


@pytest.mark.parametrize("case", ALL_CASES)
def test_latch_at_every_group_change_and_nowhere_else(outcome, case):
    result = outcome(case)
    for chain in result.chains:
        previous = None
        for element in chain["elements"]:
            if element["kind"] == "latch":
                assert previous is not None, f"{chain['scan_in']}: latch before the first flop"
                previous = ("latch", previous[1])
                continue
            group = result.group(element["name"])
            if previous is not None:
                kind, earlier = previous
                if kind == "latch":
                    assert earlier != group, f"latch inside group {group} before {element['name']}"
                else:
                    assert earlier == group, \
                        f"{chain['scan_in']}: {earlier} to {group} at {element['name']} without a latch"
            previous = ("flop", group)
        assert chain["elements"][-1]["kind"] == "flop", f"{chain['scan_in']} ends in a latch"


@pytest.mark.parametrize("case", ALL_CASES)
def test_latch_master_follows_phase_and_net_polarity(outcome, case):
    result = outcome(case)
    flops = result.expected["flops"]
    for _chain, launch, latch, capture in crossings(result):
        phase = required_phase(flops[launch], flops[capture])
        master = latch_master(result, latch)
        assert master in (scanview.LOW_LATCH, scanview.HIGH_LATCH), f"{latch} is a {master}"
        # the latch is transparent while its own clock pin is high or low; an inverted net flips it
        open_on_high_test_clock = scanview.latch_transparent_high(master) ^ flops[launch]["inverted"]
        assert open_on_high_test_clock == (phase == "high"), \
            f"{latch} ({master}) after {launch} {flops[launch]} before {capture}"


@pytest.mark.parametrize("case", list(SINGLE_CROSSING))
def test_single_crossing_cases(outcome, case):
    result = outcome(case)
    found = crossings(result)
    want = SINGLE_CROSSING[case]
    if want is None:
        assert found == []
        return
    assert len(found) == 1, f"crossings {found}"
    _chain, launch, latch, capture = found[0]
    flops = result.expected["flops"]
    assert flops[launch]["edge"] + flops[capture]["edge"] == want[0]
    assert latch_master(result, latch) == want[1]


@pytest.mark.parametrize("hop", list(SWAPPED_PAIRS))
def test_same_edge_crossings_on_plain_and_inverted_nets(outcome, hop):
    seen = {}
    for case in SWAPPED_PAIRS[hop]:
        result = outcome(case)
        found = crossings(result)
        assert len(found) == 1, f"{case}: crossings {found}"
        _chain, launch, latch, capture = found[0]
        flops = result.expected["flops"]
        assert flops[launch]["edge"] + flops[capture]["edge"] == hop
        seen[flops[launch]["inverted"]] = latch_master(result, latch)
    plain, inverted = (scanview.LOW_LATCH, scanview.HIGH_LATCH) if hop == "RR" else \
        (scanview.HIGH_LATCH, scanview.LOW_LATCH)
    assert seen == {False: plain, True: inverted}


def test_sdfh_behind_a_clock_inverter_is_a_falling_element_with_a_high_latch(outcome):
    result = outcome("fr_same_branch_inverted")
    flops = result.expected["flops"]
    [(_chain, launch, latch, _capture)] = crossings(result)
    assert flops[launch]["master"].startswith("SDFH")
    assert flops[launch]["edge"] == "F" and flops[launch]["inverted"]
    assert latch_master(result, latch) == scanview.HIGH_LATCH


@pytest.mark.parametrize("case", ALL_CASES)
def test_latch_is_clocked_from_the_launch_net_and_placed_beside_it(outcome, case):
    result = outcome(case)
    netlist = result.netlist
    dbu = result.view["dbu_per_micron"]
    for _chain, launch, latch, _capture in crossings(result):
        launch_clock = result.expected["flops"][launch]["clock_net"]
        assert netlist.instances[latch]["pins"]["CLK"] == launch_clock
        x0, y0 = netlist.instances[launch]["location"]
        x1, y1 = netlist.instances[latch]["location"]
        distance = (abs(x1 - x0) + abs(y1 - y0)) / dbu
        assert distance <= 10.0, f"{latch} is {distance:.1f} um from its launch flop {launch}"
        core = result.view["core"]
        assert core[0] <= x1 <= core[2] and core[1] <= y1 <= core[3], f"{latch} is outside the core"


@pytest.mark.parametrize("case", ALL_CASES)
def test_few_group_boundaries_inside_chains(outcome, case):
    """Cutting one concatenation of groups gives at most G - 1 latches, each group in one run."""
    result = outcome(case)
    groups = {flop["group"] for flop in result.expected["flops"].values()}
    assert len(crossings(result)) <= len(groups) - 1
    first, last = {}, {}
    for chain in result.chains:
        sequence = [result.group(segment[0]) for segment in result.segments(chain)]
        assert len(sequence) == len(set(sequence)), f"{chain['scan_in']} visits a group twice: {sequence}"
        if len(sequence) > 1:
            for group in sequence[1:-1]:
                holders = [other for other in result.chains if any(
                    result.group(flop) == group for flop in other["flops"])]
                assert len(holders) == 1, f"group {group} is inside {chain['scan_in']} and on other chains"
            first.setdefault(sequence[0], []).append(chain["scan_in"])
            last.setdefault(sequence[-1], []).append(chain["scan_in"])
    for group, chains in list(first.items()) + list(last.items()):
        assert len(chains) <= 1, f"group {group} is split at more than one chain boundary: {chains}"


@pytest.mark.parametrize("case", ["gated", "mixed", "big"])
def test_gated_flops_share_the_partition_of_their_master_branch(outcome, case):
    result = outcome(case)
    flops = result.expected["flops"]
    partition = {}
    for chain in result.scandef.chains.values():
        for member in chain["floating"] + chain["ordered"]:
            partition[member["name"]] = chain["partition"]
    gated = [flop for flop, record in flops.items() if record["clock_net"].endswith("gclk")
             or "clkbuf" in record["clock_net"]]
    assert gated, "the case has no gated flops"
    for flop in gated:
        free = [other for other, record in flops.items()
                if record["group"] == flops[flop]["group"] and other not in gated]
        assert free, f"{flop} has no ungated peer"
        assert partition[flop] == partition[free[0]], f"{flop} and {free[0]} are in different partitions"


def test_gated_and_free_flops_form_one_segment(outcome):
    result = outcome("gated")
    assert len(result.chains) == 1
    assert [element["kind"] for element in result.chains[0]["elements"]] == ["flop"] * 10


@pytest.mark.parametrize("case", ALL_CASES)
def test_report_lists_each_crossing(outcome, case):
    result = outcome(case)
    found = crossings(result)
    reported = result.report["crossings"]
    assert len(reported) == len(found)
    by_latch = {}
    for entry in reported:
        by_latch[(entry["launch"], entry["capture"])] = entry
    for chain, launch, latch, capture in found:
        entry = by_latch.get((launch, capture))
        assert entry is not None, f"crossing {launch} -> {capture} is not reported"
        assert entry["master"] == latch_master(result, latch)
        assert entry["stages_added"] == 0
        assert entry["chain"] == chain
        assert entry["launch_group"] != entry["capture_group"]
        assert entry["launch_group"] == partition_of(result, launch)
        assert entry["capture_group"] == partition_of(result, capture)


@pytest.mark.parametrize("case", ALL_CASES)
def test_latches_add_no_shift_stage(outcome, case):
    result = outcome(case)
    for index, chain in enumerate(result.chains):
        stil = result.stil.chains[f"chain{index}"]
        assert int(stil["ScanLength"][0]) == len(chain["flops"])
        assert len(stil["cells"]) == len(chain["flops"])
