import re

import pytest

import scanview

PRIMITIVES = ("add_net", "remove_net", "add_inst", "remove_inst", "connect", "disconnect", "swap_master",
              "place", "set_status")

ALL_CASES = list(scanview.GOOD_CASES)


def chain_of_instance(result):
    where = {}
    for index, chain in enumerate(result.chains):
        for element in chain["elements"]:
            where[element["name"]] = index
    return where


@pytest.mark.parametrize("case", ALL_CASES)
def test_only_primitives_one_a_line(outcome, case):
    result = outcome(case)
    changes = result.changes
    pattern = re.compile(r"ndft::cl::(%s)\s" % "|".join(PRIMITIVES))
    for line in changes.command_lines:
        assert pattern.match(line + " "), f"not a primitive: {line!r}"
    assert len(changes.command_lines) == len(changes.calls), "a line holds more or less than one primitive"


@pytest.mark.parametrize("case", ALL_CASES)
def test_edits_have_no_place_lines(outcome, case):
    assert outcome(case).changes.of("place") == []


@pytest.mark.parametrize("case", ["mixed", "one_group", "big"])
def test_header_gives_version_command_and_fingerprint(outcome, case):
    result = outcome(case)
    header = result.changes.header
    assert len(header) >= 3, f"header {header}"
    assert f"# input sha256:{result.view['input']}" in [line.rstrip() for line in header]
    assert any(re.search(r"\b\d+\.\d+(\.\d+)?\b", line) and "ndft" in line for line in header), header
    assert any(re.search(r"\b(stitch|plan)\b", line) for line in header), header
    first_command = result.changes.lines.index(result.changes.command_lines[0])
    assert all(line.startswith("#") or not line.strip() for line in result.changes.lines[:first_command])


@pytest.mark.parametrize("case", ALL_CASES)
def test_edits_apply_to_the_view_netlist(outcome, case):
    netlist = outcome(case).netlist
    assert netlist is not None


@pytest.mark.parametrize("case", ALL_CASES)
def test_new_instance_names_and_masters(outcome, case):
    result = outcome(case)
    where = chain_of_instance(result)
    lockup = result.view["constraints"]["set_lockup_cells"]
    buffer = result.view["constraints"]["set_buffer_cell"]
    numbers = set()
    for name, master, _x, _y, _orientation in result.changes.of("add_inst"):
        latch = re.fullmatch(r"ndft_lockup_(\d+)_(\d+)", name)
        sobuf = re.fullmatch(r"ndft_sobuf_(\d+)", name)
        sibuf = re.fullmatch(r"ndft_sibuf_(\d+)", name)
        if latch:
            assert master in (lockup["low"], lockup["high"]), f"{name} is a {master}"
            assert where.get(name) == int(latch.group(1)), f"{name} is not on chain {latch.group(1)}"
            assert name not in numbers
            numbers.add(name)
        elif sobuf:
            assert master == buffer, f"{name} is a {master}"
            chain = result.chains[int(sobuf.group(1))]
            assert result.netlist.instances[name]["pins"]["Y"] == \
                result.netlist.ports[chain["scan_out"]]["net"], f"{name} does not drive {chain['scan_out']}"
        elif sibuf:
            assert master == buffer, f"{name} is a {master}"
            chain = result.chains[int(sibuf.group(1))]
            assert result.netlist.instances[name]["pins"]["A"] == \
                result.netlist.ports[chain["scan_in"]]["net"], f"{name} is not driven by {chain['scan_in']}"
        else:
            raise AssertionError(f"new instance {name} ({master}) has no name of the specification")


@pytest.mark.parametrize("case", ALL_CASES)
def test_new_net_names(outcome, case):
    result = outcome(case)
    for [net] in result.changes.of("add_net"):
        match = re.fullmatch(r"ndft_net_(.+)", net)
        assert match, f"new net {net} has no name of the specification"
        assert match.group(1) in result.netlist.instances, f"{net} names no instance"


@pytest.mark.parametrize("case", ALL_CASES)
def test_only_scan_connections_are_edited(outcome, case):
    result = outcome(case)
    chained = set(result.expected["flops"])
    ties = set(result.expected["ties"])
    scan_out_nets = {result.netlist.ports[port]["net"] for port in result.expected["scan_out"]}
    existing = {record["name"] for record in result.view["sequentials"]} | set(result.view["cells"])
    for primitive in ("connect", "disconnect"):
        for args in result.changes.of(primitive):
            name, pin = args[0], args[1]
            if name not in existing:
                continue
            if name in chained:
                assert pin == "SI", f"{primitive} {name} {pin}: only the scan-in pin of a flop may change"
            elif name in ties:
                pass
            else:
                cell = result.view["cells"].get(name)
                assert cell and cell["pins"].get("Y", {}).get("net") in scan_out_nets and pin == "A", \
                    f"{primitive} {name} {pin}: not a scan connection"


@pytest.mark.parametrize("case", ALL_CASES)
def test_each_chained_flop_keeps_its_other_pins(outcome, case):
    result = outcome(case)
    for record in result.view["sequentials"]:
        now = result.netlist.instances[record["name"]]["pins"]
        for pin, net in record["pins"].items():
            if pin != "SI" or record["name"] not in result.expected["flops"]:
                assert now[pin] == net, f"{record['name']} {pin} moved from {net} to {now[pin]}"


