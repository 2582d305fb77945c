import bisect
import os
import re

from ndft import NdftError
from ndft import plan as plan_module
from ndft.plan import natural_key, scan_ports
from ndft.report import _table

_SEGMENT = re.compile(r"^chain(\d+)_seg(\d+)$")


def plain(name):
    return name.replace("\\", "") if name is not None else None


# the previous run

class PreviousSegment:
    def __init__(self, name, partition, names, ordered):
        self.name = name
        self.partition = partition
        self.names = names
        self.ordered = ordered


class PreviousChain:
    def __init__(self, index, scan_in, scan_out, segments):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.segments = segments

    @property
    def names(self):
        return [name for segment in self.segments for name in segment.names]


def read_previous(scandef, stil, view):
    """The previous chains, with each segment's flops in the STIL's shift order."""
    def fail(message):
        raise NdftError(105, message)

    source = scandef.source
    if plain(scandef.design) != plain(view.design):
        fail(f"SCANDEF {source} is for design {scandef.design}, not {view.design}")

    records = {}
    for record in scandef.chains:
        match = _SEGMENT.match(record.name)
        if not match:
            fail(f"SCANDEF {source}: chain {record.name} is not named chain<c>_seg<s>")
        records.setdefault(int(match.group(1)), {})[int(match.group(2))] = record
    count = view.constraints.chain_count
    if sorted(records) != list(range(count)):
        fail(f"SCANDEF {source} holds chains {sorted(records)}, but set_chain_count is {count}; "
             f"a new chain count needs the stitch")
    names = {chain.name for chain in stil.chains}
    wanted = {f"chain{index}" for index in records}
    if names != wanted:
        extra = sorted(names - wanted)
        missing = sorted(wanted - names)
        fail(f"STIL {stil.source} " + (f"lacks {missing[0]} of the SCANDEF" if missing
                                        else f"holds {extra[0]}, which the SCANDEF does not"))

    seen = set()
    chains = []
    for index in range(count):
        segments = records[index]
        if sorted(segments) != list(range(len(segments))):
            fail(f"SCANDEF {source}: chain {index} has segments {sorted(segments)}, not 0 to {len(segments) - 1}")
        first, last = segments[0], segments[len(segments) - 1]
        if first.start is None or first.start[0] != "PIN":
            fail(f"SCANDEF {source}: {first.name} does not start at a scan-in port")
        if last.stop is None or last.stop[0] != "PIN":
            fail(f"SCANDEF {source}: {last.name} does not stop at a scan-out port")
        scan_in, scan_out = plain(first.start[1]), plain(last.stop[1])

        stil_chain = stil.chain(f"chain{index}")
        if plain(stil_chain.scan_in) != scan_in:
            fail(f"STIL {stil.source}: chain{index} starts at {stil_chain.scan_in}, the SCANDEF at {scan_in}")
        if plain(stil_chain.scan_out) != scan_out:
            fail(f"STIL {stil.source}: chain{index} ends at {stil_chain.scan_out}, the SCANDEF at {scan_out}")

        cells = [plain(name) for name in stil_chain.cell_names]
        if stil_chain.length is not None and stil_chain.length != len(cells):
            fail(f"STIL {stil.source}: chain{index} has ScanLength {stil_chain.length} but {len(cells)} ScanCells")
        position = 0
        previous_segments = []
        for number in range(len(segments)):
            record = segments[number]
            members = [plain(element.name) for element in record.elements()]
            if len(set(members)) != len(members):
                twice = sorted({name for name in members if members.count(name) > 1})[0]
                fail(f"SCANDEF {source}: {twice} is listed twice")
            if record.max_bits is not None and record.max_bits != len(members):
                fail(f"SCANDEF {source}: {record.name} has MAXBITS {record.max_bits} but {len(members)} flops")
            order = cells[position:position + len(members)]
            if sorted(order) != sorted(members):
                stray = sorted(set(order) - set(members)) or sorted(set(members) - set(order))
                fail(f"STIL {stil.source}: the ScanCells of chain{index} do not hold the flops of {record.name} "
                     f"segment after segment (for example {stray[0] if stray else '?'})")
            places = {name: offset for offset, name in enumerate(order)}
            ordered = []
            for run in record.ordered:
                run_names = [plain(element.name) for element in run]
                where = [places[name] for name in run_names]
                if where != list(range(where[0], where[0] + len(where))):
                    fail(f"STIL {stil.source}: an ORDERED list of {record.name} is not consecutive and in its "
                         f"order in chain{index} (it starts at {run_names[0]})")
                ordered.append(run_names)
            for name in order:
                if name in seen:
                    fail(f"SCANDEF {source}: {name} is listed twice")
                seen.add(name)
            previous_segments.append(PreviousSegment(record.name, record.partition, order, ordered))
            position += len(members)
        if position != len(cells):
            fail(f"STIL {stil.source}: chain{index} lists {len(cells)} cells, its SCANDEF segments {position} flops")
        chains.append(PreviousChain(index, scan_in, scan_out, previous_segments))

    # the chains keep their ports, so the ports must be this design's
    scan_in, scan_out = scan_ports(view)
    for kind, design_ports, used in (("scan-in", scan_in, [chain.scan_in for chain in chains]),
                                     ("scan-out", scan_out, [chain.scan_out for chain in chains])):
        by_plain = {plain(port): port for port in design_ports}
        for port in used:
            if port not in by_plain:
                fail(f"SCANDEF {source}: the chains use {port}, which is not a {kind} port of the design")
        if len(set(used)) != len(used):
            fail(f"SCANDEF {source}: two chains share a {kind} port")
    in_ports = {plain(port): port for port in scan_in}
    out_ports = {plain(port): port for port in scan_out}
    for chain in chains:
        chain.scan_in = in_ports[chain.scan_in]
        chain.scan_out = out_ports[chain.scan_out]

    # chain c is the chain of the c-th scan-in port, as the stitch numbers them
    for chain in chains:
        expected = scan_in[chain.index] if chain.index < len(scan_in) else None
        if chain.scan_in != expected:
            fail(f"SCANDEF {source}: chain{chain.index} starts at {plain(chain.scan_in)}, but the scan-in port of "
                 f"chain {chain.index} in natural order is {plain(expected)}")
    return chains


