import pytest

import scanview

ALL_CASES = list(scanview.GOOD_CASES)

REASONS = ["no_scan_equivalent", "not_test_clocked", "synchronizer", "dont_touch", "excluded", "latch",
           "clock_gate"]


def exclusions(result):
    found = {}
    for entry in result.report["exclusions"]:
        assert entry["name"] not in found, f"{entry['name']} is listed twice"
        found[entry["name"]] = entry
    return found


def reason_matches(entry, want):
    if want["reason"] == "excluded":
        return entry["reason"].startswith("excluded")
    return entry["reason"] == want["reason"]


@pytest.mark.parametrize("reason", REASONS)
def test_each_class_is_left_off_with_its_reason(outcome, reason):
    result = outcome("mixed")
    wanted = {name: record for name, record in result.expected["exclusions"].items()
              if record["reason"] == reason}
    assert wanted, f"the mixed case has no {reason} instance"
    found = exclusions(result)
    for name, want in wanted.items():
        assert name in found, f"{name} ({reason}) is not in the report's exclusions"
        assert reason_matches(found[name], want), f"{name}: reason {found[name]['reason']!r}, want {reason}"
        assert found[name]["master"] == want["master"]


def test_excluded_reason_carries_the_constraint_text(outcome):
    result = outcome("mixed")
    found = exclusions(result)
    for name, want in result.expected["exclusions"].items():
        if want["reason"] == "excluded":
            entry = found[name]
            text = " ".join(str(value) for key, value in entry.items() if key != "name")
            assert want["text"] in text, f"{name}: {entry}"
            assert want["text"] in result.report_text


@pytest.mark.parametrize("case", ALL_CASES)
def test_every_sequential_not_chained_is_reported(outcome, case):
    result = outcome(case)
    chained = {flop for chain in result.chains for flop in chain["flops"]}
    found = exclusions(result)
    for record in result.view["sequentials"]:
        name = record["name"]
        assert (name in chained) != (name in found), \
            f"{name} is {'both chained and' if name in chained else 'neither chained nor'} reported"
    assert set(found) == set(result.expected["exclusions"])
    for name, want in result.expected["exclusions"].items():
        assert reason_matches(found[name], want), f"{name}: {found[name]['reason']!r}, want {want['reason']}"


@pytest.mark.parametrize("case", ["mixed", "gated", "big"])
def test_excluded_instances_are_not_edited(outcome, case):
    result = outcome(case)
    touched = {args[0] for name, args in result.changes.calls
               if name in ("connect", "disconnect", "swap_master", "remove_inst", "place", "set_status")}
    left_off = set(result.expected["exclusions"])
    assert not touched & left_off, f"edits touch left-off instances {sorted(touched & left_off)}"


def test_flops_behind_a_functional_clock_gate_are_not_test_clocked(outcome):
    result = outcome("gated")
    found = exclusions(result)
    for name in ("u_free.state_reg[0]", "u_free.state_reg[1]"):
        assert found[name]["reason"] == "not_test_clocked"
    assert found["u_free_icg"]["reason"] == "clock_gate"
    assert found["u_bank_icg"]["reason"] == "clock_gate"


@pytest.mark.parametrize("case", ["dont_touch_default", "dont_touch_exclude"])
def test_dont_touch_flop_is_left_off_under_exclude(outcome, case):
    result = outcome(case)
    found = exclusions(result)
    assert found["u_keep_reg"]["reason"] == "dont_touch"
    assert all("u_keep_reg" not in chain["flops"] for chain in result.chains)


def test_dont_touch_flop_is_chained_under_chain(outcome):
    result = outcome("dont_touch_chain")
    assert "u_keep_reg" not in exclusions(result)
    assert any("u_keep_reg" in chain["flops"] for chain in result.chains)


def test_synchronizer_stages_are_left_off(outcome):
    result = outcome("big")
    found = exclusions(result)
    for index in range(4):
        assert found[f"u_bus_sync{index}.meta_reg"]["reason"] == "synchronizer"


def test_report_text_lists_every_exclusion(outcome):
    result = outcome("mixed")
    text = result.report_text
    for name, want in result.expected["exclusions"].items():
        line = [row for row in text.splitlines() if name in row]
        assert line, f"{name} is missing from report.txt"
        assert any(want["reason"] in row for row in line), f"{name} has no reason {want['reason']} in report.txt"
