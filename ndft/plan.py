import heapq
import math

from ndft.view import matches, natural_key

HILBERT_ORDER = 16
NEIGHBOURS = 8


class Segment:
    def __init__(self, group, flops, ordered=None):
        self.group = group
        self.flops = flops
        self.ordered = ordered or []


class Chain:
    def __init__(self, segments):
        self.segments = segments
        self.index = None
        self.scan_in = None
        self.scan_out = None
        self.latches = []
        self.wire = 0.0
        self.start_net = None
        self.end_net = None
        self.scan_in_inverted = False
        self.scan_out_buffer = None
        self.scan_out_inverted = False

    @property
    def flops(self):
        return [flop for segment in self.segments for flop in segment.flops]

    @property
    def length(self):
        return sum(len(segment.flops) for segment in self.segments)


class Plan:
    def __init__(self, flops, chain_count):
        self.flops = flops
        self.count = len(flops)
        self.chain_count = chain_count
        self.balanced = math.ceil(self.count / chain_count)
        self.long_chains = self.count - chain_count * (self.balanced - 1)
        self.chains = []


def hilbert_index(x, y, order=HILBERT_ORDER):
    size = 1 << order
    index = 0
    step = size >> 1
    while step:
        rx = 1 if x & step else 0
        ry = 1 if y & step else 0
        index += step * step * ((3 * rx) ^ ry)
        if ry == 0:
            if rx == 1:
                x = size - 1 - x
                y = size - 1 - y
            x, y = y, x
        step >>= 1
    return index


class Floor:
    """Positions on the core: the Hilbert curve and scan wire distances with macro detours."""

    def __init__(self, core, macros):
        self.core = core
        self.macros = [tuple(macro["box"]) for macro in macros]

    def curve(self, point):
        x0, y0, x1, y1 = self.core
        cells = (1 << HILBERT_ORDER) - 1
        width = max(x1 - x0, 1)
        height = max(y1 - y0, 1)
        x = min(max(int((point[0] - x0) / width * cells), 0), cells)
        y = min(max(int((point[1] - y0) / height * cells), 0), cells)
        return hilbert_index(x, y)

    def distance(self, p, q):
        px, py = p
        qx, qy = q
        x0, x1 = (px, qx) if px < qx else (qx, px)
        y0, y1 = (py, qy) if py < qy else (qy, py)
        length = (x1 - x0) + (y1 - y0)
        for mx0, my0, mx1, my1 in self.macros:
            if mx1 <= x0 or mx0 >= x1 or my1 <= y0 or my0 >= y1:
                continue
            if _inside(p, mx0, my0, mx1, my1) or _inside(q, mx0, my0, mx1, my1):
                continue
            # a box across the whole span in one direction blocks every monotone route
            if mx0 < x0 and mx1 > x1:
                length += 2 * min(x0 - mx0, mx1 - x1)
            elif my0 < y0 and my1 > y1:
                length += 2 * min(y0 - my0, my1 - y1)
        return length


def _inside(point, x0, y0, x1, y1):
    return x0 < point[0] < x1 and y0 < point[1] < y1


# balance and assignment

def assign(plan, floor):
    """Cuts the flops, F groups first and each group along the Hilbert curve, into chain slices."""
    by_group = {}
    for flop in plan.flops:
        by_group.setdefault(flop.group.key, []).append(flop)

    ordered_groups = []
    for key, members in by_group.items():
        centre = (sum(flop.centre[0] for flop in members) / len(members),
                  sum(flop.centre[1] for flop in members) / len(members))
        edge_rank = 0 if members[0].edge == "F" else 1
        ordered_groups.append((edge_rank, floor.curve(centre), members[0].group.name, key))
    ordered_groups.sort()

    sequence = []
    for _, _, _, key in ordered_groups:
        members = by_group[key]
        members.sort(key=lambda flop: (floor.curve(flop.centre), natural_key(flop.name)))
        sequence.extend(members)

    lengths = slice_lengths(sequence, plan.chain_count, plan.balanced, plan.long_chains)
    slices = []
    start = 0
    for length in lengths:
        slices.append(sequence[start:start + length])
        start += length
    return [Chain(_segments(members)) for members in slices]