def check_out_dir(out_dir, scandef, stil):
    """NDFT-105 where the out-dir, whose outputs are replaced, holds a previous file by any path."""
    if not os.path.isdir(out_dir):
        return
    for kind, path in (("SCANDEF", scandef), ("STIL", stil)):
        folders = {os.path.dirname(os.path.abspath(path)), os.path.dirname(os.path.realpath(path))}
        for folder in folders:
            if os.path.isdir(folder) and os.path.samefile(folder, out_dir):
                raise NdftError(105, f"the previous {kind} {path} lies in the out-dir {out_dir}, whose outputs are "
                                     f"replaced")


def check_fresh(view):
    for name in [sequential.name for sequential in view.sequentials] + list(view.cells):
        if plain(name).startswith("ndft_"):
            raise NdftError(105, f"the design already holds {name}, a cell of the tool; restitch takes the placed "
                                 f"database of the new netlist before any stitch")


# working chains

class Origin:
    """Where a kept flop came from: its previous chain, its run and its place in the run."""

    def __init__(self, chain, run, rank):
        self.chain = chain
        self.run = run
        self.rank = rank


class Part:
    def __init__(self, group, flops):
        self.group = group
        self.flops = flops


class Work:
    def __init__(self, index, scan_in, scan_out, parts):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.parts = parts
        self.quota = None

    @property
    def length(self):
        return sum(len(part.flops) for part in self.parts)

    @property
    def room(self):
        return self.quota - self.length

    @property
    def flops(self):
        return [flop for part in self.parts for flop in part.flops]

    def holds(self, key):
        return any(part.group.key == key for part in self.parts)

    def normalize(self):
        parts = []
        for part in self.parts:
            if not part.flops:
                continue
            if parts and parts[-1].group.key == part.group.key:
                parts[-1].flops.extend(part.flops)
            else:
                parts.append(part)
        self.parts = parts


