import argparse
import json
import os
import re
import shutil
import statistics
import sys
import tempfile
import time

from ndft import NdftError, __version__
from ndft import changes as changes_module
from ndft import classify, clocks, lockup, report as report_module
from ndft import plan as plan_module
from ndft import scandef_writer, stil_writer, validate
from ndft import view as view_module
from ndft.liberty import Library
from ndft.report import _table
from ndft.scandef_reader import ScanDef

# a hop whose capture clock leaves the hold margin short costs this much wire, plus so much per ps
PENALTY_UM = 5.0
PENALTY_UM_PER_PS = 1.0
# a scan hop's wire loads its launch flop's functional output, so the hop may grow by 1 um for every
# SETUP_PS_PER_UM of functional setup slack above SETUP_CRITICAL_NS, and each um beyond that costs
# SETUP_PENALTY_UM_PER_UM; a um of estimated wire adds about 1 ps behind an x1 scan flop
SETUP_CRITICAL_NS = 0.05
SETUP_PS_PER_UM = 1.0
SETUP_PENALTY_UM_PER_UM = 20.0
NEIGHBOURS = 8
ROUNDS = 50

_SEGMENT = re.compile(r"^chain(\d+)_seg(\d+)$")


def plain(name):
    return name.replace("\\", "")


class HopModel:
    """Estimated shift hold slack of a hop at each scene, from the clock arrivals and output times
    that the timer gives for the current order.

    The timer's slack of a hop is the launch time less the capture clock's late arrival, plus the
    pessimism removed at the last clock pin that both paths share, plus a capture offset that holds
    the hold time, uncertainty and wire. The offset is taken from the hop that feeds the flop now,
    or from its clock group where that hop starts at a port, a latch or buffers, and a new hop is
    judged less the spread of the offsets in its group."""

    def __init__(self, timing, margin):
        self.scenes = timing["scenes"]
        self.margin = margin
        self.records = {record["name"]: record for record in timing["elements"]}
        for name, record in self.records.items():
            slack = record.get("functional_setup_slack")
            if slack is not None and (isinstance(slack, bool) or not isinstance(slack, (int, float))
                                      or slack != slack or abs(slack) == float("inf")):
                raise NdftError(109, f"timing file: {name} has functional_setup_slack {slack!r}, not a number")
        self.pessimism = timing.get("clock_pessimism") or {}
        self.offsets = {}
        self.guards = {}
        self.groups = {}
        self.buffered = set()

    def launch(self, flop, scene):
        record = self.records.get(flop.name)
        return record["launch_time"].get(scene) if record else None

    def capture(self, flop, scene):
        record = self.records.get(flop.name)
        clock = record["clock"].get(scene) if record else None
        return clock["late"] if clock else None

    def slack(self, flop, scene):
        record = self.records.get(flop.name)
        hold = record["hold"].get(scene) if record else None
        return hold["slack"] if hold else None

    def setup_allowance(self, element):
        """How far a hop out of the element may grow, in um, or None where its slack is unknown."""
        slack = self.records.get(element.name, {}).get("functional_setup_slack") if element else None
        if slack is None:
            return None
        return max(0.0, slack - SETUP_CRITICAL_NS) * 1000.0 / SETUP_PS_PER_UM

    def removed(self, launcher, flop, scene):
        """Clock pessimism removed between two elements' clock paths, in ns."""
        first = self.records.get(launcher.name, {}).get("clock_path") or []
        second = self.records.get(flop.name, {}).get("clock_path") or []
        common = None
        for a, b in zip(first, second):
            if a != b:
                break
            common = a
        if common is None:
            return 0.0
        transition = self.records[flop.name].get("transition", "rise")
        return (self.pessimism.get(common, {}).get(scene) or {}).get(transition, 0.0)

    def calibrate(self, segments):
        by_group = {}
        for segment in segments:
            self.buffered |= {flop.name for flop in segment.order if segment.buffers.get(flop.name)}
            for previous, flop in zip(segment.order, segment.order[1:]):
                if flop.name in self.buffered:
                    continue
                for scene in self.scenes:
                    values = (self.slack(flop, scene), self.launch(previous, scene), self.capture(flop, scene))
                    if None in values:
                        continue
                    offset = values[0] - (values[1] - values[2] + self.removed(previous, flop, scene))
                    self.offsets[(flop.name, scene)] = offset
                    by_group.setdefault((segment.group.key, scene), []).append(offset)
        # a group whose hops all start at ports, latches or buffers borrows from the whole block
        for scene in self.scenes:
            values = [value for (group, where), group_values in by_group.items() if where == scene
                      for value in group_values]
            if values:
                by_group[(None, scene)] = values
        for (group, scene), values in by_group.items():
            middle = statistics.median(values)
            self.guards[(group, scene)] = 1.4826 * statistics.median(abs(value - middle) for value in values)
        for segment in segments:
            for flop in segment.order:
                known = any((segment.group.key, scene) in by_group for scene in self.scenes)
                key = segment.group.key if known else None
                self.groups[flop.name] = key
                for scene in self.scenes:
                    values = by_group.get((key, scene))
                    if (flop.name, scene) not in self.offsets and values:
                        self.offsets[(flop.name, scene)] = statistics.median(values)
        for segment in segments:
            segment.start_time = {}
            first = segment.order[0]
            if first.name in self.buffered:
                continue
            for scene in self.scenes:
                values = (self.slack(first, scene), self.capture(first, scene), self.offsets.get((first.name, scene)))
                if None not in values:
                    removed = self.removed(segment.start_element, first, scene) if segment.start_element else 0.0
                    segment.start_time[scene] = values[0] + values[1] - values[2] - removed

    def hop_slack(self, launcher, launch_time, flop, scene):
        offset = self.offsets.get((flop.name, scene))
        capture = self.capture(flop, scene)
        if launch_time is None or offset is None or capture is None:
            return None
        removed = self.removed(launcher, flop, scene) if launcher is not None else 0.0
        return launch_time - capture + removed + offset

    def shortfall(self, launcher, launch_times, flop, current):
        """The largest amount by which the hop misses the margin at any scene, in ns; the hop that
        feeds a flop now is judged by its timed slack, which counts any buffers on it."""
        worst = 0.0
        for scene in self.scenes:
            if current:
                slack = self.slack(flop, scene)
            else:
                slack = self.hop_slack(launcher, launch_times.get(scene), flop, scene)
                if slack is not None:
                    slack -= self.guards.get((self.groups.get(flop.name), scene), 0.0)
            if slack is not None:
                worst = max(worst, self.margin - slack)
        return worst


