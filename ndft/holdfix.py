import argparse
import bisect
import gzip
import itertools
import json
import os
import re
import sys
import tempfile

from ndft import NdftError, __version__
from ndft.changes import fingerprint, tcl_word
from ndft.report import _table

# signoff's derate, applied to the delay that a cell adds
EARLY_DERATE = 0.95
LATE_DERATE = 1.05
# the longest run of delay cells put in front of one scan input in one pass
MAX_SERIES = 3
# cells are chosen to pass the margin by this much (ns), so that the wiring of a later pass or
# route does not take a repaired path back below it
TARGET_GUARD = 0.002
# a session writes every functional endpoint whose hold slack is below the margin plus this (ns), so an
# endpoint that one corner leaves out meets the margin there by at least as much
FUNCTIONAL_WINDOW = 0.050
# after routing, a scan input that is short of the margin by no more than this (ns) is left alone, since each
# round costs a detailed route of the whole block and rerouting the touched nets moves neighbours by about as much
ECO_TOLERANCE = 0.0005
# the first cell takes the scan input's place on the functional net, so its input capacitance
# is kept this close to the pin's (fF) where any fitting run allows
LOAD_TOLERANCE_FF = 0.1

_COMMENT = re.compile(r"/\*.*?\*/", re.S)
_CONTINUATION = re.compile(r"\\\r?\n")
_TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
_CELL = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
_BRACE = re.compile(r"[{}]")
_UNIT = re.compile(r"^\s*([0-9.]+)\s*([a-zA-Z]+)\s*$")
_TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
_CAP_UNITS = {"f": 1e15, "ff": 1.0, "pf": 1e3, "nf": 1e6}


class Group:
    __slots__ = ("name", "args", "attrs", "groups")

    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, name):
        return [group for group in self.groups if group.name == name]


def _unquote(token):
    return token[1:-1] if len(token) >= 2 and token[0] == '"' and token[-1] == '"' else token


def parse_groups(text, source):
    """Liberty text as a tree of groups, table values included; an unclosed group is allowed at the end."""
    tokens = _TOKENS.findall(_CONTINUATION.sub(" ", _COMMENT.sub(" ", text)))
    root = Group("", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) > 1:
                stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else None
        if following == ":" and position + 2 < count:
            stack[-1].attrs[token] = _unquote(tokens[position + 2])
            position += 3
        elif following == "(":
            end = position + 2
            args = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(_unquote(tokens[end]))
                end += 1
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1].attrs[token] = args
                position = end
        else:
            raise NdftError(109, f"{source}: cannot parse Liberty near '{token}'")
    return root


def _numbers(args):
    return [float(item) for arg in args for item in arg.replace(",", " ").split()]


class Table:
    """A delay or transition table as a function of input slew (ns) and load (fF)."""

    def __init__(self, group, templates, time_scale, cap_scale, source):
        template = templates.get(group.args[0] if group.args else "", {})
        variables = [template.get("variable_1"), template.get("variable_2")]
        indices = [group.attrs.get("index_1", template.get("index_1")),
                   group.attrs.get("index_2", template.get("index_2"))]
        values = _numbers(group.attrs.get("values", []))
        if indices[0] is None or not values:
            raise NdftError(109, f"{source}: table {group.name} has no index or values")
        axes = [_numbers(index) if index is not None else [0.0] for index in indices]
        if len(values) != len(axes[0]) * len(axes[1]):
            raise NdftError(109, f"{source}: table {group.name} has {len(values)} values for "
                                 f"{len(axes[0])} x {len(axes[1])} indices")
        self.rows = [values[row * len(axes[1]):(row + 1) * len(axes[1])] for row in range(len(axes[0]))]
        self.slew_first = variables[0] != "total_output_net_capacitance"
        scales = [time_scale, cap_scale] if self.slew_first else [cap_scale, time_scale]
        self.axes = [[value * scale for value in axis] for axis, scale in zip(axes, scales)]
        self.time_scale = time_scale

    def __call__(self, slew, load):
        first, second = (slew, load) if self.slew_first else (load, slew)
        return _interpolate(self.axes, self.rows, first, second) * self.time_scale