def _lis(values):
    tails = []
    for value in values:
        place = bisect.bisect_left(tails, value)
        if place == len(tails):
            tails.append(value)
        else:
            tails[place] = value
    return len(tails)


class Restitch:
    def __init__(self, view, flops, exclusions, previous, sources=("", "")):
        self.view = view
        self.sources = sources
        self.flops = flops
        self.previous = previous
        self.floor = plan_module.Floor(view.core, view.macros)
        self.by_name = {flop.name: flop for flop in flops}
        self.by_plain = {plain(flop.name): flop for flop in flops}
        self.left_off = {plain(item.name): item for item in exclusions}
        self.origins = {}
        self.removed = []
        self.regrouped = []
        self.sorted_chains = set()
        self.kept_order = {}
        self.chains = []
        self.cache = {}

    # matching and closing over

    def match(self):
        kept = 0
        for chain in self.previous:
            parts = []
            for number, segment in enumerate(chain.segments):
                chainable = [self.by_plain[name] for name in segment.names if name in self.by_plain]
                for name in segment.names:
                    if name not in self.by_plain:
                        item = self.left_off.get(name)
                        self.removed.append({"name": name, "from_chain": chain.index,
                                             "reason": item.reason if item else "not_in_design"})
                if not chainable:
                    continue
                counts = {}
                for flop in chainable:
                    counts[flop.group.key] = counts.get(flop.group.key, 0) + 1
                best = max(counts.values())
                tied = [flop.group for flop in chainable if counts[flop.group.key] == best]
                named = [group for group in tied if plain(group.name) == plain(segment.partition)]
                group = (named or tied)[0]
                members = []
                for flop in chainable:
                    if flop.group.key == group.key:
                        self.origins[flop.name] = Origin(chain.index, (chain.index, number), len(members))
                        members.append(flop)
                    else:
                        self.regrouped.append((flop, chain.index, segment.partition))
                kept += len(members)
                parts.append(Part(members[0].group, members))
            work = Work(chain.index, chain.scan_in, chain.scan_out, parts)
            work.normalize()
            edges = [part.group.edge for part in work.parts]
            if any(pair == ("R", "F") for pair in zip(edges, edges[1:])):
                work.parts.sort(key=lambda part: 0 if part.group.edge == "F" else 1)
                work.normalize()
                self.sorted_chains.add(chain.index)
            self.kept_order[chain.index] = [flop.name for flop in work.flops]
            self.chains.append(work)
        if kept + len(self.regrouped) == 0:
            raise NdftError(105, f"no flop of the previous SCANDEF {self.sources[0]} and STIL {self.sources[1]} is a "
                                 f"chainable flop of the design; they belong to another block or naming, and the "
                                 f"stitch must be used")
        self.kept = kept
        self.kept_counts = {work.index: work.length for work in self.chains}

    def quotas(self, plan):
        ranked = sorted(self.chains, key=lambda work: (-work.length, work.index))
        for place, work in enumerate(ranked):
            work.quota = plan.balanced if place < plan.long_chains else plan.balanced - 1

    # costs

    def point(self, element):
        if element is None:
            return None
        if isinstance(element, str):
            return self.view.ports[element].position
        return element.centre

    def distance(self, p, q):
        if p is None or q is None:
            return 0.0
        key = (p, q) if p <= q else (q, p)
        value = self.cache.get(key)
        if value is None:
            value = self.floor.distance(p, q)
            if len(self.cache) > 2000000:
                self.cache.clear()
            self.cache[key] = value
        return value

    def cost(self, before, first, last, after):
        a, b = self.point(before), self.point(after)
        return self.distance(a, first.centre) + self.distance(last.centre, b) - self.distance(a, b)

    def positions(self, work, group):
        """Insertion places for a block of a group on a chain: (part index, offset, new part, before, after)."""
        places = []
        flops = work.flops
        start = 0
        key = group.key
        for number, part in enumerate(work.parts):
            if part.group.key == key:
                for offset in range(len(part.flops) + 1):
                    at = start + offset
                    before = flops[at - 1] if at > 0 else work.scan_in
                    after = flops[at] if at < len(flops) else work.scan_out
                    places.append((number, offset, False, before, after))
            start += len(part.flops)
        if places:
            return places

        # a new segment where F stays ahead of R
        leading = sum(1 for part in work.parts if part.group.edge == "F")
        gaps = range(0, leading + 1) if group.edge == "F" else range(leading, len(work.parts) + 1)
        start = 0
        bounds = []
        for part in work.parts:
            bounds.append(start)
            start += len(part.flops)
        bounds.append(start)
        for gap in gaps:
            at = bounds[gap]
            before = flops[at - 1] if at > 0 else work.scan_in
            after = flops[at] if at < len(flops) else work.scan_out
            places.append((gap, 0, True, before, after))
        return places

    def best(self, candidates, group, first, last):
        """The cheapest place over the candidate chains, as (cost, chain, place)."""
        found = None
        for work in candidates:
            for place in self.positions(work, group):
                value = self.cost(place[3], first, last, place[4])
                if found is None or value < found[0]:
                    found = (value, work, place)
        return found

    def best_single(self, candidates, flop):
        """best() for one flop, pruned by the Manhattan bound, which a detour only lengthens."""
        x, y = flop.centre

        def manhattan(point):
            return abs(point[0] - x) + abs(point[1] - y) if point is not None else 0.0

        entries = []
        for order, work in enumerate(candidates):
            for rank, place in enumerate(self.positions(work, flop.group)):
                a, b = self.point(place[3]), self.point(place[4])
                bound = manhattan(a) + manhattan(b) - self.distance(a, b)
                entries.append((bound, order, rank, work, place))
        entries.sort(key=lambda entry: entry[0])
        found = None
        for bound, order, rank, work, place in entries:
            if found is not None and bound > found[0]:
                break
            value = self.cost(place[3], flop, flop, place[4])
            if found is None or (value, order, rank) < (found[0], found[3], found[4]):
                found = (value, work, place, order, rank)
        return found[:3]

    def insert(self, work, place, group, flops):
        number, offset, new_part, _, _ = place
        if new_part:
            work.parts.insert(number, Part(group, list(flops)))
        else:
            part = work.parts[number]
            part.flops[offset:offset] = flops

    # tails and new flops

    def whole_run(self, work, excess):
        """The kept run of exactly the excess, nearest the scan-out port, that another chain of its group takes."""
        runs = []
        for part in work.parts:
            for flop in part.flops:
                run = self.origins[flop.name].run
                if runs and runs[-1][0] == run:
                    runs[-1][2].append(flop)
                else:
                    runs.append((run, part, [flop]))
        for run, part, flops in reversed(runs):
            if len(flops) != excess:
                continue
            if any(other is not work and other.room >= excess and other.holds(part.group.key)
                   for other in self.chains):
                return part, flops
        return None

    def shed(self):
        for work in sorted(self.chains, key=lambda item: item.index):
            excess = work.length - work.quota
            if excess <= 0:
                continue

            # a whole run of exactly the excess moves before a tail is cut
            found = self.whole_run(work, excess)
            if found is not None:
                part, flops = found
                leaving = {flop.name for flop in flops}
                part.flops = [flop for flop in part.flops if flop.name not in leaving]
                work.normalize()
                self.place_block(part.group, flops)
                continue

            pieces = []
            while excess > 0:
                part = work.parts[-1]
                take = min(excess, len(part.flops))
                pieces.insert(0, Part(part.group, part.flops[len(part.flops) - take:]))
                del part.flops[len(part.flops) - take:]
                if not part.flops:
                    work.parts.pop()
                excess -= take
            for piece in pieces:
                self.place_block(piece.group, piece.flops)

    def place_block(self, group, flops):
        remaining = list(flops)
        while remaining:
            candidates = [work for work in self.chains if work.room > 0]
            if not candidates:
                raise NdftError(111, "no chain has room for a tail, although the quotas add up to N")
            holding = [work for work in candidates if work.holds(group.key)]
            pool = holding or candidates
            whole = [work for work in pool if work.room >= len(remaining)]
            if whole:
                _, work, place = self.best(whole, group, remaining[0], remaining[-1])
                self.insert(work, place, group, remaining)
                return
            most = max(work.room for work in pool)
            work = next(work for work in pool if work.room == most)
            front, remaining = remaining[:most], remaining[most:]
            _, work, place = self.best([work], group, front[0], front[-1])
            self.insert(work, place, group, front)

    def place_new(self):
        placed = {flop.name for work in self.chains for flop in work.flops}
        newcomers = [flop for flop in self.flops if flop.name not in placed]
        by_group = {}
        for flop in newcomers:
            by_group.setdefault(flop.group.key, []).append(flop)
        groups = []
        for key, members in by_group.items():
            centre = (sum(flop.centre[0] for flop in members) / len(members),
                      sum(flop.centre[1] for flop in members) / len(members))
            holders = sum(1 for work in self.chains if work.room > 0 and work.holds(key))
            groups.append((0 if members[0].edge == "F" else 1, holders, self.floor.curve(centre),
                           members[0].group.name, key))
        groups.sort()
        self.newcomers = set()
        for *_, key in groups:
            members = sorted(by_group[key], key=lambda flop: (self.floor.curve(flop.centre), natural_key(flop.name)))
            for flop in members:
                candidates = [work for work in self.chains if work.room > 0]
                if not candidates:
                    raise NdftError(111, "no chain has room for a new flop, although the quotas add up to N")
                holding = [work for work in candidates if work.holds(key)]
                _, work, place = self.best_single(holding or candidates, flop)
                self.insert(work, place, flop.group, [flop])
                self.newcomers.add(flop.name)

    def path_length(self, before, flops, after):
        total = 0.0
        previous = self.point(before)
        for flop in flops:
            total += self.distance(previous, flop.centre)
            previous = flop.centre
        return total + self.distance(previous, self.point(after))

    def order_stretches(self):
        for work in self.chains:
            flops = work.flops
            start = 0
            for part in work.parts:
                offset = 0
                while offset < len(part.flops):
                    if part.flops[offset].name not in self.newcomers:
                        offset += 1
                        continue
                    end = offset
                    while end < len(part.flops) and part.flops[end].name in self.newcomers:
                        end += 1
                    if end - offset >= 2:
                        at, stop = start + offset, start + end
                        before = flops[at - 1] if at > 0 else work.scan_in
                        after = flops[stop] if stop < len(flops) else work.scan_out
                        stretch = part.flops[offset:end]
                        begin = self.point(before) or stretch[0].centre
                        ordered = plan_module.order_segment(stretch, begin, self.point(after), self.floor)
                        if self.path_length(before, ordered, after) < self.path_length(before, stretch, after):
                            part.flops[offset:end] = ordered
                            flops[at:stop] = ordered
                    offset = end
                start += len(part.flops)

    # the plan

    def ordered_lists(self, flops):
        lists = []
        current = []
        for flop in flops:
            origin = self.origins.get(flop.name)
            if current:
                last = self.origins[current[-1].name]
                if origin is not None and origin.run == last.run and origin.rank == last.rank + 1:
                    current.append(flop)
                    continue
                if len(current) >= 2:
                    lists.append([plain(item.name) for item in current])
            current = [flop] if origin is not None else []
        if len(current) >= 2:
            lists.append([plain(item.name) for item in current])
        return lists

    def build_plan(self, plan):
        chains = []
        for work in sorted(self.chains, key=lambda item: item.index):
            work.normalize()
            segments = [plan_module.Segment(part.group, list(part.flops), self.ordered_lists(part.flops))
                        for part in work.parts]
            chain = plan_module.Chain(segments)
            chain.index = work.index
            chain.scan_in = work.scan_in
            chain.scan_out = work.scan_out
            chain.wire = self.path_length(work.scan_in, chain.flops, work.scan_out)
            chains.append(chain)
        plan.chains = chains
        plan.floor = self.floor
        return plan

    # figures

    def figures(self, plan, scandef_path, stil_path):
        where = {}
        position = {}
        for chain in plan.chains:
            for place, flop in enumerate(chain.flops):
                where[flop.name] = chain.index
                position[flop.name] = place

        in_order = 0
        for previous in self.previous:
            old = {name: place for place, name in
                   enumerate(flop.name for flop in (self.by_plain.get(n) for n in previous.names)
                             if flop is not None and flop.name in self.origins)}
            chain = plan.chains[previous.index]
            in_order += _lis([old[flop.name] for flop in chain.flops if flop.name in old])

        runs = {}
        for name, origin in self.origins.items():
            runs.setdefault(origin.run, []).append(name)
        split = moved_whole = inserted = 0
        for run, names in runs.items():
            names.sort(key=lambda name: self.origins[name].rank)
            homes = {where[name] for name in names}
            if len(homes) > 1:
                split += 1
            elif homes != {run[0]}:
                moved_whole += 1
            if any(where[first] == where[second] and position[second] != position[first] + 1
                   for first, second in zip(names, names[1:])):
                inserted += 1

        moved = []
        for name, origin in sorted(self.origins.items(), key=lambda item: natural_key(item[0])):
            if where[name] != origin.chain:
                moved.append({"name": name, "group": self.by_name[name].group.name, "from_chain": origin.chain,
                              "to_chain": where[name]})
        regrouped = [{"name": flop.name, "previous_group": previous, "group": flop.group.name,
                      "from_chain": chain, "to_chain": where[flop.name]}
                     for flop, chain, previous in sorted(self.regrouped, key=lambda item: natural_key(item[0].name))]
        regrouped_names = {flop.name for flop, _, _ in self.regrouped}
        new = [{"name": flop.name, "group": flop.group.name, "chain": where[flop.name]}
               for flop in sorted(self.flops, key=lambda flop: natural_key(flop.name))
               if flop.name not in self.origins and flop.name not in regrouped_names]

        rows = []
        for previous in self.previous:
            chain = plan.chains[previous.index]
            rows.append({
                "chain": previous.index,
                "previous_length": len(previous.names),
                "kept": self.kept_counts[previous.index],
                "removed": sum(1 for item in self.removed if item["from_chain"] == previous.index),
                "moved_out": sum(1 for item in moved if item["from_chain"] == previous.index),
                "moved_in": sum(1 for item in moved if item["to_chain"] == previous.index),
                "new": sum(1 for flop in chain.flops if flop.name not in self.origins),
                "quota": next(work.quota for work in self.chains if work.index == previous.index),
                "length": chain.length,
            })
        listed = sum(len(previous.names) for previous in self.previous)
        return {
            "previous": {"scandef": scandef_path, "stil": stil_path, "flops": listed},
            "kept": self.kept,
            "removed": len(self.removed),
            "new": len(new),
            "regrouped": len(self.regrouped),
            "kept_in_order": in_order,
            "kept_in_order_share": round(in_order / self.kept, 4) if self.kept else 0.0,
            "runs": len(runs),
            "runs_split": split,
            "runs_moved": moved_whole,
            "runs_with_insertions": inserted,
            "flops_moved": len(moved),
            "chains": rows,
            "moved_flops": moved,
            "regrouped_flops": regrouped,
            "removed_flops": sorted(self.removed, key=lambda item: natural_key(item["name"])),
            "new_flops": new,
        }

    def check(self, plan, section):
        """The three properties of the plan; a failure is an internal fault."""
        excess = sum(max(0, self.kept_counts[work.index] - work.quota) for work in self.chains)
        if section["flops_moved"] != excess:
            raise NdftError(111, f"{section['flops_moved']} kept flops changed chains, "
                                 f"but the quotas needed {excess} to")

        # what a chain gives up is one whole run or its tail
        where = {flop.name: chain.index for chain in plan.chains for flop in chain.flops}
        for work in self.chains:
            order = self.kept_order[work.index]
            gone = [name for name in order if where[name] != work.index]
            if not gone:
                continue
            run = self.origins[gone[0]].run
            whole = all((self.origins[name].run == run) == (where[name] != work.index) for name in order)
            if not whole and gone != order[len(order) - len(gone):]:
                raise NdftError(111, f"chain {work.index} gave up kept flops that are neither one whole run "
                                     f"nor its tail")
        for chain in plan.chains:
            ranks = {}
            for flop in chain.flops:
                origin = self.origins.get(flop.name)
                if origin is None:
                    continue
                if ranks.get(origin.run, -1) > origin.rank:
                    raise NdftError(111, f"{flop.name} is out of its run's order on chain {chain.index}")
                ranks[origin.run] = origin.rank
            if chain.index not in self.sorted_chains:
                old = [flop.name for flop in chain.flops
                       if flop.name in self.origins and self.origins[flop.name].chain == chain.index]
                order = sorted(old, key=lambda name: (self.origins[name].run[1], self.origins[name].rank))
                if old != order:
                    raise NdftError(111, f"chain {chain.index} changed the order of its kept flops")
            edges = [flop.edge for flop in chain.flops]
            if any(pair == ("R", "F") for pair in zip(edges, edges[1:])):
                raise NdftError(111, f"chain {chain.index} holds a rising-to-falling hop")
            if chain.length != next(work.quota for work in self.chains if work.index == chain.index):
                raise NdftError(111, f"chain {chain.index} does not end at its quota")