class Segment:
    def __init__(self, chain, index, record, group, flops):
        self.chain = chain
        self.index = index
        self.record = record
        self.group = group
        self.flops = flops
        self.order = []
        self.fixed = ""
        self.reconnected = 0
        self.start_net = None
        self.start_point = None
        self.end = None
        self.end_point = None
        self.start_time = {}
        self.sources = {}
        self.buffers = {}
        self.end_driver = None
        self.end_inverted = False
        self.start_element = None
        self.scan_out_buffer = None


class Tour:
    """Orders one segment as a path from its fixed start to its fixed end, with a cost of wire
    length plus the hold and setup penalties of each hop, by 2-opt and block moves from the current order."""

    def __init__(self, segment, floor, model, dbu, keep_last, guard_setup=True):
        self.segment = segment
        self.floor = floor
        self.model = model
        self.dbu = dbu
        flops = list(segment.order)
        self.flops = flops
        count = len(flops)
        self.start = count
        self.end = count + 1
        self.points = [flop.centre for flop in flops] + [segment.start_point, segment.end_point]
        self.launch = [{scene: model.launch(flop, scene) for scene in model.scenes} for flop in flops]
        self.launch.append(segment.start_time)
        self.cache = {}
        self.tour = [self.start] + list(range(count)) + [self.end]
        self.current = {(self.start if node == 0 else node - 1, node) for node in range(count)}
        # the longest hop that each launch node may take without a setup penalty; an old hop behind
        # buffers put none of its wire on the launch net, and any new hop goes there directly
        self.allowed = {}
        if guard_setup:
            following = dict(zip(self.tour, self.tour[1:]))
            for node, element in list(enumerate(flops)) + [(self.start, segment.start_element)]:
                allowance = model.setup_allowance(element)
                if allowance is None:
                    continue
                after = following[node]
                buffered = after < count and segment.buffers.get(flops[after].name)
                self.allowed[node] = (0.0 if buffered else self.distance(node, after)) + allowance * dbu
        # the movable stretch of the tour, between fixed nodes
        self.last = count - (1 if keep_last else 0)

    def distance(self, a, b):
        p, q = self.points[a], self.points[b]
        if p is None or q is None:
            return 0.0
        return self.floor.distance(p, q)

    def penalty(self, a, b):
        if b >= self.start or a == self.end:
            return 0.0
        launcher = self.flops[a] if a < self.start else self.segment.start_element
        short = self.model.shortfall(launcher, self.launch[a], self.flops[b], (a, b) in self.current)
        if short <= 0:
            return 0.0
        return (PENALTY_UM + PENALTY_UM_PER_PS * short * 1000.0) * self.dbu

    def setup_penalty(self, a, b):
        if a not in self.allowed or (a, b) in self.current:
            return 0.0
        return SETUP_PENALTY_UM_PER_UM * max(0.0, self.distance(a, b) - self.allowed[a])

    def cost(self, a, b):
        key = (a, b)
        value = self.cache.get(key)
        if value is None:
            value = self.distance(a, b) + self.penalty(a, b) + self.setup_penalty(a, b)
            self.cache[key] = value
        return value

    def figures(self, tour=None):
        tour = tour or self.tour
        wire = sum(self.distance(a, b) for a, b in zip(tour, tour[1:]))
        risky = sum(1 for a, b in zip(tour, tour[1:]) if self.penalty(a, b) > 0)
        return wire / self.dbu, risky

    def _prefix(self):
        forward = [0.0]
        backward = [0.0]
        for a, b in zip(self.tour, self.tour[1:]):
            forward.append(forward[-1] + self.cost(a, b))
            backward.append(backward[-1] + self.cost(b, a))
        return forward, backward

    def improve(self):
        count = len(self.flops)
        if self.last < 2:
            return
        candidates = []
        for node in range(count):
            near = sorted((self.distance(node, other), other) for other in range(count) if other != node)
            candidates.append([other for _, other in near[:NEIGHBOURS]])
        candidates.append([other for _, other in
                           sorted((self.distance(self.start, other), other) for other in range(count))[:NEIGHBOURS]])
        for _ in range(ROUNDS):
            if not (self._two_opt(candidates) | self._move_blocks(candidates)):
                break

    def _two_opt(self, candidates):
        improved = False
        tour = self.tour
        forward, backward = self._prefix()
        where = {node: place for place, node in enumerate(tour)}
        for i in range(1, self.last + 1):
            before = tour[i - 1]
            for node in candidates[before]:
                j = where[node]
                if j <= i or j > self.last:
                    continue
                after = tour[j + 1]
                delta = (self.cost(before, tour[j]) + self.cost(tour[i], after)
                         - self.cost(before, tour[i]) - self.cost(tour[j], after)
                         + (backward[j] - backward[i]) - (forward[j] - forward[i]))
                if delta < -1e-6:
                    tour[i:j + 1] = tour[i:j + 1][::-1]
                    forward, backward = self._prefix()
                    where = {node: place for place, node in enumerate(tour)}
                    before = tour[i - 1]
                    improved = True
        return improved

    def _move_blocks(self, candidates):
        improved = False
        for length in (1, 2, 3):
            i = 1
            while i + length - 1 <= self.last:
                if self._move_block(i, length, candidates):
                    improved = True
                i += 1
        return improved

    def _move_block(self, i, length, candidates):
        tour = self.tour
        block = tour[i:i + length]
        head, tail = block[0], block[-1]
        before, after = tour[i - 1], tour[i + length]
        inner_forward = sum(self.cost(a, b) for a, b in zip(block, block[1:]))
        inner_backward = sum(self.cost(b, a) for a, b in zip(block, block[1:]))
        removed = self.cost(before, head) + self.cost(tail, after) - self.cost(before, after)
        rest = tour[:i] + tour[i + length:]
        where = {node: place for place, node in enumerate(rest)}
        best = None
        for node in set(candidates[head] + candidates[tail]):
            if node in block:
                continue
            place = where[node]
            for p in (place - 1, place):
                # insert between rest[p] and rest[p + 1], inside the movable stretch
                if p < 0 or p + 1 > self.last + 1 - length or p + 1 >= len(rest):
                    continue
                x, y = rest[p], rest[p + 1]
                plain_cost = self.cost(x, head) + self.cost(tail, y)
                turned_cost = self.cost(x, tail) + self.cost(head, y) + inner_backward - inner_forward
                for turned, added in ((False, plain_cost), (True, turned_cost)):
                    delta = added - self.cost(x, y) - removed
                    if delta < -1e-6 and (best is None or delta < best[0]):
                        best = (delta, p, turned)
        if best is None:
            return False
        _, p, turned = best
        moved = block[::-1] if turned else block
        self.tour = rest[:p + 1] + moved + rest[p + 1:]
        return True

    def order(self):
        return [self.flops[node] for node in self.tour[1:-1]]

    def overlong(self, allowed):
        """The launch nodes whose new hop came out longer than the setup rule allows."""
        return {a for a, b in zip(self.tour, self.tour[1:])
                if a in allowed and (a, b) not in self.current and self.distance(a, b) > allowed[a] + 1e-6}


