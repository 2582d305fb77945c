def test_flops_on_a_row_are_chained_from_the_scan_in_side(outcome):
    result = outcome("line")
    [chain] = result.chains
    xs = [result.expected["flops"][flop]["location"][0] for flop in chain["flops"]]
    assert xs == sorted(xs), f"order {chain['flops']}"


def test_tour_detours_around_a_blocking_macro(outcome):
    result = outcome("detour")
    [chain] = result.chains
    assert chain["flops"] == ["near_reg", "above_reg", "across_reg"]


def test_chains_take_the_ports_beside_them(outcome):
    result = outcome("ports")
    by_port = {chain["scan_in"]: chain for chain in result.chains}
    right = by_port["scan_in[0]"]
    left = by_port["scan_in[1]"]
    assert all(flop.startswith("right_") for flop in right["flops"]), right["flops"]
    assert all(flop.startswith("left_") for flop in left["flops"]), left["flops"]
    assert right["scan_out"] == "scan_out[0]"
    assert left["scan_out"] == "scan_out[1]"


def test_chain_numbers_follow_scan_in_port_order(outcome):
    result = outcome("ports")
    assert result.stil.chains["chain0"]["ScanIn"] == ["scan_in[0]"]
    assert result.scandef.chains["chain0_seg0"]["start"] == ("PIN", "scan_in[0]")
    assert result.scandef.chains["chain1_seg0"]["start"] == ("PIN", "scan_in[1]")
