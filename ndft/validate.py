from ndft import NdftError
from ndft.lockup import HOPS, latch_side
from ndft.plan import scan_ports


def check_constraints(view, library):
    """Constraints and scan ports, before any flop is looked at."""
    constraints = view.constraints
    chain_count = constraints.chain_count
    if chain_count is None:
        raise NdftError(105, "set_chain_count is missing")
    if chain_count < 1:
        raise NdftError(105, f"set_chain_count {chain_count} must be at least 1")
    if constraints.shift_period is None:
        raise NdftError(105, "set_shift_period is missing")
    if constraints.shift_period <= 0:
        raise NdftError(105, f"set_shift_period {constraints.shift_period} must be positive")
    rise, fall = constraints.waveform
    if not 0 <= rise < fall <= constraints.shift_period:
        raise NdftError(105, f"test clock waveform {rise} {fall} does not fit in the shift period "
                             f"{constraints.shift_period}")
    if not constraints.scan_in or not constraints.scan_out or not constraints.scan_enable:
        raise NdftError(105, "set_scan_ports needs -scan_in, -scan_out and -scan_enable")
    if not constraints.test_clock:
        raise NdftError(105, "set_test_clock is missing")

    scan_in, scan_out = scan_ports(view)
    for kind, ports, direction in (("scan-in", scan_in, "input"), ("scan-out", scan_out, "output")):
        patterns = constraints.scan_in if kind == "scan-in" else constraints.scan_out
        if not ports:
            raise NdftError(107, f"no {kind} port matches {' '.join(patterns)}")
        if len(ports) != chain_count:
            raise NdftError(105, f"{len(ports)} {kind} ports match {' '.join(patterns)}, "
                                 f"but the chain count is {chain_count}")
        for port in ports:
            if view.ports[port].direction != direction:
                raise NdftError(105, f"{kind} port {port} is an {view.ports[port].direction}")
            if view.ports[port].net is None:
                raise NdftError(107, f"{kind} port {port} has no net")
    shared = set(scan_in) & set(scan_out)
    if shared:
        raise NdftError(105, f"port {sorted(shared)[0]} is both a scan-in and a scan-out port")

    named = [("scan-enable port", constraints.scan_enable), ("test clock", constraints.test_clock)]
    if constraints.test_mode:
        named.append(("test-mode port", constraints.test_mode))
    named += [("test setup port", port) for port, _ in constraints.test_setup]
    for label, port in named:
        if port not in view.ports:
            raise NdftError(107, f"{label} {port} is not in the design")
        if view.ports[port].direction not in ("input", "inout"):
            raise NdftError(105, f"{label} {port} is not an input")
    held = {}
    if constraints.test_mode:
        held[constraints.test_mode] = constraints.test_mode_value
    for port, value in constraints.test_setup:
        if held.get(port, value) != value:
            raise NdftError(105, f"port {port} is held at both 0 and 1")
        held[port] = value
    for port in (constraints.scan_enable, constraints.test_clock):
        if port in held:
            raise NdftError(105, f"port {port} is also held by set_test_mode or set_test_setup")
    if constraints.scan_enable == constraints.test_clock:
        raise NdftError(105, "the scan-enable port and the test clock are the same port")

    for kind, patterns in (("exclude", [p for patterns, _ in constraints.exclusions for p in patterns]),
                           ("set_synchronizer", constraints.synchronizers)):
        for pattern in patterns:
            if not pattern:
                raise NdftError(105, f"{kind} has an empty pattern")
    return scan_in, scan_out


def check_counts(view, flops):
    chain_count = view.constraints.chain_count
    if not flops:
        raise NdftError(101, "no scan flop can be chained")
    if chain_count > len(flops):
        raise NdftError(102, f"{chain_count} chains are declared for {len(flops)} flops to chain")


def check_arrivals(view, flops):
    """Every chained flop must have a shift-mode clock arrival; before clock-tree synthesis the
    check is made only where the view carries arrivals."""
    for flop in flops:
        record = flop.sequential
        if view.stage == "place" and not record.has_arrival:
            continue
        arrival = record.arrival
        # an ICG held open passes only one transition in OpenSTA, so judge the flop's own active one
        transition = {"rising": "rise", "falling": "fall"}.get(getattr(flop.clock, "own_edge", None))
        if not arrival or not any(
                edges and any(time is not None for key, time in edges.items() if transition in (None, key))
                for edges in arrival.values()):
            raise NdftError(106, f"{flop.name} has no shift-mode clock arrival")