def _load_json(path, what):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        raise NdftError(109, f"cannot read {what} {path}: {error}")


def _liberty(view, view_path):
    paths = []
    for path in view.liberty:
        if not os.path.isabs(path) and not os.path.exists(path):
            path = os.path.join(os.path.dirname(os.path.abspath(view_path)), path)
        paths.append(path)
    return Library.read(paths)


def _centre(view, record):
    size = view.masters.get(record.master) or {}
    return (record.location[0] + (size.get("width") or 0) / 2, record.location[1] + (size.get("height") or 0) / 2)


class Reorder:
    def __init__(self, view, library, scandef, timing):
        self.view = view
        self.library = library
        self.scandef = scandef
        self.timing = timing
        self.sequentials = {plain(record.name): record for record in view.sequentials}
        self.records = {record["name"]: record for record in timing["elements"]}
        self.floor = plan_module.Floor(view.core, view.macros)

    def fail(self, message):
        raise NdftError(105, f"SCANDEF {self.scandef.source}: {message}")

    def segments(self, flops):
        by_name = {plain(flop.name): flop for flop in flops}
        chains = {}
        for record in self.scandef.chains:
            match = _SEGMENT.match(record.name)
            if not match:
                self.fail(f"chain {record.name} is not named chain<c>_seg<s>")
            chains.setdefault(int(match.group(1)), {})[int(match.group(2))] = record
        if len(chains) != self.view.constraints.chain_count:
            self.fail(f"{len(chains)} chains for a chain count of {self.view.constraints.chain_count}")

        seen = set()
        result = []
        for chain_index in sorted(chains):
            records = chains[chain_index]
            if sorted(records) != list(range(len(records))):
                self.fail(f"chain {chain_index} has segments {sorted(records)}")
            for index in range(len(records)):
                record = records[index]
                members = []
                for element in record.elements():
                    flop = by_name.get(plain(element.name))
                    if flop is None:
                        self.fail(f"{element.name} in {record.name} is not a scan flop that can be chained")
                    if flop.name in seen:
                        self.fail(f"{element.name} is listed twice")
                    seen.add(flop.name)
                    members.append(flop)
                groups = {flop.group.key for flop in members}
                if len(groups) != 1:
                    self.fail(f"{record.name} holds flops of several clock groups")
                group = members[0].group
                if record.partition and record.partition != group.name:
                    self.fail(f"{record.name} has partition {record.partition}, but its flops are in {group.name}")
                result.append(Segment(chain_index, index, record, group, members))
        missing = sorted(flop.name for flop in flops if flop.name not in seen)
        if missing:
            self.fail(f"{len(missing)} chainable flops are on no chain, for example {missing[0]}; "
                      f"a changed netlist needs restitch")
        return result

    def latch(self, name):
        record = self.sequentials.get(plain(name))
        if record is None:
            self.fail(f"{name} is not a sequential instance of the design")
        return record

    def trace(self, segment, chain_ports):
        """The current order of a segment, followed along its scan input nets."""
        view = self.view
        record = segment.record
        kind, name, pin = record.start
        if kind == "PIN":
            port = self._port(name)
            segment.start_net, chain_ports["inverted"] = changes_module.scan_in_net(view, self.library, port)
            chain_ports["scan_in"] = port
            segment.start_point = view.ports[port].position
        else:
            latch = self.latch(name)
            segment.start_net = latch.pins.get(pin or "Q")
            segment.start_point = _centre(view, latch)
            segment.start_element = latch

        # a scan input can hang behind buffers that the flow's repair put on the hop
        by_net = {}
        for flop in segment.flops:
            through = self.records.get(flop.name, {}).get("through") or []
            nets = [flop.net(flop.scan.scan_in)] + [buffer["input_net"] for buffer in through]
            for depth, net in enumerate(nets):
                by_net.setdefault(net, []).append((flop, through[:depth]))
        net = segment.start_net
        order = []
        while len(order) < len(segment.flops):
            found = by_net.get(net, [])
            if len(found) != 1:
                self.fail(f"{record.name}: {len(found)} of its flops take their scan input from net {net}; "
                          f"the scan inputs must be connected as the SCANDEF says")
            flop, buffers = found[0]
            if buffers and any(buffer["inst"].startswith("ndft_hold_") for buffer in buffers):
                self.fail(f"{flop.name} takes its scan input through delay cells of fix-hold, "
                          f"and reorder runs before fix-hold")
            order.append(flop)
            segment.sources[flop.name] = net
            segment.buffers[flop.name] = buffers
            net = flop.net(flop.scan.output)
        segment.order = order
        segment.end_net = net

        kind, name, pin = record.stop
        if kind == "PIN":
            port = self._port(name)
            chain_ports["scan_out"] = port
            segment.end_point = view.ports[port].position
            segment.end, segment.fixed = self._scan_out_terminal(port, net, segment)
        else:
            latch = self.latch(name)
            data_pin = pin or "D"
            through = self.records.get(latch.name, {}).get("through") or []
            if net not in [latch.pins.get(data_pin)] + [buffer["input_net"] for buffer in through]:
                self.fail(f"{record.name} ends on {name}/{data_pin}, which is not reached from the last flop's "
                          f"net {net}")
            segment.end = ("inst", latch.name, data_pin)
            segment.end_point = _centre(view, latch)
            segment.fixed = f"it launches into {latch.name}"
            segment.stop_latch = latch

    def _port(self, name):
        for port in self.view.ports:
            if plain(port) == plain(name):
                return port
        self.fail(f"port {name} is not in the design")

    def _scan_out_terminal(self, port, net, segment):
        """The pin that takes the last flop's output on its way to the scan-out port, walking back
        through the buffers and inverters there."""
        current = self.view.ports[port].net
        if current == net:
            return ("port", port, None), "the scan-out port is on its net"
        segment.end_inverted = False
        for _ in range(64):
            driver = self.view.driver(current)
            cell = self.view.cells.get(driver["inst"]) if driver and "inst" in driver else None
            library_cell = self.library.cells.get(cell.master) if cell else None
            role = library_cell.is_buffer_or_inverter() if library_cell else None
            if role is None:
                break
            if segment.end_driver is None:
                segment.end_driver = (driver["inst"], cell.master)
                # the tool's own buffer moves with the last flop, so the segment is still costed to the port
                if driver["inst"] == f"ndft_sobuf_{segment.chain}":
                    segment.scan_out_buffer = (driver["inst"], cell.master)
            segment.end_inverted ^= role == "inverter"
            input_pin = library_cell.inputs()[0].name
            current = cell.net(input_pin)
            if current == net:
                return ("inst", driver["inst"], input_pin), ""
        self.fail(f"scan-out port {port} is not reached from the last flop of {segment.record.name} "
                  f"through buffers and inverters")