def slice_lengths(sequence, chain_count, balanced, long_chains):
    """Chooses which slices get the balanced length so that the cuts meet as many group
    boundaries as possible; exactly long_chains slices are long."""
    count = len(sequence)
    boundaries = [0] * (count + 1)
    for position in range(1, count + 1):
        change = position < count and sequence[position].group.key != sequence[position - 1].group.key
        boundaries[position] = boundaries[position - 1] + (1 if change else 0)

    def inner(start, stop):
        # group boundaries strictly inside [start, stop)
        if stop - start < 2:
            return 0
        return boundaries[stop - 1] - boundaries[start]

    short = balanced - 1
    infinite = float("inf")
    cost = [[infinite] * (long_chains + 1) for _ in range(chain_count + 1)]
    choice = [[None] * (long_chains + 1) for _ in range(chain_count + 1)]
    cost[0][0] = 0
    for chain in range(chain_count):
        for used in range(min(chain, long_chains) + 1):
            if cost[chain][used] == infinite:
                continue
            start = chain * short + used
            for is_long in (True, False):
                next_used = used + (1 if is_long else 0)
                if next_used > long_chains:
                    continue
                stop = start + (balanced if is_long else short)
                total = cost[chain][used] + inner(start, stop)
                if total < cost[chain + 1][next_used]:
                    cost[chain + 1][next_used] = total
                    choice[chain + 1][next_used] = is_long
    lengths = []
    used = long_chains
    for chain in range(chain_count, 0, -1):
        is_long = choice[chain][used]
        lengths.append(balanced if is_long else short)
        used -= 1 if is_long else 0
    lengths.reverse()
    return lengths


def _segments(members):
    segments = []
    for flop in members:
        if segments and segments[-1].group.key == flop.group.key:
            segments[-1].flops.append(flop)
        else:
            segments.append(Segment(flop.group, [flop]))
    return segments


# scan ports

def match_ports(chains, scan_in_ports, scan_out_ports, view, floor):
    """Gives each chain a scan-in and a scan-out port with minimum total distance."""
    def position(port):
        return view.ports[port].position

    def nearest(point, flops):
        if point is None:
            return 0.0
        return min(floor.distance(point, flop.centre) for flop in flops)

    in_cost = [[nearest(position(port), chain.segments[0].flops) for chain in chains] for port in scan_in_ports]
    out_cost = [[nearest(position(port), chain.segments[-1].flops) for chain in chains] for port in scan_out_ports]
    for port, chain in zip(scan_in_ports, hungarian(in_cost)):
        chains[chain].scan_in = port
    for port, chain in zip(scan_out_ports, hungarian(out_cost)):
        chains[chain].scan_out = port
    order = {port: index for index, port in enumerate(scan_in_ports)}
    chains.sort(key=lambda chain: order[chain.scan_in])
    for index, chain in enumerate(chains):
        chain.index = index


def hungarian(cost):
    """Minimum-cost assignment of rows to columns of a square matrix; returns the column of each row."""
    size = len(cost)
    infinite = float("inf")
    u = [0.0] * (size + 1)
    v = [0.0] * (size + 1)
    match = [0] * (size + 1)
    way = [0] * (size + 1)
    for row in range(1, size + 1):
        match[0] = row
        column = 0
        least = [infinite] * (size + 1)
        used = [False] * (size + 1)
        while True:
            used[column] = True
            current = match[column]
            delta = infinite
            next_column = 0
            for j in range(1, size + 1):
                if used[j]:
                    continue
                reduced = cost[current - 1][j - 1] - u[current] - v[j]
                if reduced < least[j]:
                    least[j] = reduced
                    way[j] = column
                if least[j] < delta:
                    delta = least[j]
                    next_column = j
            for j in range(size + 1):
                if used[j]:
                    u[match[j]] += delta
                    v[j] -= delta
                else:
                    least[j] -= delta
            column = next_column
            if match[column] == 0:
                break
        while column:
            previous = way[column]
            match[column] = match[previous]
            column = previous
    result = [0] * size
    for j in range(1, size + 1):
        result[match[j] - 1] = j - 1
    return result