def prepare(view, flops, exclusions, scandef, stil):
    """The previous chains, checked against the design and matched to its flops."""
    check_fresh(view)
    previous = read_previous(scandef, stil, view)
    work = Restitch(view, flops, exclusions, previous, (scandef.source, stil.source))
    work.match()
    return work


def build(work):
    """The restitched plan; figures() then gives the report's restitch section."""
    plan = plan_module.Plan(work.flops, work.view.constraints.chain_count)
    work.quotas(plan)
    work.shed()
    work.place_new()
    work.order_stretches()
    work.build_plan(plan)
    return plan


def summary_line(report):
    summary = report["summary"]
    section = report["restitch"]
    share = 100.0 * section["kept_in_order_share"]
    return (f"ndft: {summary['N']} flops on {summary['C']} chains of at most {summary['L']}, "
            f"{section['kept']} kept ({share:.1f}% on their old chain in order), {section['removed']} removed, "
            f"{section['new']} new, {section['flops_moved']} moved, {section['runs_split']} runs split, "
            f"{summary['latches_added']} lockup latches, {summary['flops_left_off']} left off")


def text(section):
    share = 100.0 * section["kept_in_order_share"]
    rows = [
        ("previous SCANDEF", section["previous"]["scandef"]),
        ("previous STIL", section["previous"]["stil"]),
        ("flops listed before", section["previous"]["flops"]),
        ("kept", section["kept"]),
        ("removed", section["removed"]),
        ("new", section["new"]),
        ("regrouped", section["regrouped"]),
        ("kept on their old chain in order", f"{section['kept_in_order']} ({share:.1f}%)"),
        ("kept runs", section["runs"]),
        ("runs split", section["runs_split"]),
        ("runs moved whole", section["runs_moved"]),
        ("runs with insertions", section["runs_with_insertions"]),
        ("flops moved", section["flops_moved"]),
    ]
    lines = ["Restitch"] + ["  " + line for line in _table(["item", "value"], rows)] + [""]
    rows = [(row["chain"], row["previous_length"], row["kept"], row["removed"], row["moved_out"], row["moved_in"],
             row["new"], row["quota"], row["length"]) for row in section["chains"]]
    lines += ["  " + line for line in _table(["chain", "previous", "kept", "removed", "moved out", "moved in", "new",
                                              "quota", "length"], rows)]
    for title, items, headings, fields in (
            ("Moved flops", section["moved_flops"], ["flop", "group", "from chain", "to chain"],
             ("name", "group", "from_chain", "to_chain")),
            ("Regrouped flops", section["regrouped_flops"],
             ["flop", "previous group", "group", "from chain", "to chain"],
             ("name", "previous_group", "group", "from_chain", "to_chain")),
            ("Removed flops", section["removed_flops"], ["flop", "from chain", "reason"],
             ("name", "from_chain", "reason"))):
        lines += ["", f"  {title}"]
        if items:
            lines += ["    " + line for line in _table(headings, [[item[field] for field in fields]
                                                                   for item in items])]
        else:
            lines.append("    none")
    return "\n".join(lines) + "\n"