def trace_chains(view, library, flops, scandef, timing):
    work = Reorder(view, library, scandef, timing)
    chains = {}
    for segment in work.segments(flops):
        entry = chains.setdefault(segment.chain, {"segments": []})
        entry["segments"].append(segment)
        work.trace(segment, entry)
    for index, entry in chains.items():
        if "scan_in" not in entry or "scan_out" not in entry:
            work.fail(f"chain {index} does not run from a scan-in port to a scan-out port")
    return work, chains


def reorder_segments(work, chains, margin):
    view = work.view
    model = HopModel(work.timing, margin)
    segments = [segment for chain in chains.values() for segment in chain["segments"]]
    model.calibrate(segments)
    rows = []
    for segment in segments:
        old = list(segment.order)
        tour = Tour(segment, work.floor, model, view.dbu, keep_last=bool(segment.fixed))
        wire_before, risky_before = tour.figures()
        note = ""
        held = 0
        if segment.record.ordered:
            note = "kept whole: it holds ORDERED runs"
        else:
            # a hop is held back when an order found without the setup rule makes it overlong and this one does not
            if tour.allowed:
                unguarded = Tour(segment, work.floor, model, view.dbu, keep_last=bool(segment.fixed),
                                 guard_setup=False)
                unguarded.improve()
                tour.improve()
                held = len(unguarded.overlong(tour.allowed) - tour.overlong(tour.allowed))
            else:
                tour.improve()
            segment.order = tour.order()
            if segment.fixed:
                note = f"last flop kept: {segment.fixed}"
        wire_after, risky_after = tour.figures()
        segment.row = {
            "segment": segment.record.name,
            "group": segment.group.name,
            "flops": len(old),
            "note": note,
            "wire_before_um": round(wire_before, 1),
            "wire_after_um": round(wire_after, 1),
            "short_hops_before": risky_before,
            "short_hops_after": risky_after,
            "setup_held": held,
        }
    return [segment.row for segment in segments]