# order within segments

class Grid:
    def __init__(self, points):
        self.points = points
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        self.x0, self.y0 = min(xs), min(ys)
        width, height = max(xs) - self.x0, max(ys) - self.y0
        count = max(len(points), 1)
        # a row or column of flops has no area: size the buckets by the span too
        self.size = max(math.sqrt(width * height / count), max(width, height) / count, 1.0) * 1.5
        self.columns = int((max(xs) - self.x0) / self.size) + 1
        self.rows = int((max(ys) - self.y0) / self.size) + 1
        self.buckets = {}
        for index, point in enumerate(points):
            self.buckets.setdefault(self.cell(point), set()).add(index)
        self.alive = len(points)

    def cell(self, point):
        column = min(max(int((point[0] - self.x0) / self.size), 0), self.columns - 1)
        row = min(max(int((point[1] - self.y0) / self.size), 0), self.rows - 1)
        return column, row

    def remove(self, index):
        key = self.cell(self.points[index])
        bucket = self.buckets[key]
        bucket.discard(index)
        if not bucket:
            del self.buckets[key]
        self.alive -= 1

    def nearest(self, point, distance, count=1, skip=None):
        """The count nearest points to a point as (distance, index), by the given distance, which
        must never be below the Manhattan distance."""
        column, row = self.cell(point)
        found = []
        limit = max(self.columns, self.rows)
        wanted = min(count, self.alive - (1 if skip is not None else 0))
        if wanted <= 0:
            return []
        for ring in range(limit + 1):
            for key in _ring(column, row, ring):
                bucket = self.buckets.get(key)
                if not bucket:
                    continue
                for index in bucket:
                    if index == skip:
                        continue
                    entry = (distance(point, self.points[index]), index)
                    if len(found) < count:
                        heapq.heappush(found, (-entry[0], -entry[1]))
                    elif entry[0] < -found[0][0]:
                        heapq.heapreplace(found, (-entry[0], -entry[1]))
            if len(found) >= wanted and -found[0][0] <= ring * self.size:
                break
        return sorted((-d, -i) for d, i in found)


def _ring(column, row, ring):
    if ring == 0:
        yield column, row
        return
    for dx in range(-ring, ring + 1):
        yield column + dx, row - ring
        yield column + dx, row + ring
    for dy in range(-ring + 1, ring):
        yield column - ring, row + dy
        yield column + ring, row + dy


def order_segment(flops, start, end, floor):
    """Orders one segment as a path from a start point: nearest neighbour, then 2-opt. The end
    point, when given, pulls the path's last flop towards it."""
    count = len(flops)
    points = [flop.centre for flop in flops]
    if count == 1:
        return list(flops)
    start_node, end_node = count, count + 1
    cache = {}

    def position(node):
        if node == start_node:
            return start
        return points[node]

    def dist(a, b):
        if a > b:
            a, b = b, a
        if b == end_node:
            return floor.distance(position(a), end) if end is not None else 0.0
        key = a * (count + 2) + b
        value = cache.get(key)
        if value is None:
            value = floor.distance(position(a), position(b))
            cache[key] = value
        return value

    # nearest neighbour from the start
    grid = Grid(points)
    tour = [start_node]
    current = start
    while grid.alive:
        _, index = grid.nearest(current, floor.distance)[0]
        grid.remove(index)
        tour.append(index)
        current = points[index]
    tour.append(end_node)

    # candidate lists for 2-opt
    grid = Grid(points)
    neighbours = [[index for _, index in grid.nearest(points[node], floor.distance, NEIGHBOURS, skip=node)]
                  for node in range(count)]
    neighbours.append([index for _, index in grid.nearest(start, floor.distance, NEIGHBOURS)])

    where = [0] * (count + 2)
    for place, node in enumerate(tour):
        where[node] = place
    last = len(tour) - 1
    improved = True
    passes = 0
    while improved and passes < 50:
        improved = False
        passes += 1
        for i in range(last):
            a = tour[i]
            b = tour[i + 1]
            for c in neighbours[a]:
                j = where[c]
                if j > i + 1:
                    e = tour[j + 1]
                    delta = dist(a, c) + dist(b, e) - dist(a, b) - dist(c, e)
                    low, high = i + 1, j
                elif j < i and j + 1 <= last:
                    f = tour[j + 1]
                    delta = dist(c, a) + dist(f, b) - dist(c, f) - dist(a, b)
                    low, high = j + 1, i
                else:
                    continue
                if delta < -1e-9:
                    tour[low:high + 1] = tour[low:high + 1][::-1]
                    for place in range(low, high + 1):
                        where[tour[place]] = place
                    improved = True
                    a = tour[i]
                    b = tour[i + 1]
    return [flops[node] for node in tour[1:-1]]


