import re

import pytest

import scanview

ALL_CASES = list(scanview.GOOD_CASES)


def nanoseconds(token):
    match = re.fullmatch(r"'\s*([0-9.eE+-]+)\s*ns\s*'", token)
    assert match, f"{token} is not a time in ns"
    return float(match.group(1))


def waveform_events(stil, table, signal):
    """(time, event) pairs of one signal in a WaveformTable."""
    waveforms = table.block("Waveforms")
    for child in waveforms.children:
        if hasattr(child, "header") and child.header and child.header[0] == signal:
            events = []
            for block in child.children:
                for statement in block.statements():
                    if statement and statement[0].startswith("'"):
                        events.append((nanoseconds(statement[0]), " ".join(statement[1:])))
            return events
    raise AssertionError(f"{signal} has no waveform in {table.header}")


def shift_table(stil):
    for block in stil.root.walk():
        if block.keyword == "WaveformTable" and len(block.header) > 1 and block.header[1] == "_shift_":
            return block
    raise AssertionError("the STIL has no WaveformTable _shift_")


def procedure(stil, section, name):
    for block in stil.root.blocks(section):
        for child in block.blocks(name):
            return child
    raise AssertionError(f"the STIL has no {section} {name}")


def held_values(block):
    values = {}
    for child in block.children:
        if hasattr(child, "header") and child.keyword in ("V", "C"):
            values.update(child.assignments())
    return values


@pytest.mark.parametrize("case", ["mixed", "one_group"])
def test_stil_header(outcome, case):
    stil = outcome(case).stil
    first = stil.root.children[0]
    assert list(first) == ["STIL", "1.0"]
    header = stil.root.block("Header")
    assert header.statements("Title"), "the Header has no Title"


@pytest.mark.parametrize("case", ["mixed", "big", "waveform"])
def test_signals_cover_every_port_with_scan_marks(outcome, case):
    result = outcome(case)
    signals = result.stil.signals()
    for port in result.view["ports"]:
        assert port["name"] in signals, f"{port['name']} is not a STIL signal"
        want = "In" if port["direction"] == "input" else "Out"
        assert signals[port["name"]]["direction"] == want
    for port in result.expected["scan_in"]:
        assert "ScanIn" in signals[port]["attributes"], f"{port} is not marked ScanIn"
    for port in result.expected["scan_out"]:
        assert "ScanOut" in signals[port]["attributes"], f"{port} is not marked ScanOut"


@pytest.mark.parametrize("case", ["mixed", "waveform"])
def test_signal_groups(outcome, case):
    result = outcome(case)
    groups = {}
    for block in result.stil.root.blocks("SignalGroups"):
        for child in block.children:
            statement = child.header if hasattr(child, "header") else child
            if len(statement) >= 3 and statement[1] == "=":
                groups[statement[0]] = " ".join(statement[2:])
    assert {"_si", "_so", "_pi", "_po"} <= set(groups), f"signal groups {sorted(groups)}"
    for port in result.expected["scan_in"]:
        assert f'"{port}"' in groups["_si"] or port in groups["_si"]
    for port in result.expected["scan_out"]:
        assert f'"{port}"' in groups["_so"] or port in groups["_so"]


@pytest.mark.parametrize("case, period, rise, fall", [("mixed", 10.0, 2.5, 7.5), ("waveform", 20.0, 4.0, 14.0)])
def test_shift_waveform_table(outcome, case, period, rise, fall):
    result = outcome(case)
    table = shift_table(result.stil)
    [statement] = table.statements("Period")
    assert nanoseconds(statement[1]) == pytest.approx(period)
    clock = waveform_events(result.stil, table, result.expected["test_clock"])
    times = [time for time, _event in clock]
    assert times == sorted(times)
    assert (0.0, "D") in clock
    assert any(time == pytest.approx(rise) and "U" in event for time, event in clock), clock
    assert any(time == pytest.approx(fall) and event == "D" for time, event in clock), clock
    strobes = [(time, event) for block in table.walk() for statement in block.statements()
               if statement and statement[0].startswith("'")
               for time, event in [(nanoseconds(statement[0]), " ".join(statement[1:]))]
               if re.search(r"[LHT]", event)]
    assert strobes and all(time == pytest.approx(1.0) for time, _event in strobes), strobes