def buffer_removal(buffers):
    """Buffers that fed a scan input from its old predecessor go with the hop, from the scan
    input back, as long as each drives nothing else; the repair they made was for that hop."""
    edits = []
    removed = []
    for buffer in buffers:
        if buffer["loads"] != 1:
            break
        edits += [("disconnect", buffer["inst"], buffer["input"]), ("disconnect", buffer["inst"], buffer["output"]),
                  ("remove_inst", buffer["inst"]), ("remove_net", buffer["output_net"])]
        removed.append((buffer["inst"], buffer["master"]))
    return edits, removed


def connection_edits(chains):
    """SI reconnections for every hop that changed, and the end of each segment."""
    edits = []
    removed = []
    for chain_index in sorted(chains):
        for segment in chains[chain_index]["segments"]:
            net = segment.start_net
            for flop in segment.order:
                if segment.sources[flop.name] != net:
                    edits.append(("disconnect", flop.name, flop.scan.scan_in))
                    more, gone = buffer_removal(segment.buffers[flop.name])
                    edits += more
                    removed += gone
                    edits.append(("connect", flop.name, flop.scan.scan_in, net))
                    flop.sequential.pins[flop.scan.scan_in] = net
                    segment.reconnected += 1
                net = flop.net(flop.scan.output)
            kind, inst, pin = segment.end
            if kind == "inst" and segment.end_net != net:
                edits.append(("disconnect", inst, pin))
                edits.append(("connect", inst, pin, net))
                segment.reconnected += 1
            segment.row["reconnected"] = segment.reconnected
    return edits, removed


