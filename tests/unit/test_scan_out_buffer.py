import os
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "cases" / "scan_out_buffer"))

import scanview  # noqa: E402
import sobufcase  # noqa: E402
from conftest import REPO, ChangeList, Netlist, run_engine, trace_chains  # noqa: E402

BESIDE_UM = 10.0
FAR_UM = 100.0
TIMEOUT = 300


def manhattan_um(view, first, second):
    return (abs(first[0] - second[0]) + abs(first[1] - second[1])) / view["dbu_per_micron"]


def sequential(view, name):
    return next(record for record in view["sequentials"] if record["name"] == name)


def beside_problems(view, element, master, x, y, orientation):
    """What breaks the stitch's rule for a cell placed beside a chain element, as a list of sentences."""
    problems = []
    ex, ey = element["location"]
    width = view["masters"][element["master"]]["width"]
    cell_width = view["masters"][master]["width"]
    x0, y0, x1, y1 = view["core"]
    if y != ey:
        problems.append(f"it is at y {y}, not in the row of {element['name']} at y {ey}")
    if orientation != element["orientation"]:
        problems.append(f"its orientation {orientation} is not that of {element['name']}, {element['orientation']}")
    if ex + width + cell_width <= x1:
        if x < ex + width:
            problems.append(f"it is at x {x}, not to the right of {element['name']} ({ex} to {ex + width})")
    elif x + cell_width > ex:
        problems.append(f"the core ends right of {element['name']}, and it is at x {x}, not to its left")
    distance = manhattan_um(view, (x, y), (ex, ey))
    if distance > BESIDE_UM:
        problems.append(f"it is {distance:.1f} um from {element['name']}")
    if not (x0 <= x and x + cell_width <= x1 and y0 <= y <= y1):
        problems.append(f"it is outside the core at {x} {y}")
    return problems


class Stitch:
    def __init__(self, name, folder):
        self.view, self.expected = sobufcase.STITCH_CASES[name]().build()
        view_path = scanview.write_case(folder, self.view, self.expected)
        self.out_dir = folder / "out"
        self.out_dir.mkdir()
        self.process = run_engine(view_path, self.out_dir)
        assert self.process.returncode == 0, f"ndft plan on {name}:\n{self.process.stderr[-3000:]}"
        self.changes = ChangeList(self.out_dir / "edits.tcl")
        self.netlist = Netlist(self.view)
        self.netlist.apply(self.changes.calls)
        self.netlist.check_drivers()
        self.chains = trace_chains(self.view, self.netlist)
        self.added = {args[0]: args for args in self.changes.of("add_inst")}
        self.ports = {port["name"]: port for port in self.view["ports"]}

    def chain_to(self, port):
        [index] = [index for index, chain in enumerate(self.chains) if chain["scan_out"] == port]
        return index, self.chains[index]


@pytest.fixture(scope="module")
def stitch(tmp_path_factory):
    runs = {}

    def get(name):
        if name not in runs:
            runs[name] = Stitch(name, tmp_path_factory.mktemp(f"stitch_{name}"))
        return runs[name]
    return get


def test_added_scan_out_buffer_is_placed_beside_the_last_flop(stitch):
    result = stitch("far")
    view = result.view
    index, chain = result.chain_to("scan_out[0]")
    last = sequential(view, chain["elements"][-1]["name"])
    port = result.ports["scan_out[0]"]
    assert manhattan_um(view, last["location"], port["position"]) > FAR_UM, \
        f"{last['name']} is near {port['name']}, so the case shows nothing"

    name = f"ndft_sobuf_{index}"
    assert name in result.added, f"chain {index} ends at the tied {port['name']} without {name}"
    _name, master, x, y, orientation = result.added[name]
    assert master == view["constraints"]["set_buffer_cell"], f"{name} is a {master}"
    pins = result.netlist.instances[name]["pins"]
    assert pins["A"] == last["pins"]["QN"] and pins["Y"] == port["net"], \
        f"{name} takes {pins['A']} and drives {pins['Y']}"
    problems = beside_problems(view, last, master, int(x), int(y), orientation)
    distance = manhattan_um(view, (int(x), int(y)), port["position"])
    assert not problems, f"{name} at {x} {y} {orientation}, {distance:.1f} um from {port['name']}: " \
                         + "; ".join(problems)