def check_buffer(view, library):
    master = view.constraints.buffer_cell
    if not master:
        raise NdftError(105, "a scan-out port needs a buffer, and set_buffer_cell is missing")
    if not library.has(master) or not view.masters.get(master, {}).get("in_library", False):
        raise NdftError(105, f"buffer master {master} is not in the library")
    cell = library.cells[master]
    if cell.is_buffer_or_inverter() != "buffer":
        raise NdftError(105, f"set_buffer_cell {master} is not a buffer")
    return {"input": cell.inputs()[0].name, "output": cell.outputs()[0].name}


def check_plan(plan, exclusions):
    """Checks every rule on the finished plan; a failure is an internal fault."""
    def fault(message):
        raise NdftError(111, message)

    seen = set()
    for chain in plan.chains:
        for flop in chain.flops:
            if flop.name in seen:
                fault(f"{flop.name} is on two chains")
            seen.add(flop.name)
    expected = {flop.name for flop in plan.flops}
    if seen != expected:
        missing = sorted(expected - seen)
        fault(f"{len(missing)} flops are on no chain, for example {missing[0]}" if missing
              else "a chain holds a flop that was not classified as chainable")
    if seen & {exclusion.name for exclusion in exclusions}:
        fault("an excluded flop is on a chain")

    if len(plan.chains) != plan.chain_count:
        fault(f"{len(plan.chains)} chains are planned, not {plan.chain_count}")
    lengths = [chain.length for chain in plan.chains]
    if any(length not in (plan.balanced, plan.balanced - 1) for length in lengths):
        fault(f"chain lengths {sorted(set(lengths))} are not {plan.balanced} and {plan.balanced - 1}")
    if lengths.count(plan.balanced) != plan.long_chains and plan.balanced > 1:
        fault(f"{lengths.count(plan.balanced)} chains have {plan.balanced} flops, not {plan.long_chains}")
    if max(lengths) > plan.balanced + 1:
        fault(f"the longest chain has {max(lengths)} flops, above {plan.balanced + 1}")

    scan_in = [chain.scan_in for chain in plan.chains]
    scan_out = [chain.scan_out for chain in plan.chains]
    if len(set(scan_in)) != len(scan_in) or len(set(scan_out)) != len(scan_out) or None in scan_in + scan_out:
        fault("the scan ports are not matched one to one with the chains")

    for chain in plan.chains:
        if not chain.segments or any(not segment.flops for segment in chain.segments):
            fault(f"chain {chain.index} has an empty segment")
        for segment in chain.segments:
            for flop in segment.flops:
                if flop.group.key != segment.group.key:
                    fault(f"{flop.name} sits in a segment of group {segment.group.name}")
        edges = [flop.edge for flop in chain.flops]
        for launch, capture in zip(edges, edges[1:]):
            if (launch, capture) == ("R", "F"):
                fault(f"chain {chain.index} holds a rising-to-falling hop")
        if len(chain.latches) != len(chain.segments) - 1:
            fault(f"chain {chain.index} has {len(chain.segments) - 1} crossings and {len(chain.latches)} latches")
        for index, latch in enumerate(chain.latches):
            launch = chain.segments[index].flops[-1]
            capture = chain.segments[index + 1].flops[0]
            if launch.group.key == capture.group.key:
                fault(f"latch {latch.name} sits inside one clock group")
            if latch.launch is not launch or latch.capture is not capture:
                fault(f"latch {latch.name} is not between {launch.name} and {capture.name}")
            if latch.clock_net != launch.clock.net:
                fault(f"latch {latch.name} is not clocked from the net of {launch.name}")
            if (launch.edge, capture.edge) not in HOPS:
                fault(f"crossing at {latch.name} is a {launch.edge} to {capture.edge} hop")
            phase, side = latch_side(launch.edge, capture.edge, launch.clock.inverted)
            if latch.phase != phase or latch.side != side:
                fault(f"latch {latch.name} has the wrong phase for a {launch.edge} to {capture.edge} hop")
