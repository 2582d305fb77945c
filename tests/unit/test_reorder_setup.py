import itertools
import json
import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "cases" / "clocktree"))

import reordercase  # noqa: E402
import setupcase  # noqa: E402
from conftest import ChangeList, Netlist  # noqa: E402
from test_reorder_engine import OUTPUTS, segments, structure_kept, trace  # noqa: E402

RUNS = reordercase.runs_folder("setup")
CASES = {
    "critical": lambda: setupcase.case_detour("critical", 0.030),
    "critical_buffered": lambda: setupcase.case_detour("critical_buffered", 0.030, rise_um=18.0, reach_um=15.0,
                                                       buffered=True),
    "absent": lambda: setupcase.case_detour("absent", setupcase.ABSENT),
    "null": lambda: setupcase.case_detour("null", None),
    "unguarded": lambda: setupcase.case_detour("unguarded", setupcase.ABSENT, others=setupcase.ABSENT),
    "within": lambda: setupcase.case_detour("within", 0.080, reach_um=33.0),
    "beyond": lambda: setupcase.case_detour("beyond", 0.080, reach_um=40.0),
    "buffered": lambda: setupcase.case_detour("buffered", 0.080, rise_um=18.0, reach_um=40.0, buffered=True),
    "negative": lambda: setupcase.case_detour("negative", -0.020, others=-0.020),
    "segments": lambda: setupcase.case_segments(0.030),
}
DETOURS = [name for name in CASES if name != "segments"]
GUARDED = "c_reg"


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
    def after(self):
        if self._after is None:
            self.succeeded()
            netlist = Netlist(self.case.view)
            netlist.apply(ChangeList(self.out_dir / "edits.tcl").calls)
            netlist.check_drivers()
            self._after = trace(self.case, netlist)
        return self._after

    @property
    def order(self):
        """The new order of the single segment of a detour case."""
        return segments(self.case, self.after[0])[0]

    @property
    def old(self):
        return self.case.chains[0]["segments"][0]["flops"]

    def hop(self, order, element=GUARDED):
        return setupcase.hop_out_of(self.case, 0, 0, order, element)

    def section(self):
        self.succeeded()
        return json.loads((self.out_dir / "report.json").read_text())["reorder"]


_OUTCOMES = {}


@pytest.fixture(scope="module")
def outcome():
    def get(name):
        if name not in _OUTCOMES:
            _OUTCOMES[name] = Outcome(name)
        return _OUTCOMES[name]
    return get


def best(case, guard):
    """The one best order of a detour case by the rule's cost; a tie would make the case ambiguous."""
    _cost, orders = setupcase.best_orders(case, 0, 0, guard)
    assert len(orders) == 1, f"{len(orders)} orders tie: {orders}"
    return orders[0]


def expected_held(case):
    return len(setupcase.overlong(case, 0, 0, best(case, False)) - setupcase.overlong(case, 0, 0, best(case, True)))


# critical element

@pytest.mark.parametrize("name", ["critical", "negative"])
def test_critical_hop_kept_no_longer_than_before(outcome, name):
    result = outcome(name)
    old_hop = result.hop(result.old)
    assert result.hop(best(result.case, False)) > old_hop + 10.0, \
        "a reorder without the rule must lengthen c_reg's hop, or the case shows nothing"

    new_hop = result.hop(result.order)
    assert new_hop <= old_hop + 1e-6, \
        f"c_reg has {result.case.setup[GUARDED] * 1000:.0f} ps of setup slack and its hop grew " \
        f"from {old_hop:.2f} to {new_hop:.2f} um: {result.order}"
    assert result.section()["setup_held"] == 1, f"held back: {result.section()['setup_held']}, want 1"


def test_hops_of_shrinking_critical_elements_not_charged(outcome):
    result = outcome("negative")
    shorter = [element for element in result.old if element != GUARDED
               and result.hop(best(result.case, False), element) < result.hop(result.old, element) - 1.0]
    assert shorter, "no critical element gets a shorter hop in the free order, so the case shows nothing"
    assert result.order == best(result.case, True), \
        f"every flop is at -20 ps, so a hop may shrink and none may grow: got {result.order}"


# figure absent or null

@pytest.mark.parametrize("name", ["absent", "null"])
def test_element_without_the_figure_is_not_guarded(outcome, name):
    result = outcome(name)
    free = outcome("unguarded")
    assert free.order == best(free.case, False), f"the reorder with no figures gave {free.order}"
    assert result.hop(free.order) > result.hop(result.old) + 10.0, "the free order must lengthen c_reg's hop"

    assert result.order == free.order, \
        f"c_reg has no figure, so the order should be the free one {free.order}, got {result.order}"
    assert result.section()["setup_held"] == 0, f"held back: {result.section()['setup_held']}"
    assert free.section()["setup_held"] == 0, f"held back with no figures: {free.section()['setup_held']}"


# allowance above 50 ps