def order_chains(chains, view, floor):
    for chain in chains:
        port = view.ports[chain.scan_in].position
        start = port if port is not None else chain.segments[0].flops[0].centre
        scan_out = view.ports[chain.scan_out].position
        wire = 0.0
        previous = port
        for index, segment in enumerate(chain.segments):
            end = scan_out if index == len(chain.segments) - 1 else None
            segment.flops = order_segment(segment.flops, start, end, floor)
            for flop in segment.flops:
                if previous is not None:
                    wire += floor.distance(previous, flop.centre)
                previous = flop.centre
            start = segment.flops[-1].centre
        if scan_out is not None and previous is not None:
            wire += floor.distance(previous, scan_out)
        chain.wire = wire


def build(view, flops):
    plan = Plan(flops, view.constraints.chain_count)
    floor = Floor(view.core, view.macros)
    chains = assign(plan, floor)
    scan_in_ports, scan_out_ports = scan_ports(view)
    match_ports(chains, scan_in_ports, scan_out_ports, view, floor)
    order_chains(chains, view, floor)
    plan.chains = chains
    plan.floor = floor
    return plan


def scan_ports(view):
    constraints = view.constraints
    scan_in = sorted((name for name in view.ports if matches(constraints.scan_in, name)), key=natural_key)
    scan_out = sorted((name for name in view.ports if matches(constraints.scan_out, name)), key=natural_key)
    return scan_in, scan_out


def record(plan):
    """The plan as JSON: every chain with its elements in shift order."""
    chains = []
    for chain in plan.chains:
        elements = []
        for index, segment in enumerate(chain.segments):
            for flop in segment.flops:
                elements.append({"type": "flop", "name": flop.name, "master": flop.master,
                                 "group": segment.group.name, "segment": index,
                                 "scan_in": flop.scan.scan_in, "output": flop.scan.output})
            if index < len(chain.latches):
                latch = chain.latches[index]
                elements.append({"type": "latch", "name": latch.name, "master": latch.master,
                                 "clock_net": latch.clock_net, "phase": latch.phase,
                                 "location": list(getattr(latch, "location", ())) or None})
        chains.append({"chain": chain.index, "scan_in": chain.scan_in, "scan_out": chain.scan_out,
                       "start_net": chain.start_net, "scan_out_driver": chain.scan_out_buffer,
                       "length": chain.length, "elements": elements})
    groups = {}
    for flop in plan.flops:
        group = flop.group
        if group.name not in groups:
            groups[group.name] = {"root": "/".join(group.root) if group.root else None,
                                  "edge": group.edge, "flops": 0}
        groups[group.name]["flops"] += 1
    return {"format": "ndft-plan", "version": 1, "N": plan.count, "C": plan.chain_count,
            "L": plan.balanced, "groups": groups, "chains": chains}