def scan_out_buffer_moves(view, chains):
    """The tool's scan-out buffer of each chain whose last flop changed, placed beside the new one
    by the stitch's rule; the Tcl side legalizes it with every other instance locked."""
    edits = []
    for chain_index in sorted(chains):
        segment = chains[chain_index]["segments"][-1]
        last = segment.order[-1]
        if segment.scan_out_buffer is None or last.net(last.scan.output) == segment.end_net:
            continue
        name, master = segment.scan_out_buffer
        if (view.masters.get(master) or {}).get("width") is None:
            raise NdftError(109, f"scan view {view.source}: master {master} of {name} has no size in masters")
        x, y, orientation = changes_module.latch_location(view, last, master)
        edits.append(("place", name, x, y, orientation, "PLACED"))
        segment.row["note"] = f"{name} moved beside {last.name}"
    return edits


def assemble(view, library, flops, chains):
    """The reordered chains as the plan objects that the SCANDEF, STIL and report writers take."""
    plan = plan_module.Plan(flops, view.constraints.chain_count)
    latch_pins = {}
    for chain_index in sorted(chains):
        entry = chains[chain_index]
        segments = [plan_module.Segment(segment.group, segment.order,
                                        [[plain(element.name) for element in run] for run in segment.record.ordered])
                    for segment in entry["segments"]]
        chain = plan_module.Chain(segments)
        chain.index = chain_index
        chain.scan_in = entry["scan_in"]
        chain.scan_out = entry["scan_out"]
        chain.scan_in_inverted = entry["inverted"]
        chain.start_net = entry["segments"][0].start_net
        last = entry["segments"][-1]
        chain.end_net = last.order[-1].net(last.order[-1].scan.output)
        chain.scan_out_buffer = last.end_driver
        chain.scan_out_inverted = last.end_inverted
        chain.latches = []
        for index, segment in enumerate(entry["segments"][:-1]):
            record = segment.stop_latch
            launch = segment.order[-1]
            capture = entry["segments"][index + 1].order[0]
            phase, side = lockup.latch_side(launch.edge, capture.edge, launch.clock.inverted)
            if (record.master, side) not in latch_pins:
                latch_pins[(record.master, side)] = lockup.check_lockup_master(library, view, record.master, side)
            latch = lockup.Latch(record.name, record.master, latch_pins[(record.master, side)], chain, launch,
                                 capture, phase, side)
            latch.location = (record.location[0], record.location[1], record.orientation)
            chain.latches.append(latch)
        chain.wire = _wire(view, plan_module.Floor(view.core, view.macros), chain)
        plan.chains.append(chain)
    return plan