def test_added_scan_out_buffer_goes_left_of_a_last_flop_at_the_core_edge(stitch):
    result = stitch("edge")
    view = result.view
    index, chain = result.chain_to("scan_out[0]")
    last = sequential(view, chain["elements"][-1]["name"])
    buffer_width = view["masters"][view["constraints"]["set_buffer_cell"]]["width"]
    right = last["location"][0] + view["masters"][last["master"]]["width"]
    assert right + buffer_width > view["core"][2], f"a buffer fits right of {last['name']}, so the case shows nothing"

    name = f"ndft_sobuf_{index}"
    assert name in result.added, f"chain {index} ends at the tied scan_out[0] without {name}"
    _name, master, x, y, orientation = result.added[name]
    problems = beside_problems(view, last, master, int(x), int(y), orientation)
    assert not problems, f"{name} at {x} {y} {orientation}: " + "; ".join(problems)

    # the rule rejects the spot right of the flop, where the core has ended
    assert beside_problems(view, last, master, right, last["location"][1], last["orientation"])


def edits_beyond_input(calls, inst):
    """Edits of an instance other than the reconnection of its input pin A."""
    return [f"{primitive} {' '.join(args)}" for primitive, args in calls
            if args and args[0] == inst and not (primitive in ("connect", "disconnect") and args[1] == "A")]


def test_flow_buffer_on_a_scan_out_port_is_reused_where_it_stands(stitch):
    result = stitch("far")
    view = result.view
    index, chain = result.chain_to("scan_out[1]")
    buffer = "output_2"
    port = result.ports["scan_out[1]"]
    assert view["cells"][buffer]["pins"]["Y"]["net"] == port["net"], f"{buffer} does not drive {port['name']}"
    assert f"ndft_sobuf_{index}" not in result.added, f"chain {index} got a buffer beside the flow's {buffer}"
    last = sequential(view, chain["elements"][-1]["name"])
    assert result.netlist.instances[buffer]["pins"]["A"] == last["pins"]["QN"], \
        f"{buffer} is not driven from the last flop {last['name']}"
    assert buffer not in result.netlist.removed
    assert edits_beyond_input(result.changes.calls, buffer) == []

    # the check sees the flow's buffer moved
    placed = result.changes.calls + [("place", [buffer, "4000", "4000", "R0", "PLACED"])]
    assert edits_beyond_input(placed, buffer)


def test_added_scan_in_buffer_stays_next_to_its_port(stitch):
    result = stitch("far")
    view = result.view
    for index, chain in enumerate(result.chains):
        port = result.ports[chain["scan_in"]]
        first = sequential(view, chain["elements"][0]["name"])
        assert manhattan_um(view, first["location"], port["position"]) > FAR_UM, \
            f"{first['name']} is near {port['name']}, so the case shows nothing"
        name = f"ndft_sibuf_{index}"
        assert name in result.added, f"the bare {port['name']} got no {name}"
        _name, master, x, y, _orientation = result.added[name]
        assert result.netlist.instances[name]["pins"]["A"] == port["net"]
        assert result.netlist.instances[first["name"]]["pins"]["SI"] == result.netlist.instances[name]["pins"]["Y"]
        distance = manhattan_um(view, (int(x), int(y)), port["position"])
        assert distance <= BESIDE_UM, f"{name} is {distance:.1f} um from {port['name']}"
        x0, y0, x1, y1 = view["core"]
        assert x0 <= int(x) and int(x) + view["masters"][master]["width"] <= x1 and y0 <= int(y) <= y1, \
            f"{name} at {x} {y} is outside the core"

        # a scan-in buffer put beside the first flop would fail
        wrong = sobufcase.beside_origin(view, first, master)
        assert manhattan_um(view, wrong, port["position"]) > BESIDE_UM


# reorder