def _bracket(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    return index, index + 1, (value - low) / (high - low) if high != low else 0.0


def _interpolate(axes, rows, first, second):
    # bilinear inside the table and linear beyond its edges, as the timer does
    i0, i1, fi = _bracket(axes[0], first)
    j0, j1, fj = _bracket(axes[1], second)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fj
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fj
    return low + (high - low) * fi


class DelayCell:
    """One Liberty definition of a delay cell: its pins, area and the tables of its single arc."""

    def __init__(self, name, group, templates, time_scale, cap_scale, source):
        self.name = name
        self.source = source
        self.area = float(group.attrs.get("area", 0.0))
        inputs = [pin for pin in group.children("pin") if pin.attrs.get("direction") == "input"]
        outputs = [pin for pin in group.children("pin") if pin.attrs.get("direction") == "output"]
        self.usable = (len(inputs) == 1 and len(outputs) == 1
                       and outputs[0].attrs.get("function", "").strip().strip("()") == inputs[0].args[0])
        if not self.usable:
            return
        self.input = inputs[0].args[0]
        self.output = outputs[0].args[0]
        self.capacitance = float(inputs[0].attrs.get("capacitance", 0.0)) * cap_scale
        self.tables = {}
        for timing in outputs[0].children("timing"):
            for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                for table in timing.children(kind):
                    self.tables[kind] = Table(table, templates, time_scale, cap_scale, source)
        if len(self.tables) != 4:
            raise NdftError(109, f"{source}: {name} lacks a delay or transition table")

    def delays(self, slew, load):
        """Earliest and latest delay in ns, with the output slew of each."""
        rise = (self.tables["cell_rise"](slew, load), self.tables["rise_transition"](slew, load))
        fall = (self.tables["cell_fall"](slew, load), self.tables["fall_transition"](slew, load))
        return min(rise, fall), max(rise, fall)

    def nominal(self):
        return self.delays(0.02, 1.0)[1][0]


def _scale(value, units, default, source):
    if value is None:
        return default
    match = _UNIT.match(str(value).replace('"', ""))
    if not match or match.group(2).lower() not in units:
        raise NdftError(109, f"{source}: unit '{value}' is not understood")
    return float(match.group(1)) * units[match.group(2).lower()]


def _read_text(path):
    try:
        with open(path, "rb") as stream:
            raw = stream.read()
    except OSError as error:
        raise NdftError(109, f"cannot read Liberty file {path}: {error.strerror}")
    if raw[:2] == b"\x1f\x8b":
        raw = gzip.decompress(raw)
    return raw.decode("latin-1")


def read_delay_cells(paths, names):
    """Every definition of the named cells in the files, as {name: [DelayCell, ...]}."""
    found = {name: [] for name in names}
    for path in paths:
        text = _read_text(path)
        cells = [(match.group(1), match.start(), match.end()) for match in _CELL.finditer(text)]
        wanted = [cell for cell in cells if cell[0] in found]
        if not wanted:
            continue
        header = parse_groups(text[:cells[0][1]], path)
        library = (header.children("library") or [header])[0]
        time_scale = _scale(library.attrs.get("time_unit"), _TIME_UNITS, 1.0, path)
        unit = library.attrs.get("capacitive_load_unit")
        cap_scale = _scale(" ".join(unit) if isinstance(unit, list) else unit, _CAP_UNITS, 1.0, path)
        templates = {}
        for group in library.groups:
            if group.name == "lu_table_template" and group.args:
                templates[group.args[0]] = group.attrs
        for name, start, body in wanted:
            depth = 1
            for brace in _BRACE.finditer(text, body):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    end = brace.end()
                    break
            else:
                raise NdftError(109, f"{path}: cell {name} is not closed")
            group = parse_groups(text[start:end], path).children("cell")[0]
            found[name].append(DelayCell(name, group, templates, time_scale, cap_scale, path))
    return found


# timing of the chained elements

class Element:
    def __init__(self, record):
        self.name = record["name"]
        self.record = record
        self.kind = record["kind"]
        self.pin = f"{self.name}/{record['input']}"
        self.hold = {}
        self.setup = {}

    def add(self, record):
        self.hold.update(record.get("hold") or {})
        self.setup.update(record.get("setup") or {})


class Timing:
    """Shift timing from one session with several scenes, or from one session per corner, with the
    functional endpoints near the hold margin where the sessions timed functional mode."""

    def __init__(self, paths):
        self.paths = paths
        self.scenes = []
        self.elements = {}
        self.files = {}
        self.data = None
        self.functional_margin = None
        self.endpoints = {}
        self.functional_setup = {}
        functional_scenes = []
        for path in paths:
            try:
                with open(path) as stream:
                    data = json.load(stream)
            except (OSError, ValueError) as error:
                raise NdftError(109, f"cannot read shift timing {path}: {error}")
            if data.get("format") != "ndft-shift-timing":
                raise NdftError(109, f"{path} is not an ndft shift timing file")
            if self.data is None:
                self.data = data
            elif data["input"] != self.data["input"]:
                raise NdftError(109, f"{path} was timed on another design than {paths[0]}")
            for scene in data["scenes"]:
                if scene in self.scenes:
                    raise NdftError(109, f"scene {scene} is timed twice")
                self.scenes.append(scene)
                self.files[scene] = data["liberty"]
            for record in data["elements"]:
                element = self.elements.setdefault(record["name"], Element(record))
                element.add(record)

            # functional endpoints, keyed by pin since an instance can have several
            if data.get("functional_hold_margin") is None:
                continue
            margin = float(data["functional_hold_margin"])
            if self.functional_margin is not None and abs(margin - self.functional_margin) > 1e-9:
                raise NdftError(109, f"{path} gives the functional hold margin {margin} ns, "
                                     f"{paths[0]} {self.functional_margin} ns")
            self.functional_margin = margin
            functional_scenes += data["scenes"]
            for record in data.get("functional_endpoints") or []:
                endpoint = Element(record)
                self.endpoints.setdefault(endpoint.pin, endpoint).add(record)
            for scene, slacks in (data.get("functional_setup") or {}).items():
                self.functional_setup.setdefault(scene, {}).update(slacks)
        if self.functional_margin is not None and sorted(functional_scenes) != sorted(self.scenes):
            missing = sorted(set(self.scenes) - set(functional_scenes))
            raise NdftError(109, f"functional mode is not timed at {', '.join(missing)}")
        self.margin = float(self.data.get("hold_margin") or 0.0)
        self.input = self.data["input"]
        self.by_pin = {element.pin: element for element in self.elements.values()}
        # a chained input or a pin of the tool's own cells belongs to the shift repair alone
        for pin in list(self.endpoints):
            if pin in self.by_pin or self.endpoints[pin].name.startswith("ndft_"):
                del self.endpoints[pin]

    def worst(self):
        """Per scene: worst hold and setup slack, and the counts below the margin and below zero."""
        figures = {}
        for scene in self.scenes:
            holds = [element.hold[scene]["slack"] for element in self.elements.values() if scene in element.hold]
            setups = [self.setup_room(element, scene) for element in self.elements.values()]
            setups = [value for value in setups if value is not None]
            figures[scene] = {
                "endpoints": len(holds),
                "worst_hold_ns": round(min(holds), 4) if holds else None,
                "below_margin": sum(1 for value in holds if value < self.margin),
                "hold_failing": sum(1 for value in holds if value < 0),
                "worst_setup_ns": round(min(setups), 4) if setups else None,
                "setup_failing": sum(1 for value in setups if value < 0),
            }
        return figures

    def functional_worst(self):
        """Per scene: the endpoints listed, worst hold and setup slack, and the counts below the margin and
        below zero."""
        figures = {}
        for scene in self.scenes:
            holds = [endpoint.hold[scene]["slack"] for endpoint in self.endpoints.values() if scene in endpoint.hold]
            setups = [self.functional_setup_slack(endpoint, scene) for endpoint in self.endpoints.values()]
            setups = [value for value in setups if value is not None]
            figures[scene] = {
                "endpoints": len(holds),
                "worst_hold_ns": round(min(holds), 4) if holds else None,
                "below_margin": sum(1 for value in holds if value < self.functional_margin),
                "hold_failing": sum(1 for value in holds if value < 0),
                "worst_setup_ns": round(min(setups), 4) if setups else None,
                "setup_failing": sum(1 for value in setups if value < 0),
            }
        return figures

    def functional_setup_slack(self, endpoint, scene):
        # an endpoint that this scene's session did not list takes its setup slack from the session's map
        # of every endpoint, where null means that no constrained setup path ends there
        if scene in endpoint.setup:
            return endpoint.setup[scene]["slack"]
        return self.functional_setup.get(scene, {}).get(endpoint.pin)

    def setup_room(self, element, scene):
        # a lockup latch passes added delay on to the scan input that it feeds, and a latch that
        # borrows time reports no setup slack of its own
        if element.kind == "functional":
            return self.functional_setup_slack(element, scene)
        if element.kind == "latch":
            fed = self.by_pin.get(element.record.get("feeds") or "")
            if fed is not None and scene in fed.setup:
                return fed.setup[scene]["slack"]
        if scene in element.setup:
            return element.setup[scene]["slack"]
        return None


class DelayTable:
    """The allowed delay cells with each scene's Liberty definition."""

    def __init__(self, timing):
        names = sorted(timing.data.get("hold_cells") or {})
        if not names:
            raise NdftError(105, "no master in the libraries matches set_hold_cells")
        self.sizes = timing.data["hold_cells"]
        paths = []
        for files in timing.files.values():
            paths += [path for path in files if path not in paths]
        definitions = read_delay_cells(paths, names)
        self.cells = {}
        for name in names:
            usable = sorted((cell for cell in definitions[name] if cell.usable), key=DelayCell.nominal)
            picked = {scene: self._pick(usable, scene, timing) for scene in timing.scenes}
            # a cell must be timed at every corner to be used
            if usable and None not in picked.values():
                self.cells[name] = picked
        if not self.cells:
            raise NdftError(105, "no cell matched by set_hold_cells is a buffer with delay tables")

    @staticmethod
    def _pick(usable, scene, timing):
        own = [cell for cell in usable if cell.source in timing.files[scene]]
        if len(own) <= 1:
            return own[0] if own else None
        # one session holds both corners: the slow corner takes the slowest definition
        if scene == "fast":
            return own[0]
        if scene == "slow":
            return own[-1]
        raise NdftError(105, f"scene {scene} is neither slow nor fast, so its delay cells are unknown")

    def series(self, names, scene, slew, load):
        """Earliest and latest delay of a run of cells in front of a pin, derated."""
        cells = [self.cells[name][scene] for name in names]
        early = late = 0.0
        slew_early = slew_late = slew
        for index, cell in enumerate(cells):
            following = cells[index + 1].capacitance if index + 1 < len(cells) else load
            (delay, slew_early), _ = cell.delays(slew_early, following)
            _, (delay_late, slew_late) = cell.delays(slew_late, following)
            early += delay
            late += delay_late
        return early * EARLY_DERATE, late * LATE_DERATE

    def area(self, names):
        return sum(self.cells[name][next(iter(self.cells[name]))].area for name in names)

    def load_change(self, name, load):
        """How far the cell's input capacitance lies from a pin's, at the worst scene, in fF."""
        return max(abs(cell.capacitance - load) for cell in self.cells[name].values())


class Choice:
    def __init__(self, element, status, reason="", cells=(), early=None, late=None):
        self.element = element
        self.status = status
        self.reason = reason
        self.cells = list(cells)
        self.early = early or {}
        self.late = late or {}


def choose_cells(element, timing, table, tolerance=0.0):
    """The smallest run of delay cells that lifts hold to the margin at every scene and keeps setup
    slack at its floor, led by a cell that loads the net as the pin did. A scan input keeps the shift
    margin as setup slack at the shift period, and a functional endpoint keeps functional setup slack
    at 0. An input short of the margin by no more than the tolerance counts as met."""
    functional = element.kind == "functional"
    margin = timing.functional_margin if functional else timing.margin
    floor = 0.0 if functional else margin
    setup_name = "functional setup slack" if functional else "setup slack at the shift period"
    # a scene that left a functional endpoint out of its list has it above the margin there
    need = {scene: margin - element.hold[scene]["slack"] for scene in timing.scenes if scene in element.hold}
    room = {}
    for scene in timing.scenes:
        value = timing.setup_room(element, scene)
        room[scene] = value - floor if value is not None else float("inf")
    if not need or max(need.values()) <= tolerance + 1e-9:
        return Choice(element, "met")
    need = {scene: value + TARGET_GUARD for scene, value in need.items()}
    if min(room.values()) + floor < 0:
        if functional:
            return Choice(element, "setup", "functional setup already fails, which a delay cell would worsen")
        return Choice(element, "setup", "shift setup fails at the shift period, which a delay cell would worsen")

    slew = float(element.record.get("slew") or 0.0)
    load = float(element.record.get("load_ff") or 0.0)
    best = None
    fallback = None
    smallest = None
    names = sorted(table.cells)
    for length in range(1, MAX_SERIES + 1):
        # a longer run is never smaller than a shorter one that fits
        if best is not None and not best[0][0]:
            break
        for combination in itertools.combinations_with_replacement(names, length):
            # the best-matched cell goes first, on the functional net
            lead = min(combination, key=lambda name: table.load_change(name, load))
            rest = list(combination)
            rest.remove(lead)
            combination = (lead, *rest)
            early, late = {}, {}
            for scene in timing.scenes:
                early[scene], late[scene] = table.series(combination, scene, slew, load)
            fits_setup = all(late[scene] <= room[scene] for scene in timing.scenes)
            if length == 1 and (smallest is None or max(late.values()) < max(smallest.values())):
                smallest = late
            if not fits_setup:
                continue
            shortfall = max(need[scene] - early[scene] for scene in need)
            unmatched = table.load_change(combination[0], load) > LOAD_TOLERANCE_FF
            key = (unmatched, table.area(combination), -shortfall)
            if shortfall <= 0:
                if best is None or key < best[0]:
                    best = (key, combination, early, late)
            elif fallback is None or (shortfall, key) < fallback[0]:
                fallback = ((shortfall, key), combination, early, late)

    if best is not None:
        return Choice(element, "fixed", "", best[1], best[2], best[3])
    if fallback is not None:
        shortfall = fallback[0][0] - TARGET_GUARD
        if shortfall <= 0:
            return Choice(element, "fixed", "", fallback[1], fallback[2], fallback[3])
        room_name = "functional setup room" if functional else "setup room at the shift period"
        return Choice(element, "partial", f"{room_name} holds the added delay "
                                          f"{shortfall * 1000:.1f} ps short of the margin",
                      fallback[1], fallback[2], fallback[3])
    tightest = min(room, key=room.get)
    return Choice(element, "unfixable", f"{setup_name} has no room for the smallest delay "
                                        f"cell ({smallest[tightest] * 1000:.1f} ps added against "
                                        f"{(room[tightest] + floor) * 1000:.1f} ps of slack at {tightest})")


def cell_location(record, width, core):
    """Beside the scan input's instance in its row, on the right unless the core ends there."""
    x, y = record["location"]
    if x + record["width"] + width <= core[2]:
        x = x + record["width"]
    else:
        x = x - width
    return int(x), int(y), record["orientation"]


def pin_location(record, width, height, core):
    """Just outside the macro edge that holds the pin, centred on the pin. The legalizer then moves the
    cell to the nearest free site."""
    left, bottom = record["location"]
    right, top = left + record["width"], bottom + record["height"]
    x, y = record["pin_location"]
    distances = {"left": x - left, "right": right - x, "bottom": y - bottom, "top": top - y}
    side = min(distances, key=distances.get)
    if side in ("left", "right"):
        x = left - width if side == "left" else right
        y = y - height // 2
    else:
        y = bottom - height if side == "bottom" else top
        x = x - width // 2
    x = min(max(x, core[0]), core[2] - width)
    y = min(max(y, core[1]), core[3] - height)
    return int(x), int(y), "R0"


def on_macro(record, table):
    # a macro is taller than a row, which every delay cell fills exactly
    row = max(size["height"] for size in table.sizes.values())
    return record.get("pin_location") is not None and record["height"] > row


def edits_for(choices, timing, table, start_index):
    edits = []
    index = start_index
    core = timing.data["core"]
    for choice in choices:
        if not choice.cells:
            continue
        record = choice.element.record
        macro = choice.element.kind == "functional" and on_macro(record, table)
        net = record["input_net"]
        names = []
        for master in choice.cells:
            cell = table.cells[master][timing.scenes[0]]
            name = f"ndft_hold_{index}"
            index += 1
            size = table.sizes[master]
            if macro:
                x, y, orientation = pin_location(record, size["width"], size["height"], core)
            else:
                x, y, orientation = cell_location(record, size["width"], core)
            output = f"ndft_net_{name}"
            edits += [("add_inst", name, master, x, y, orientation), ("add_net", output),
                      ("connect", name, cell.input, net), ("connect", name, cell.output, output)]
            net = output
            names.append(name)
        edits += [("disconnect", choice.element.name, record["input"]),
                  ("connect", choice.element.name, record["input"], net)]
        choice.instances = names
    return edits


def write_edits(path, edits, timing, command):
    lines = [f"# ndft {__version__}", f"# command: {command}", f"# input {fingerprint(timing.input)}"]
    for edit in edits:
        lines.append(" ".join([f"ndft::cl::{edit[0]}"] + [tcl_word(item) for item in edit[1:]]))
    _write(path, "\n".join(lines) + "\n")


def _write(path, text):
    folder = os.path.dirname(os.path.abspath(path))
    handle, temporary = tempfile.mkstemp(prefix=".ndft-", dir=folder)
    with os.fdopen(handle, "w") as stream:
        stream.write(text)
    os.replace(temporary, path)


def _ns(value):
    return None if value is None else round(value, 4)


def choice_record(choice, timing):
    element = choice.element
    return {
        "endpoint": element.pin,
        "kind": element.kind,
        "status": choice.status,
        "reason": choice.reason,
        "cells": choice.cells,
        "instances": getattr(choice, "instances", []),
        "hold_ns": {scene: _ns(element.hold[scene]["slack"]) for scene in element.hold},
        "setup_ns": {scene: _ns(timing.setup_room(element, scene)) for scene in timing.scenes},
        "from": {scene: element.hold[scene]["from"] for scene in element.hold},
        "added_early_ns": {scene: _ns(value) for scene, value in choice.early.items()},
        "added_late_ns": {scene: _ns(value) for scene, value in choice.late.items()},
    }


def run_choose(args):
    timing = Timing(args.timing)
    table = DelayTable(timing)
    tolerance = ECO_TOLERANCE if args.eco else 0.0
    choices = [choose_cells(timing.elements[name], timing, table, tolerance) for name in sorted(timing.elements)]
    functional = [choose_cells(timing.endpoints[pin], timing, table, tolerance) for pin in sorted(timing.endpoints)]
    acting = [choice for choice in choices + functional if choice.cells]
    edits = edits_for(acting, timing, table, int(timing.data.get("next_hold_index") or 0))
    step = f"round {args.pass_number}" if args.eco else f"pass {args.pass_number}"
    write_edits(os.path.join(args.out_dir, f"edits_{args.pass_number}.tcl"), edits, timing,
                f"fix-hold{' -eco' if args.eco else ''} {step}")
    record = {
        "format": "ndft-hold-choice",
        "version": 1,
        "pass": args.pass_number,
        "input": timing.input,
        "design": timing.data["design"],
        "stage": timing.data["stage"],
        "margin_ns": timing.margin,
        "scenes": timing.scenes,
        "timing": timing.worst(),
        "table": {name: {scene: {"source": os.path.basename(cell.source), "area_um2": cell.area,
                                 "delay_ns": _ns(cell.nominal())}
                         for scene, cell in cells.items()}
                  for name, cells in table.cells.items()},
        "choices": [choice_record(choice, timing) for choice in choices if choice.status != "met"],
    }
    if timing.functional_margin is not None:
        record["functional"] = {
            "margin_ns": timing.functional_margin,
            "timing": timing.functional_worst(),
            "choices": [choice_record(choice, timing) for choice in functional if choice.status != "met"],
        }
    _write(os.path.join(args.out_dir, f"choice_{args.pass_number}.json"), json.dumps(record, indent=1) + "\n")
    line = f"ndft: fix-hold {step}: {len(timing.elements)} scan inputs, {_counts(choices)}"
    if timing.functional_margin is not None:
        line += f"; {len(timing.endpoints)} functional endpoints, {_counts(functional)}"
    cells = sum(len(choice.cells) for choice in acting)
    print(f"{line}, {cells} delay cells")
    return 0


def _counts(choices):
    counts = {}
    for choice in choices:
        counts[choice.status] = counts.get(choice.status, 0) + 1
    return ", ".join(f"{count} {status}" for status, count in sorted(counts.items()))


# report

def _load(path):
    with open(path) as stream:
        return json.load(stream)


def _steps(text, eco):
    steps = []
    for item in (text or "").split(","):
        if not item:
            continue
        fields = item.split(":")
        if eco:
            number, edits, timed, placed, routed, violations = fields
            steps.append({"round": int(number), "edits": int(edits), "timing_s": float(timed),
                          "placement_s": float(placed), "routing_s": float(routed),
                          "total_s": round(float(timed) + float(placed) + float(routed), 3),
                          "routing_violations": int(violations)})
        else:
            number, edits, seconds = fields
            steps.append({"pass": int(number), "edits": int(edits), "total_s": float(seconds)})
    return steps


def run_report(args):
    choices = []
    number = 1
    while os.path.exists(os.path.join(args.out_dir, f"choice_{number}.json")):
        choices.append(_load(os.path.join(args.out_dir, f"choice_{number}.json")))
        number += 1
    if not choices:
        raise NdftError(111, f"no choice_1.json in {args.out_dir}")
    final = Timing(args.final)
    margin = final.margin
    steps = _steps(args.steps, args.eco)
    label, plural = ("round", "rounds") if args.eco else ("pass", "passes")

    # cells added, by master, for both modes
    added = {}
    for choice in choices:
        for record in choice["choices"] + (choice.get("functional") or {}).get("choices", []):
            for master in record["cells"]:
                added[master] = added.get(master, 0) + 1
    areas = {}
    for choice in choices:
        for name, scenes in choice["table"].items():
            areas[name] = next(iter(scenes.values()))["area_um2"]
    area_rows = [{"master": master, "count": count, "area_each_um2": round(areas.get(master, 0.0), 5),
                  "area_um2": round(areas.get(master, 0.0) * count, 5)} for master, count in sorted(added.items())]

    # paths still failing, with the last reason given for them
    last = {}
    for choice in choices:
        for record in choice["choices"]:
            last[record["endpoint"]] = record
    shift_paths = []
    for element in sorted(final.elements.values(), key=lambda item: item.pin):
        for scene in final.scenes:
            hold = element.hold.get(scene)
            setup = final.setup_room(element, scene)
            failing_hold = hold is not None and hold["slack"] < 0
            failing_setup = setup is not None and setup < 0
            if not failing_hold and not failing_setup:
                continue
            earlier = last.get(element.pin)
            if earlier and earlier["status"] in ("unfixable", "partial", "setup"):
                reason = earlier["reason"]
            elif failing_setup:
                reason = "shift setup fails at the shift period"
            else:
                reason = f"still failing after {len(choices)} {plural}"
            shift_paths.append({
                "path": f"{hold['from'] if hold else '?'} -> {element.pin}",
                "endpoint": element.pin,
                "corner": scene,
                "check": "hold" if failing_hold else "setup",
                "slack": _ns(hold["slack"]) if failing_hold else _ns(setup),
                "hold_slack": _ns(hold["slack"]) if hold else None,
                "setup_slack": _ns(setup),
                "cells": [name for record in (earlier,) if record for name in record.get("instances", [])],
                "reason": reason,
            })

    per_pass = []
    for choice in choices:
        counts = {}
        for record in choice["choices"]:
            counts[record["status"]] = counts.get(record["status"], 0) + 1
        entry = {label: choice["pass"], "timing": choice["timing"],
                 "cells_added": sum(len(record["cells"]) for record in choice["choices"]),
                 "fixed": counts.get("fixed", 0), "partial": counts.get("partial", 0),
                 "unfixable": counts.get("unfixable", 0) + counts.get("setup", 0)}
        for step in steps:
            if step.get(label) == choice["pass"]:
                entry.update({key: value for key, value in step.items() if key != label})
        per_pass.append(entry)

    summary = {
        "command": "fix-hold --eco" if args.eco else "fix-hold",
        "tool_version": __version__,
        "design": choices[0]["design"],
        "stage": choices[0]["stage"],
        "input": choices[0]["input"],
        "margin_ns": margin,
        plural: len(choices),
        "cells_added": sum(row["count"] for row in area_rows),
        "cells_removed": 0,
        "area_added_um2": round(sum(row["area_um2"] for row in area_rows), 5),
        "area_removed_um2": 0.0,
        "paths_failing": len(shift_paths),
        "step_seconds": {f"{label} {step[label]}": step["total_s"] for step in steps},
    }
    # the violations of the last routed round stay in the database, since a round with no edits routes nothing
    routed = [step for step in steps if args.eco and step.get("edits", 0) > 0]
    if args.eco:
        summary["routing_violations"] = routed[-1]["routing_violations"] if routed else 0
    report = {
        "format": "ndft-report",
        "version": 1,
        "summary": summary,
        "chains": [],
        "crossings": [],
        "exclusions": [],
        "shift_timing": {"before": choices[0]["timing"], "after": final.worst()},
        plural: per_pass,
        "shift_paths": shift_paths,
        "area": {"added": area_rows, "removed": []},
    }
    functional = functional_report(choices, final, areas, label, plural)
    if functional is not None:
        report["functional_hold"] = functional
    _write(os.path.join(args.out_dir, "report.json"), json.dumps(report, indent=1) + "\n")
    _write(os.path.join(args.out_dir, "report.txt"), report_text(report, label, plural))
    print(f"ndft: {summary['command']}: {summary['cells_added']} delay cells "
          f"({summary['area_added_um2']:.4f} um2), {len(shift_paths)} shift paths failing")
    if summary.get("routing_violations"):
        raise NdftError(111, f"the detailed route of {label} {routed[-1][label]} left "
                             f"{summary['routing_violations']} routing violations "
                             f"(route_drc_{routed[-1][label]}.rpt); the report is written, the database is not")
    return 0


def functional_report(choices, final, areas, label, plural):
    """Functional hold per corner before and after, each round's figures and cells, and every endpoint
    left below the margin with the reason. None where functional mode was not timed."""
    rounds = [choice for choice in choices if "functional" in choice]
    if not rounds or final.functional_margin is None:
        return None
    margin = final.functional_margin

    last = {}
    instances = {}
    added = {}
    per_round = []
    for index, choice in enumerate(rounds):
        section = choice["functional"]
        counts = {}
        for record in section["choices"]:
            last[record["endpoint"]] = record
            instances.setdefault(record["endpoint"], []).extend(record.get("instances", []))
            counts[record["status"]] = counts.get(record["status"], 0) + 1
            for master in record["cells"]:
                added[master] = added.get(master, 0) + 1
        after = rounds[index + 1]["functional"]["timing"] if index + 1 < len(rounds) else final.functional_worst()
        per_round.append({label: choice["pass"], "before": section["timing"], "after": after,
                          "cells_added": sum(len(record["cells"]) for record in section["choices"]),
                          "fixed": counts.get("fixed", 0), "partial": counts.get("partial", 0),
                          "unfixable": counts.get("unfixable", 0) + counts.get("setup", 0)})

    left = []
    for endpoint in sorted(final.endpoints.values(), key=lambda item: item.pin):
        holds = {scene: endpoint.hold[scene]["slack"] for scene in final.scenes if scene in endpoint.hold}
        short = [scene for scene, value in holds.items() if value < margin]
        if not short:
            continue
        earlier = last.get(endpoint.pin)
        shortfall = max(margin - holds[scene] for scene in short)
        if earlier and earlier["status"] in ("unfixable", "partial", "setup"):
            reason = earlier["reason"]
        elif shortfall <= ECO_TOLERANCE + 1e-9:
            reason = f"within the {ECO_TOLERANCE * 1000:.1f} ps that an ECO round leaves"
        else:
            reason = f"still below the margin after {len(rounds)} {plural}"
        left.append({
            "endpoint": endpoint.pin,
            "master": endpoint.record["master"],
            # null where the corner's session did not list it, since its hold slack there is above the window
            "hold_ns": {scene: _ns(holds.get(scene)) for scene in final.scenes},
            "setup_ns": {scene: _ns(final.functional_setup_slack(endpoint, scene)) for scene in final.scenes},
            "from": {scene: endpoint.hold[scene]["from"] for scene in short},
            "cells": instances.get(endpoint.pin, []),
            "reason": reason,
        })

    area_rows = [{"master": master, "count": count, "area_um2": round(areas.get(master, 0.0) * count, 5)}
                 for master, count in sorted(added.items())]
    return {
        "margin_ns": margin,
        "window_ns": FUNCTIONAL_WINDOW,
        "before": rounds[0]["functional"]["timing"],
        "after": final.functional_worst(),
        "cells_added": sum(row["count"] for row in area_rows),
        "area_added_um2": round(sum(row["area_um2"] for row in area_rows), 5),
        "area": area_rows,
        plural: per_round,
        "endpoints_left": left,
    }


def _ps(value):
    return "-" if value is None else f"{value * 1000:.1f}"


def timing_rows(timing, counted="scan inputs"):
    rows = []
    for moment in ("before", "after"):
        for scene, figures in timing[moment].items():
            rows.append((moment, scene, figures["endpoints"], _ps(figures["worst_hold_ns"]), figures["below_margin"],
                         figures["hold_failing"], _ps(figures["worst_setup_ns"]), figures["setup_failing"]))
    return _table(["", "corner", counted, "worst hold (ps)", "below margin", "hold failing",
                   "worst setup (ps)", "setup failing"], rows)


def functional_text(section, label, plural):
    lines = ["Functional hold",
             f"  margin {section['margin_ns'] * 1000:.1f} ps, with the endpoints up to "
             f"{section['window_ns'] * 1000:.0f} ps above it listed at each corner",
             f"  {section['cells_added']} cells added ({section['area_added_um2']:.4f} um2)"]
    lines += ["  " + line for line in timing_rows(section, "endpoints listed")]
    rows = []
    for entry in section[plural]:
        for scene, figures in entry["before"].items():
            after = entry["after"].get(scene, {})
            rows.append((entry[label], scene, figures["below_margin"], _ps(figures["worst_hold_ns"]),
                         after.get("below_margin", "-"), _ps(after.get("worst_hold_ns")), entry["cells_added"],
                         entry["fixed"], entry["partial"], entry["unfixable"]))
    lines += ["  " + line for line in _table([label, "corner", "below margin before", "worst hold before (ps)",
                                              "below margin after", "worst hold after (ps)", "cells", "fixed",
                                              "partial", "unfixable"], rows)]
    if section["endpoints_left"]:
        above = f"> {(section['margin_ns'] + section['window_ns']) * 1000:.0f}"
        rows = [(item["endpoint"], scene, above if item["hold_ns"][scene] is None else _ps(item["hold_ns"][scene]),
                 _ps(item["setup_ns"][scene]), item["reason"])
                for item in section["endpoints_left"] for scene in item["hold_ns"]]
        lines += ["  " + line for line in _table(["endpoint left", "corner", "hold slack (ps)", "setup slack (ps)",
                                                  "reason"], rows)]
    else:
        lines.append("  no endpoint below the margin")
    return lines + [""]


def report_text(report, label, plural):
    summary = report["summary"]
    lines = [f"ndft {summary['command']} report for {summary['design']} ({summary['stage']})", "", "Summary"]
    rows = [("input", summary["input"]), ("hold margin (ps)", f"{summary['margin_ns'] * 1000:.1f}"),
            (plural, summary[plural]), ("cells added", summary["cells_added"]),
            ("area added (um2)", f"{summary['area_added_um2']:.4f}"), ("paths failing", summary["paths_failing"])]
    rows += [(f"time {step} (s)", f"{seconds:.1f}") for step, seconds in summary["step_seconds"].items()]
    lines += ["  " + line for line in _table(["item", "value"], rows)] + [""]

    lines.append("Shift timing")
    lines += ["  " + line for line in timing_rows(report["shift_timing"])] + [""]

    lines.append(plural.capitalize())
    rows = []
    for entry in report[plural]:
        times = [f"{entry[key]:.1f}" if key in entry else "-" for key in
                 (("timing_s", "placement_s", "routing_s", "total_s") if label == "round" else ("total_s",))]
        if label == "round":
            times.append(entry.get("routing_violations", "-"))
        rows.append((entry[label], entry["cells_added"], entry["fixed"], entry["partial"], entry["unfixable"], *times))
    headings = [label, "cells", "fixed", "partial", "unfixable"]
    headings += (["timing (s)", "placement (s)", "routing (s)", "total (s)", "routing violations"]
                 if label == "round" else ["time (s)"])
    lines += ["  " + line for line in _table(headings, rows)] + [""]

    lines.append("Shift paths")
    if report["shift_paths"]:
        rows = [(item["path"], item["corner"], item["check"], _ps(item["slack"]), _ps(item["setup_slack"]),
                 item["reason"]) for item in report["shift_paths"]]
        lines += ["  " + line for line in _table(["path", "corner", "check", "slack (ps)", "setup slack (ps)",
                                                  "reason"], rows)]
    else:
        lines.append("  none failing")
    lines.append("")

    if "functional_hold" in report:
        lines += functional_text(report["functional_hold"], label, plural)

    lines.append("Area")
    rows = [("added", row["master"], row["count"], f"{row['area_um2']:.4f}") for row in report["area"]["added"]]
    if rows:
        lines += ["  " + line for line in _table(["change", "master", "count", "area (um2)"], rows)]
    else:
        lines.append("  no change")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python -m ndft.holdfix")
    steps = parser.add_subparsers(dest="step", required=True)
    choose = steps.add_parser("choose")
    choose.add_argument("--timing", action="append", required=True)
    choose.add_argument("--pass", dest="pass_number", type=int, required=True)
    choose.add_argument("--out-dir", required=True)
    choose.add_argument("--eco", action="store_true")
    choose.set_defaults(handler=run_choose)
    report = steps.add_parser("report")
    report.add_argument("--final", action="append", required=True)
    report.add_argument("--out-dir", required=True)
    report.add_argument("--steps", default="")
    report.add_argument("--eco", action="store_true")
    report.set_defaults(handler=run_report)
    try:
        args = parser.parse_args(argv)
        return args.handler(args)
    except NdftError as error:
        print(error.line(), file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