@pytest.mark.parametrize("case", ALL_CASES)
def test_scan_chains_match_the_netlist(outcome, case):
    result = outcome(case)
    stil = result.stil
    assert sorted(stil.chains) == sorted(f"chain{index}" for index in range(len(result.chains)))
    for index, traced in enumerate(result.chains):
        chain = stil.chains[f"chain{index}"]
        assert chain["ScanIn"] == [traced["scan_in"]]
        assert chain["ScanOut"] == [traced["scan_out"]]
        assert chain["ScanMasterClock"] == [result.expected["test_clock"]]
        assert int(chain["ScanLength"][0]) == len(traced["flops"])
        assert chain["cells"] == traced["flops"], f"chain{index} cells differ from the stitched order"


@pytest.mark.parametrize("case", ALL_CASES)
def test_inversion_marks_follow_liberty(outcome, case):
    result = outcome(case)
    for index, traced in enumerate(result.chains):
        chain = result.stil.chains[f"chain{index}"]
        marks = [element["mark"] for element in traced["elements"] if element["kind"] == "flop"]
        assert chain["marks"] == marks, f"chain{index} ! marks"
        assert int(chain["ScanInversion"][0]) == traced["inversion"], f"chain{index} ScanInversion"


def test_every_sdf_cell_presents_an_inverted_scan_input():
    for base in ("SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4", "SDFLx1", "SDFLx2", "SDFLx3", "SDFLx4"):
        for vt in ("R", "L", "SL"):
            assert scanview.scan_cell_inverts(scanview.cell_name(base, vt))


@pytest.mark.parametrize("case", ["mixed", "waveform"])
def test_load_unload_procedure(outcome, case):
    result = outcome(case)
    block = procedure(result.stil, "Procedures", "load_unload")
    held = held_values(block)
    assert held.get("test_mode") == "1"
    assert held.get("scan_en") == "1"
    assert held.get("rst_n") == "1"
    shifts = [child for child in block.walk() if child.keyword == "Shift"]
    assert len(shifts) == 1, "load_unload needs one Shift block"
    shifted = held_values(shifts[0])
    assert "_si" in shifted and "_so" in shifted, f"Shift assigns {sorted(shifted)}"
    assert shifted.get(result.expected["test_clock"]) == "P"


@pytest.mark.parametrize("case", ["mixed"])
def test_capture_procedure(outcome, case):
    result = outcome(case)
    held = held_values(procedure(result.stil, "Procedures", "capture"))
    assert held.get("scan_en") == "0"
    assert held.get(result.expected["test_clock"]) == "P"


@pytest.mark.parametrize("case", ["mixed"])
def test_test_setup_macro(outcome, case):
    result = outcome(case)
    held = held_values(procedure(result.stil, "MacroDefs", "test_setup"))
    assert held.get("test_mode") == "1"
    assert held.get("scan_en") == "0"
    assert held.get("rst_n") == "1"
    assert held.get(result.expected["test_clock"]) == "0"


@pytest.mark.parametrize("case", ["mixed", "big"])
def test_bracketed_names_are_quoted(outcome, case):
    stil = outcome(case).stil
    bare = [str(token) for token in stil.tokens if "[" in token and not token.quoted and not token.startswith("'")]
    assert not bare, f"unquoted names with brackets: {bare[:5]}"


@pytest.mark.parametrize("case", ["mixed"])
def test_lockup_latches_are_not_scan_cells(outcome, case):
    result = outcome(case)
    latches = {element["name"] for chain in result.chains for element in chain["elements"]
               if element["kind"] == "latch"}
    cells = {cell for chain in result.stil.chains.values() for cell in chain["cells"]}
    assert latches, "the mixed case has no lockup latch"
    assert not latches & cells