def _wire(view, floor, chain):
    previous = view.ports[chain.scan_in].position
    wire = 0.0
    for flop in chain.flops:
        if previous is not None:
            wire += floor.distance(previous, flop.centre)
        previous = flop.centre
    end = view.ports[chain.scan_out].position
    if end is not None and previous is not None:
        wire += floor.distance(previous, end)
    return wire


def check(plan, chains):
    """The reorder keeps membership, lengths, segments, latches and edge order."""
    for chain in plan.chains:
        for index, segment in enumerate(chains[chain.index]["segments"]):
            if sorted(flop.name for flop in segment.order) != sorted(flop.name for flop in segment.flops):
                raise NdftError(111, f"{segment.record.name} changed its members")
        edges = [flop.edge for flop in chain.flops]
        if any(pair == ("R", "F") for pair in zip(edges, edges[1:])):
            raise NdftError(111, f"chain {chain.index} holds a rising-to-falling hop")
        for index, latch in enumerate(chain.latches):
            if latch.launch is not chain.segments[index].flops[-1]:
                raise NdftError(111, f"latch {latch.name} lost its launch flop")


def run_plan(args):
    started = time.perf_counter()
    view = view_module.load(args.view)
    library = _liberty(view, args.view)
    timing = _load_json(args.timing, "shift timing")
    scandef = ScanDef.read(args.scandef)

    validate.check_constraints(view, library)
    analysis = clocks.ClockAnalysis(view, library)
    flops, exclusions = classify.Classifier(view, library, analysis).run()
    validate.check_counts(view, flops)
    validate.check_arrivals(view, flops)

    work, chains = trace_chains(view, library, flops, scandef, timing)
    margin = view.constraints.hold_margin or 0.0
    rows = reorder_segments(work, chains, margin)
    edits, removed = connection_edits(chains)
    edits += scan_out_buffer_moves(view, chains)

    plan = assemble(view, library, flops, chains)
    check(plan, chains)
    stil_writer.annotate_inversions(plan)

    latch_names = {plain(latch.name) for chain in plan.chains for latch in chain.latches}
    exclusions = [item for item in exclusions if plain(item.name) not in latch_names]
    change_list = changes_module.ChangeList()
    change_list.header = [f"# ndft {__version__}", "# command: reorder",
                          f"# input {changes_module.fingerprint(view.input)}"]
    change_list.edits = edits
    change_list.removed = removed
    seconds = time.perf_counter() - started
    report = report_module.build(plan, exclusions, change_list, view, library, "reorder", {"plan": seconds})
    report["reorder"] = {"margin_ns": margin, "segments": rows, "edits": len(edits),
                         "reconnected": sum(row["reconnected"] for row in rows),
                         "setup_critical_ns": SETUP_CRITICAL_NS, "setup_ps_per_um": SETUP_PS_PER_UM,
                         "setup_held": sum(row["setup_held"] for row in rows)}

    os.makedirs(args.out_dir, exist_ok=True)
    staging = tempfile.mkdtemp(prefix=".ndft-reorder-", dir=args.out_dir)
    try:
        changes_module.write(change_list, os.path.join(staging, "edits.tcl"))
        scandef_writer.write(plan, view.design, os.path.join(staging, "scan.def"))
        stil_writer.write(plan, view, os.path.join(staging, "scan.stil"), analysis.other_clock_ports)
        with open(os.path.join(staging, "plan.json"), "w") as stream:
            json.dump(plan_module.record(plan), stream, indent=1)
            stream.write("\n")
        write_report(report, staging)
        for name in os.listdir(staging):
            os.replace(os.path.join(staging, name), os.path.join(args.out_dir, name))
    finally:
        shutil.rmtree(staging, ignore_errors=True)
    before = sum(row["short_hops_before"] for row in rows)
    after = sum(row["short_hops_after"] for row in rows)
    print(f"ndft: reorder: {report['reorder']['reconnected']} scan inputs reconnected in {len(rows)} segments, "
          f"hops short of the hold margin {before} -> {after} (estimated), "
          f"{report['reorder']['setup_held']} hops held back for functional setup")
    return 0