def test_hop_may_use_the_allowance(outcome):
    result = outcome("within")
    growth = result.hop(best(result.case, False)) - result.hop(result.old)
    assert 25.0 < growth <= 30.0, f"the free order grows c_reg's hop by {growth:.2f} um, the case needs 25 to 30"

    new_growth = result.hop(result.order) - result.hop(result.old)
    assert new_growth > 25.0, \
        f"80 ps of slack allows 30 um of growth, but c_reg's hop grew by {new_growth:.2f} um only: {result.order}"
    assert result.section()["setup_held"] == 0, f"held back: {result.section()['setup_held']}"


def test_hop_not_grown_much_beyond_the_allowance(outcome):
    result = outcome("beyond")
    growth = result.hop(best(result.case, False)) - result.hop(result.old)
    assert 30.0 < growth <= 40.0, f"the free order grows c_reg's hop by {growth:.2f} um, the case needs 30 to 40"

    new_growth = result.hop(result.order) - result.hop(result.old)
    assert new_growth <= 30.0 + 1e-6, \
        f"80 ps of slack allows 30 um of growth, and c_reg's hop grew by {new_growth:.2f} um: {result.order}"
    assert result.section()["setup_held"] == 1, f"held back: {result.section()['setup_held']}, want 1"


# old hop through a buffer

@pytest.mark.parametrize("name", ["buffered", "critical_buffered"])
def test_old_hop_through_a_buffer_counts_as_zero(outcome, name):
    result = outcome(name)
    old_hop = result.hop(result.old)
    allowance = setupcase.allowance(result.case, GUARDED)
    free_hop = result.hop(best(result.case, False))
    assert allowance < free_hop <= old_hop + allowance, \
        f"the free hop of {free_hop:.2f} um must pass only when the {old_hop:.2f} um behind hold_buf_0 is counted"

    changed = result.order[result.order.index(GUARDED) + 1:][:1] != ["x_reg"]
    new_hop = result.hop(result.order)
    assert not changed or new_hop <= allowance + 1e-6, \
        f"c_reg's old hop ran through hold_buf_0, so a new hop may be {allowance:.0f} um long, " \
        f"and it is {new_hop:.2f} um: {result.order}"
    assert result.section()["setup_held"] == 1, f"held back: {result.section()['setup_held']}, want 1"


# the chosen order

@pytest.mark.parametrize("name", DETOURS)
def test_order_is_the_best_by_the_rule(outcome, name):
    result = outcome(name)
    for order in itertools.permutations(result.old):
        assert not reordercase.short_hops(result.case, list(order)), \
            f"{list(order)} has a hop short of the hold margin, so the hold penalty would blur the rule"
    want = best(result.case, True)
    assert result.order == want, \
        f"{result.order} costs {setupcase.cost(result.case, 0, 0, result.order):.2f} um by the rule, " \
        f"{want} costs {setupcase.cost(result.case, 0, 0, want):.2f} um"


# report

@pytest.mark.parametrize("name", DETOURS)
def test_report_counts_the_hops_held_back(outcome, name):
    result = outcome(name)
    section = result.section()
    assert "setup_held" in section, f"the reorder section has no held-back count: {sorted(section)}"
    assert section["setup_held"] == expected_held(result.case), \
        f"held back: {section['setup_held']}, the rule gives {expected_held(result.case)}"

    text = (result.out_dir / "report.txt").read_text()
    lines = [line for line in text.splitlines() if "held back" in line]
    assert len(lines) == 1, f"report.txt has {len(lines)} lines on hops held back"
    numbers = re.findall(r"\b(\d+) hops? held back", lines[0])
    assert numbers == [str(section["setup_held"])], f"report.txt says {lines[0].strip()!r}"


# what the guard must not change

@pytest.mark.parametrize("name", ["segments", "critical", "buffered"])
def test_membership_lengths_latches_and_segments_kept(outcome, name):
    result = outcome(name)
    structure_kept(result)
    assert result.after != result.before, "no segment was reordered, so the checks above show nothing"


def test_guard_keeps_latch_launch_and_ordered_segment(outcome):
    result = outcome("segments")
    chains = result.case.chains
    bus = chains[0]["segments"][0]["flops"]
    new_bus = segments(result.case, result.after[0])[0]
    assert new_bus[-1] == bus[-1], f"{bus[-1]} launches into ndft_lockup_0_0 and moved: {new_bus}"

    kept = chains[1]["segments"][0]["flops"]
    assert segments(result.case, result.after[1])[0] == kept, "chain1_seg0 holds an ORDERED run and was reordered"


# bad figure

def test_figure_that_is_not_a_number_is_an_error():
    case = setupcase.case_detour("badfigure", "n/a")
    step, _paths = reordercase.run_reorder(case, RUNS / "badfigure")
    out_dir = RUNS / "badfigure" / "out"
    assert step.returncode == 2, step.describe()
    lines = step.stderr.strip().splitlines()
    assert len(lines) == 1 and re.match(r"ndft: error NDFT-\d{3}: ", lines[0]), f"stderr {step.stderr[-2000:]}"
    assert "c_reg" in lines[0] or "functional_setup_slack" in lines[0], f"the error names neither: {lines[0]}"
    assert not (out_dir / "edits.tcl").exists(), "a change list was written"