@pytest.mark.parametrize("case", ["mixed", "big", "exact"])
def test_chain_starts_at_the_input_buffer_when_there_is_one(outcome, case):
    result = outcome(case)
    for index, chain in enumerate(result.chains):
        port = chain["scan_in"]
        first = chain["flops"][0]
        net = result.netlist.instances[first]["pins"]["SI"]
        buffers = [name for name, cell in result.view["cells"].items()
                   if cell["pins"].get("A", {}).get("net") == result.netlist.ports[port]["net"]]
        if buffers:
            assert net == result.view["cells"][buffers[0]]["pins"]["Y"]["net"]
        else:
            # a port without a buffer gets one of the tool's own
            added = result.netlist.instances.get(f"ndft_sibuf_{index}")
            assert added is not None, f"{port} has no buffer"
            assert added["pins"]["A"] == result.netlist.ports[port]["net"]
            assert net == added["pins"]["Y"]


@pytest.mark.parametrize("case", ["mixed", "big"])
def test_scan_out_port_gets_a_buffer_only_when_driven_by_a_tie(outcome, case):
    result = outcome(case)
    dbu = result.view["dbu_per_micron"]
    added = {args[0]: args for args in result.changes.of("add_inst")}
    tie_driven = {port for port in result.expected["scan_out"]
                  if any(cell["master"].startswith("TIELO") and cell["pins"]["L"]["net"] ==
                         result.netlist.ports[port]["net"] for cell in result.view["cells"].values())}
    assert tie_driven, "the case has no tie-driven scan-out port"
    sequentials = {record["name"]: record for record in result.view["sequentials"]}
    masters = result.view["masters"]
    core_right = result.view["core"][2]
    for index, chain in enumerate(result.chains):
        name = f"ndft_sobuf_{index}"
        if chain["scan_out"] in tie_driven:
            assert name in added, f"chain {index} ends at tie-driven {chain['scan_out']} without {name}"
            _, master, x, y, orientation = added[name]
            last = chain["elements"][-1]["name"]
            if last in added:
                _, last_master, lx, ly, last_orientation = added[last]
                lx, ly = int(lx), int(ly)
            else:
                record = sequentials[last]
                last_master, (lx, ly), last_orientation = record["master"], record["location"], record["orientation"]
            # beside the chain's last element by the lockup latch's rule
            right = lx + masters[last_master]["width"]
            wanted_x = right if right + masters[master]["width"] <= core_right else lx - masters[master]["width"]
            assert (int(x), int(y), orientation) == (wanted_x, ly, last_orientation), \
                f"{name} at {x} {y} {orientation}, {last} at {lx} {ly} {last_orientation}"
            distance = (abs(int(x) - lx) + abs(int(y) - ly)) / dbu
            assert distance <= 10.0, f"{name} is {distance:.1f} um from {last}"
        else:
            assert name not in added, f"{name} added for a port already driven by a buffer"


@pytest.mark.parametrize("case", ["mixed", "big", "tiny_groups"])
def test_tie_cells_without_loads_are_removed(outcome, case):
    result = outcome(case)
    netlist = result.netlist
    assert netlist.removed <= set(result.expected["ties"]), f"removed {sorted(netlist.removed)}"
    for tie in result.expected["ties"]:
        if tie in netlist.removed:
            continue
        net = netlist.instances[tie]["pins"]["L"]
        loads = [member for member in netlist.nets.get(net, ()) if member != (tie, "L")]
        assert loads, f"{tie} is left without loads"


@pytest.mark.parametrize("case", ["mixed", "big"])
def test_report_area_matches_the_edits(outcome, case):
    result = outcome(case)
    added = sum(scanview.liberty_cell(args[1]).area for args in result.changes.of("add_inst"))
    removed = sum(scanview.liberty_cell(result.view["cells"][name]["master"]).area
                  for name in result.netlist.removed)
    summary = result.report["summary"]
    assert summary["area_added_um2"] == pytest.approx(added, abs=1e-4)
    assert summary["area_removed_um2"] == pytest.approx(removed, abs=1e-4)
    assert summary["latches_added"] == sum(1 for args in result.changes.of("add_inst")
                                           if args[0].startswith("ndft_lockup_"))
    assert summary["cells_removed"] == len(result.netlist.removed)


@pytest.mark.parametrize("case", ["mixed", "one_group"])
def test_report_summary_names_command_and_fingerprint(outcome, case):
    result = outcome(case)
    summary = result.report["summary"]
    assert summary["input"].removeprefix("sha256:") == result.view["input"]
    assert summary["command"] in ("stitch", "plan")
    assert result.view["input"] in result.report_text


def test_same_view_gives_the_same_outputs(outcome, plan_runner):
    first = outcome("mixed")
    second = plan_runner("mixed_again", first.view, first.expected)
    assert second.returncode == 0, second.describe()
    for name in ("edits.tcl", "scan.def", "scan.stil"):
        assert first.run.path(name).read_text() == second.path(name).read_text(), f"{name} differs between runs"
