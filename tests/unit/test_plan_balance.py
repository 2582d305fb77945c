import math

import pytest

import scanview

ALL_CASES = list(scanview.GOOD_CASES)

# case: (N, C)
COUNTS = {
    "big": (4483, 16),
    "exact": (64, 16),
    "n_equals_c": (16, 16),
    "n_above_c": (17, 16),
    "uneven": (103, 16),
    "tiny_groups": (25, 4),
    "mixed": (68, 4),
}


def lengths(outcome):
    return [len(chain["flops"]) for chain in outcome.chains]


@pytest.mark.parametrize("case", ALL_CASES)
def test_every_chain_has_l_or_l_minus_one_flops(outcome, case):
    result = outcome(case)
    count = len(result.expected["flops"])
    chains = result.expected["chains"]
    balanced = math.ceil(count / chains)
    found = lengths(result)
    assert len(found) == chains
    assert set(found) <= {balanced, balanced - 1}, f"lengths {found} with L = {balanced}"
    assert found.count(balanced) == count - chains * (balanced - 1), f"lengths {found} with L = {balanced}"
    assert sum(found) == count


@pytest.mark.parametrize("case", ALL_CASES)
def test_every_flop_to_chain_is_on_exactly_one_chain(outcome, case):
    result = outcome(case)
    chained = [flop for chain in result.chains for flop in chain["flops"]]
    assert len(chained) == len(set(chained)), "a flop is on two chains"
    assert set(chained) == set(result.expected["flops"])


@pytest.mark.parametrize("case", ["big", "exact", "n_equals_c", "n_above_c", "uneven"])
def test_stil_lengths_follow_the_balance_rule(outcome, case):
    result = outcome(case)
    count, chains = COUNTS[case]
    balanced = math.ceil(count / chains)
    found = [int(result.stil.chains[f"chain{index}"]["ScanLength"][0]) for index in range(chains)]
    assert sorted(found, reverse=True) == [balanced] * (count - chains * (balanced - 1)) + \
        [balanced - 1] * (chains * balanced - count)


def test_4483_flops_on_16_chains(outcome):
    found = sorted(lengths(outcome("big")), reverse=True)
    assert found == [281] * 3 + [280] * 13


def test_n_equal_to_c_gives_one_flop_each(outcome):
    assert lengths(outcome("n_equals_c")) == [1] * 16


def test_n_one_above_c_gives_one_chain_of_two(outcome):
    assert sorted(lengths(outcome("n_above_c")), reverse=True) == [2] + [1] * 15


def test_exact_division_gives_equal_chains(outcome):
    assert lengths(outcome("exact")) == [4] * 16


@pytest.mark.parametrize("case", list(COUNTS))
def test_report_summary_gives_n_c_l(outcome, case):
    result = outcome(case)
    count, chains = COUNTS[case]
    summary = result.report["summary"]
    assert summary["N"] == count
    assert summary["C"] == chains
    assert summary["L"] == math.ceil(count / chains)
    assert summary["flops_chained"] == count


@pytest.mark.parametrize("case", ALL_CASES)
def test_report_chain_lengths_match_the_netlist(outcome, case):
    result = outcome(case)
    by_port = {chain["scan_in"]: chain for chain in result.chains}
    reported = result.report["chains"]
    assert len(reported) == len(result.chains)
    for entry in reported:
        traced = by_port[entry["scan_in"]]
        assert entry["scan_out"] == traced["scan_out"]
        assert entry["length"] == len(traced["flops"])
        assert entry["inversion"] == traced["inversion"]
        segments = result.segments(traced)
        assert [segment["length"] for segment in entry["segments"]] == [len(segment) for segment in segments]
        index = result.chains.index(traced)
        for number, segment in enumerate(entry["segments"]):
            assert segment["group"] == result.scandef.chains[f"chain{index}_seg{number}"]["partition"]