class Reorder:
    def __init__(self, folder):
        self.case = sobufcase.case_reorder()
        paths = self.case.write(folder)
        self.out_dir = folder / "out"
        environment = dict(os.environ)
        environment["PYTHONPATH"] = str(REPO) + os.pathsep + environment.get("PYTHONPATH", "")
        self.process = subprocess.run(
            [sys.executable, "-m", "ndft.reorder", "plan", "--view", str(paths["view"]), "--timing",
             str(paths["timing"]), "--scandef", str(paths["scandef"]), "--out-dir", str(self.out_dir)],
            cwd=REPO, env=environment, capture_output=True, text=True, timeout=TIMEOUT)
        assert self.process.returncode == 0, f"ndft.reorder plan:\n{self.process.stderr[-3000:]}"
        self.view = self.case.view
        self.changes = ChangeList(self.out_dir / "edits.tcl")
        self.netlist = Netlist(self.view)
        self.netlist.apply(self.changes.calls)
        self.netlist.check_drivers()

    def last_before(self, index):
        return self.case.chains[index]["segments"][-1]["flops"][-1]

    def last_after(self, index):
        """The flop that drives the input of the chain's scan-out buffer after the edits."""
        net = self.netlist.instances[self.case.chains[index]["buffer"]]["pins"]["A"]
        [driver] = [inst for inst, pin in self.netlist.nets[net] if pin == "QN"]
        return driver

    def reconnected(self, index):
        flops = {name for segment in self.case.chains[index]["segments"] for name in segment["flops"]}
        return [args[0] for args in self.changes.of("connect") if args[0] in flops and args[1] == "SI"]

    def places(self, name):
        return [args for args in self.changes.of("place") if args[0] == name]


@pytest.fixture(scope="module")
def reorder(tmp_path_factory):
    return Reorder(tmp_path_factory.mktemp("reorder"))


def test_reorder_places_the_added_buffer_beside_a_new_last_flop(reorder):
    view = reorder.view
    before, after = reorder.last_before(0), reorder.last_after(0)
    assert after != before, f"chain 0 still ends at {before}, so the case shows nothing"
    places = reorder.places("ndft_sobuf_0")
    assert places, f"chain 0 now ends at {after} instead of {before}, and ndft_sobuf_0 has no place line"
    _name, x, y, orientation, status = places[-1]
    problems = beside_problems(view, sequential(view, after), sobufcase.BUFFER, int(x), int(y), orientation)
    assert not problems, f"ndft_sobuf_0 placed at {x} {y} {orientation} {status}: " + "; ".join(problems)


def test_reorder_leaves_the_added_buffer_of_an_unchanged_end(reorder):
    before, after = reorder.last_before(1), reorder.last_after(1)
    assert after == before, f"chain 1 now ends at {after}, so the case shows nothing"
    assert reorder.reconnected(1), "chain 1 was not reordered, so the case shows nothing"
    assert edits_beyond_input(reorder.changes.calls, "ndft_sobuf_1") == [], \
        f"chain 1 still ends at {before}, and ndft_sobuf_1 was edited"

    # the check sees a place line
    placed = reorder.changes.calls + [("place", ["ndft_sobuf_1", "4000", "4000", "R0", "PLACED"])]
    assert edits_beyond_input(placed, "ndft_sobuf_1")


def test_reorder_keeps_the_flow_buffer_as_its_terminal(reorder):
    buffer = reorder.case.chains[2]["buffer"]
    assert not buffer.startswith("ndft_")
    assert reorder.last_after(2) != reorder.last_before(2), "chain 2 keeps its last flop, so the case shows nothing"
    assert edits_beyond_input(reorder.changes.calls, buffer) == []

    # the check sees the flow's buffer placed again
    placed = reorder.changes.calls + [("place", [buffer, "4000", "4000", "R0", "PLACED"])]
    assert edits_beyond_input(placed, buffer)


def placement_edits(calls, allowed):
    return [f"{primitive} {' '.join(args)}" for primitive, args in calls
            if primitive in ("add_inst", "remove_inst", "swap_master", "place", "set_status")
            and not (primitive == "place" and args[0] in allowed)]


def test_reorder_places_no_other_instance(reorder):
    edits = placement_edits(reorder.changes.calls, {"ndft_sobuf_0"})
    assert edits == [], f"the reorder moved or replaced cells: {edits}"

    # the check sees a flop moved
    moved = reorder.changes.calls + [("place", ["a2", "4000", "4000", "R0", "PLACED"])]
    assert placement_edits(moved, {"ndft_sobuf_0"})
