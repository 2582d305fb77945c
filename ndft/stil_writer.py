import re

from ndft.view import natural_key

_PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


def stil_name(name):
    # database escapes are dropped, so the names read as in the Verilog netlist
    name = re.sub(r"\\(.)", r"\1", name)
    if _PLAIN.fullmatch(name):
        return name
    return f'"{name}"'


def ns(value):
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return f"'{text}ns'"


def annotate_inversions(plan):
    """Marks each chained flop whose value is inverted from the element before it, and each
    chain's overall inversion."""
    for chain in plan.chains:
        latches = {latch.capture.name: latch for latch in chain.latches}
        parity = 0
        chain.cell_inversions = []
        for index, flop in enumerate(chain.flops):
            inverted = flop.scan.inverting
            latch = latches.get(flop.name)
            if latch is not None and latch.pins.get("inverting"):
                inverted = not inverted
            if index == 0 and chain.scan_in_inverted:
                inverted = not inverted
            chain.cell_inversions.append(inverted)
            parity ^= int(inverted)
        chain.inversion = parity ^ int(chain.scan_out_inverted)


def write(plan, view, path, clock_ports=()):
    constraints = view.constraints
    ports = [view.ports[name] for name in view.port_order if not view.ports[name].is_supply]
    inputs = [port.name for port in ports if port.direction in ("input", "inout")]
    outputs = [port.name for port in ports if port.direction in ("output", "inout")]
    scan_in = [chain.scan_in for chain in plan.chains]
    scan_out = [chain.scan_out for chain in plan.chains]

    lines = ["STIL 1.0;", "", "Header {", f'    Title "ndft scan structures of {view.design}";', "}", ""]

    lines.append("Signals {")
    for port in ports:
        direction = {"input": "In", "output": "Out", "inout": "InOut"}.get(port.direction)
        if direction is None:
            continue
        if port.name in scan_in:
            lines.append(f"    {stil_name(port.name)} In {{ ScanIn; }}")
        elif port.name in scan_out:
            lines.append(f"    {stil_name(port.name)} Out {{ ScanOut; }}")
        else:
            lines.append(f"    {stil_name(port.name)} {direction};")
    lines += ["}", ""]

    def group(names):
        return "'" + " + ".join(stil_name(name) for name in names) + "'"

    lines.append("SignalGroups {")
    lines.append(f"    _si = {group(scan_in)};")
    lines.append(f"    _so = {group(scan_out)};")
    if inputs:
        lines.append(f"    _pi = {group(inputs)};")
    if outputs:
        lines.append(f"    _po = {group(outputs)};")
    lines += ["}", ""]

    rise, fall = constraints.waveform
    clock = stil_name(constraints.test_clock)
    lines += [
        "Timing {",
        "    WaveformTable _shift_ {",
        f"        Period {ns(constraints.shift_period)};",
        "        Waveforms {",
        f"            _pi {{ 01X {{ {ns(0)} D/U/N; }} }}",
        f"            _po {{ LHX {{ {ns(0)} X; {ns(1)} L/H/X; }} }}",
        f"            {clock} {{ P {{ {ns(0)} D; {ns(rise)} U; {ns(fall)} D; }} }}",
        "        }",
        "    }",
        "}",
        "",
    ]

    lines.append("ScanStructures {")
    for chain in plan.chains:
        cells = []
        for flop, inverted in zip(chain.flops, chain.cell_inversions):
            cells.append(("!" if inverted else "") + stil_name(flop.name))
        lines += [
            f"    ScanChain chain{chain.index} {{",
            f"        ScanLength {chain.length};",
            f"        ScanIn {stil_name(chain.scan_in)};",
            f"        ScanOut {stil_name(chain.scan_out)};",
            f"        ScanMasterClock {clock};",
            f"        ScanInversion {chain.inversion};",
            "        ScanCells",
        ]
        lines += [f"            {cell}" for cell in cells]
        lines[-1] += ";"
        lines.append("    }")
    lines += ["}", ""]

    held = []
    if constraints.test_mode:
        held.append((constraints.test_mode, constraints.test_mode_value))
    held += [(port, value) for port, value in constraints.test_setup if port != constraints.test_mode]
    scan_enable = stil_name(constraints.scan_enable)

    def assignments(values):
        return " ".join(f"{stil_name(port)} = {value};" for port, value in values)

    low_clocks = [(port, 0) for port in [constraints.test_clock] + sorted(clock_ports, key=natural_key)
                  if port not in dict(held) and port != constraints.scan_enable]
    lines += [
        "Procedures {",
        "    load_unload {",
        "        W _shift_;",
        f"        V {{ {assignments(held)} {scan_enable} = 1; {clock} = 0; }}",
        f"        Shift {{ V {{ _si = #; _so = #; {clock} = P; }} }}",
        "    }",
        "    capture {",
        "        W _shift_;",
        f"        V {{ {assignments(held)} {scan_enable} = 0; {clock} = P; }}",
        "    }",
        "}",
        "",
        "MacroDefs {",
        "    test_setup {",
        "        W _shift_;",
        f"        V {{ {assignments(held)} {scan_enable} = 0; {assignments(low_clocks)} }}",
        "    }",
        "}",
    ]
    text = "\n".join(lines) + "\n"
    text = re.sub(r"\{  +", "{ ", text)
    with open(path, "w") as stream:
        stream.write(text)
