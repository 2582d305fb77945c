import itertools

import reordercase
from reordercase import Case, UM, MARGIN, manhattan, segment_points

CRITICAL_NS = 0.050
UM_PER_PS = 1.0
PENALTY_PER_UM = 20.0
AMPLE_NS = 0.500
ABSENT = object()


def case_detour(name, slack, others=AMPLE_NS, rise_um=3.0, reach_um=20.0, buffered=False):
    """One core segment on the line between the scan ports, stitched as a, c, x, b, d. The flop x sits
    beside c and a little towards b, so the shortest order a, b, x, c, d saves 4 um of wire by moving
    c's hop from x (rise_um + 2 um) to d (reach_um). c has the given slack and the others theirs;
    ABSENT leaves the key out."""
    width = 60.0 + reach_um + 40.0
    case = Case(name, chains=1, width_um=width, height_um=60.0)
    builder = case.builder
    middle = 60
    y = case.row_centre(middle)
    rows = int(round(rise_um * UM / builder.row_height))
    chain = case.start_chain("scan_in[0]", [builder.die[0], y], "scan_out[0]", [builder.die[2], y])
    core = case.branch("u_core_mux", "core_clk")
    case.leaf("clkbuf_core", core, 0.120)
    case.segment(chain, "test_clk_u_core_mux_R")
    for flop, x, row in (("a_reg", 20.0, middle), ("c_reg", 60.0, middle), ("x_reg", 58.0, middle + rows),
                         ("b_reg", 40.0, middle), ("d_reg", 60.0 + reach_um, middle)):
        if flop == "x_reg" and buffered:
            case.hold_buffer(chain, "hold_buf_0", 59.0, middle + rows // 2)
        case.flop(chain, flop, "SDFHx1", "clkbuf_core", x, row)
    case.end_chain(chain)
    builder.default_constraints(set_hold_margin=MARGIN)
    case.build()
    figures = {flop: others for flop in case.masters}
    figures["c_reg"] = slack
    return with_setup_slack(case, {flop: value for flop, value in figures.items() if value is not ABSENT})


def with_setup_slack(case, figures):
    """Writes functional_setup_slack into the timing file; an element missing from figures gets no key,
    and one mapped to None gets null."""
    for record in case.timing["elements"]:
        if record["name"] in figures:
            record["functional_setup_slack"] = figures[record["name"]]
    case.setup = dict(figures)
    return case


def case_segments(slack):
    """The two-chain case of the plain reorder tests with every flop at the given slack."""
    case = reordercase.case_segments()
    return with_setup_slack(case, {name: slack for name, kind in case.kinds.items() if kind == "flop"})


# the setup rule worked out from the tour alone

def hops(case, chain_index, segment_index, order):
    """Each hop of a segment as (launch element or None at the start, length in um)."""
    points = segment_points(case, chain_index, segment_index, order)
    chain = case.chains[chain_index]
    start = None if segment_index == 0 else chain["segments"][segment_index - 1]["latch"]
    launchers = [start] + list(order)
    return [(launcher, manhattan(a, b) / UM) for launcher, a, b in zip(launchers, points, points[1:])]


def successors(order):
    return dict(zip(order, list(order[1:]) + [None]))


def allowance(case, element):
    slack = case.setup.get(element)
    if slack is None:
        return None
    return max(0.0, slack - CRITICAL_NS) * 1000.0 / UM_PER_PS


def allowed(case, chain_index, segment_index):
    """The longest hop each guarded element may take without a charge; a hop through buffers counts as 0."""
    old = case.chains[chain_index]["segments"][segment_index]["flops"]
    buffered_nets = {nets["output_net"] for nets in case.buffers.values()}
    behind = {launcher for launcher, capture in zip(old, old[1:])
              if case.builder.instances[capture]["pins"]["SI"] in buffered_nets}
    limits = {}
    for launcher, length in hops(case, chain_index, segment_index, old):
        extra = allowance(case, launcher)
        if launcher is None or extra is None:
            continue
        limits[launcher] = (0.0 if launcher in behind else length) + extra
    return limits


def cost(case, chain_index, segment_index, order, guard=True):
    old = case.chains[chain_index]["segments"][segment_index]["flops"]
    before = successors(old)
    after = successors(order)
    limits = allowed(case, chain_index, segment_index) if guard else {}
    total = 0.0
    for launcher, length in hops(case, chain_index, segment_index, order):
        total += length
        if launcher in limits and after[launcher] != before[launcher]:
            total += PENALTY_PER_UM * max(0.0, length - limits[launcher])
    return total


def best_orders(case, chain_index, segment_index, guard=True):
    flops = case.chains[chain_index]["segments"][segment_index]["flops"]
    best, orders = None, []
    for order in itertools.permutations(flops):
        value = round(cost(case, chain_index, segment_index, list(order), guard), 6)
        if best is None or value < best - 1e-6:
            best, orders = value, [list(order)]
        elif abs(value - best) <= 1e-6:
            orders.append(list(order))
    return best, orders


def overlong(case, chain_index, segment_index, order):
    """The guarded elements whose hop in this order changed and is longer than allowed."""
    old = case.chains[chain_index]["segments"][segment_index]["flops"]
    before = successors(old)
    after = successors(order)
    limits = allowed(case, chain_index, segment_index)
    return {launcher for launcher, length in hops(case, chain_index, segment_index, order)
            if launcher in limits and after[launcher] != before[launcher] and length > limits[launcher] + 1e-6}


def hop_out_of(case, chain_index, segment_index, order, element):
    return dict(hops(case, chain_index, segment_index, order))[element]