def _scene_figures(timing, margin):
    figures = {}
    for scene in timing["scenes"]:
        holds = [record["hold"][scene]["slack"] for record in timing["elements"] if scene in record["hold"]]
        figures[scene] = {
            "endpoints": len(holds),
            "worst_hold_ns": round(min(holds), 4) if holds else None,
            "below_margin": sum(1 for value in holds if value < margin),
            "hold_failing": sum(1 for value in holds if value < 0),
        }
    return figures


def run_measured(args):
    report_path = os.path.join(args.out_dir, "report.json")
    report = _load_json(report_path, "report")
    margin = report["reorder"]["margin_ns"]
    before = _load_json(os.path.join(args.out_dir, "timing_before.json"), "shift timing")
    after = _load_json(args.timing, "shift timing")
    report["reorder"]["measured"] = {"before": _scene_figures(before, margin), "after": _scene_figures(after, margin)}
    report["summary"]["step_seconds"]["total"] = round(args.seconds, 3)
    failing = []
    for record in after["elements"]:
        for scene, hold in record["hold"].items():
            if hold["slack"] < 0:
                failing.append({"path": f"{hold['from']} -> {record['name']}/{record['input']}", "corner": scene,
                                "slack": round(hold["slack"], 4),
                                "reason": "left for fix-hold"})
    report["shift_paths"] = failing
    write_report(report, args.out_dir)
    return 0


def write_report(report, folder):
    with open(os.path.join(folder, "report.json"), "w") as stream:
        json.dump(report, stream, indent=1)
        stream.write("\n")
    with open(os.path.join(folder, "report.txt"), "w") as stream:
        stream.write(report_module.text(report) + "\n" + reorder_text(report["reorder"]))


def _ps(value):
    return "-" if value is None else f"{value * 1000:.1f}"


def reorder_text(section):
    lines = ["Reorder", f"  hold margin {section['margin_ns'] * 1000:.1f} ps, "
                        f"{section['reconnected']} scan inputs reconnected",
             f"  {section['setup_held']} {'hop' if section['setup_held'] == 1 else 'hops'} held back for functional setup ("
             f"{section['setup_critical_ns'] * 1000:.1f} ps of slack kept, {section['setup_ps_per_um']:.1f} ps per um)"]
    rows = [(row["segment"], row["flops"], f"{row['wire_before_um']:.1f}", f"{row['wire_after_um']:.1f}",
             row["short_hops_before"], row["short_hops_after"], row["setup_held"], row["reconnected"], row["note"])
            for row in section["segments"]]
    lines += ["  " + line for line in _table(["segment", "flops", "wire before (um)", "wire after (um)",
                                              "short hops before", "short hops after", "setup held",
                                              "reconnected", "note"], rows)]
    if "measured" in section:
        lines += ["", "Shift hold at the scan inputs"]
        rows = []
        for moment in ("before", "after"):
            for scene, figures in section["measured"][moment].items():
                rows.append((moment, scene, figures["endpoints"], _ps(figures["worst_hold_ns"]),
                             figures["below_margin"], figures["hold_failing"]))
        lines += ["  " + line for line in _table(["", "corner", "scan inputs", "worst hold (ps)", "below margin",
                                                  "failing"], rows)]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python -m ndft.reorder")
    steps = parser.add_subparsers(dest="step", required=True)
    plan = steps.add_parser("plan")
    for option in ("--view", "--timing", "--scandef", "--out-dir"):
        plan.add_argument(option, required=True)
    plan.set_defaults(handler=run_plan)
    measured = steps.add_parser("measured")
    measured.add_argument("--out-dir", required=True)
    measured.add_argument("--timing", required=True)
    measured.add_argument("--seconds", type=float, default=0.0)
    measured.set_defaults(handler=run_measured)
    try:
        args = parser.parse_args(argv)
        return args.handler(args)
    except NdftError as error:
        print(error.line(), file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
