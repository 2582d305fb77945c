import gzip
import hashlib
import json
import os
import re

from ndft import NdftError
from ndft import boolexpr

# bump when the cached cell records change shape
CACHE_FORMAT = 3

_COMMENT = re.compile(r"/\*.*?\*/", re.S)
_CONTINUATION = re.compile(r"\\\r?\n")
_TABLE_ROWS = re.compile(r"\b(?:values|index_[0-9])\s*\([^()]*\)\s*;?")
_TABLE_GROUPS = re.compile(
    r"\b(?:cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint"
    r"|rise_power|fall_power|power|ocv_\w+|receiver_capacitance\w*|output_current_\w+"
    r"|compact_ccs_\w+)\s*\([^(){}]*\)\s*\{[^{}]*\}")
_FLAT_GROUPS = re.compile(
    r"\b(?:timing|internal_power|leakage_power|pg_pin|min_pulse_width|minimum_period)"
    r"\s*\([^(){}]*\)\s*\{[^{}]*\}")
_TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class LibertyError(NdftError):
    def __init__(self, message):
        super().__init__(109, message)


class Group:
    __slots__ = ("name", "args", "attrs", "groups")

    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.attrs = {}
        self.groups = []

    def attr(self, name, default=None):
        return self.attrs.get(name, default)

    def children(self, name):
        return [group for group in self.groups if group.name == name]


def _unquote(token):
    if len(token) >= 2 and token[0] == '"' and token[-1] == '"':
        return token[1:-1]
    return token


def parse_text(text, source="<text>"):
    """Parses Liberty text into a tree of groups, with the table bodies dropped."""
    text = _COMMENT.sub(" ", text)
    text = _CONTINUATION.sub(" ", text)
    text = _TABLE_ROWS.sub(" ", text)
    text = _TABLE_GROUPS.sub(" ", text)
    previous = None
    while previous != len(text):
        previous = len(text)
        text = _FLAT_GROUPS.sub(" ", text)
    tokens = _TOKENS.findall(text)

    root = Group("<root>", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise LibertyError(f"{source}: unbalanced '}}'")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else None
        if following == ":":
            if position + 2 >= count:
                raise LibertyError(f"{source}: attribute {token} has no value")
            stack[-1].attrs[token] = _unquote(tokens[position + 2])
            position += 3
            continue
        if following == "(":
            end = position + 2
            args = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(_unquote(tokens[end]))
                end += 1
            if end >= count:
                raise LibertyError(f"{source}: unclosed '(' after {token}")
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1].attrs.setdefault(token, args)
                position = end
            continue
        raise LibertyError(f"{source}: cannot parse near '{token}'")
    if len(stack) != 1:
        raise LibertyError(f"{source}: group {stack[-1].name} ({', '.join(stack[-1].args)}) is not closed")
    return root


class Pin:
    def __init__(self, name, record):
        self.name = name
        self.direction = record.get("direction")
        self.function = record.get("function")
        self.state_function = record.get("state_function")
        self.clock = record.get("clock", False)
        self.clock_gate = record.get("clock_gate")
        self.signal_type = record.get("signal_type")

    def __repr__(self):
        return f"Pin({self.name}, {self.direction})"


class Storage:
    """The ff or latch group of a cell."""

    def __init__(self, record):
        self.state = record.get("state")
        self.state_inverted = record.get("state_inverted")
        self.clocked_on = record.get("clocked_on")
        self.next_state = record.get("next_state")
        self.enable = record.get("enable")
        self.data_in = record.get("data_in")
        self.clear = record.get("clear")
        self.preset = record.get("preset")
        self.bank = record.get("bank", 1)


class Cell:
    def __init__(self, name, record):
        self.name = name
        self.area = record.get("area", 0.0)
        self.is_macro = record.get("is_macro", False)
        self.kind = record["kind"]
        self.source = record.get("source")
        self.pins = {pin_name: Pin(pin_name, pin) for pin_name, pin in record["pins"].items()}
        self.ff = Storage(record["ff"]) if record.get("ff") else None
        self.latch = Storage(record["latch"]) if record.get("latch") else None
        self.clock_gate = record.get("clock_gate")
        self.test_cell = record.get("test_cell")
        self._exprs = {}

    def __repr__(self):
        return f"Cell({self.name}, {self.kind})"

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction in ("output", "inout")]

    def expr(self, text):
        if text not in self._exprs:
            try:
                self._exprs[text] = boolexpr.parse(text)
            except NdftError as error:
                raise LibertyError(f"{self.source}: cell {self.name}: {error.message}")
        return self._exprs[text]

    def output_expr(self, pin_name):
        pin = self.pins[pin_name]
        text = pin.function or pin.state_function
        return self.expr(text) if text else None

    def is_buffer_or_inverter(self):
        """One input, one output, and the output follows or inverts the input."""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.kind != "comb" or len(inputs) != 1 or len(outputs) != 1:
            return None
        expr = self.output_expr(outputs[0].name)
        if expr is None:
            return None
        sense = expr.unate(inputs[0].name)
        if sense == "positive":
            return "buffer"
        if sense == "negative":
            return "inverter"
        return None

    def tie_value(self):
        if self.kind != "comb" or self.inputs() or len(self.outputs()) != 1:
            return None
        text = self.outputs()[0].function
        if text is None:
            return None
        expr = self.expr(text)
        if expr.variables:
            return None
        return expr.eval({})


class Library:
    def __init__(self):
        self.files = []
        self.cells = {}

    @classmethod
    def read(cls, paths, cache=True):
        if isinstance(paths, str):
            paths = paths.split()
        library = cls()
        for path in paths:
            library.add_file(path, cache=cache)
        return library

    def has(self, name):
        return name in self.cells

    def add_file(self, path, cache=True):
        records = load_records(path, cache=cache)
        self.files.append(path)
        for name, record in records.items():
            # corners repeat the same cells, and the first definition is kept
            if name not in self.cells:
                record = dict(record, source=path)
                self.cells[name] = Cell(name, record)


def cache_folder():
    folder = os.environ.get("NDFT_CACHE")
    if not folder:
        folder = os.path.join(os.path.expanduser("~"), ".cache", "ndft")
    return folder


def load_records(path, cache=True):
    try:
        with open(path, "rb") as stream:
            raw = stream.read()
    except OSError as error:
        raise LibertyError(f"cannot read Liberty file {path}: {error.strerror}")
    digest = hashlib.sha256(raw).hexdigest()
    cache_path = os.path.join(cache_folder(), f"liberty-{digest}-v{CACHE_FORMAT}.json")
    if cache:
        try:
            with open(cache_path) as stream:
                return json.load(stream)
        except (OSError, ValueError):
            pass

    if raw[:2] == b"\x1f\x8b":
        try:
            raw = gzip.decompress(raw)
        except (OSError, EOFError) as error:
            raise LibertyError(f"cannot decompress Liberty file {path}: {error}")
    root = parse_text(raw.decode("latin-1"), source=path)
    libraries = root.children("library")
    if not libraries:
        raise LibertyError(f"{path}: no library group")
    records = {}
    for library in libraries:
        bus_types = _bus_types(library)
        for cell in library.children("cell"):
            if not cell.args:
                raise LibertyError(f"{path}: cell group without a name")
            records[cell.args[0]] = _cell_record(cell, bus_types, path)

    if cache:
        _write_cache(cache_path, records)
    return records


def _write_cache(cache_path, records):
    # the cache only saves time, so a folder that cannot be written is passed over
    try:
        os.makedirs(os.path.dirname(cache_path), exist_ok=True)
        temporary = f"{cache_path}.{os.getpid()}.tmp"
        with open(temporary, "w") as stream:
            json.dump(records, stream)
        os.replace(temporary, cache_path)
    except OSError:
        pass


def _bus_types(library):
    types = {}
    for group in library.children("type"):
        try:
            start = int(group.attr("bit_from", 0))
            stop = int(group.attr("bit_to", 0))
        except ValueError:
            continue
        types[group.args[0] if group.args else ""] = (start, stop)
    return types


def _bits(bus_type, bus_types):
    start, stop = bus_types.get(bus_type, (0, 0))
    step = 1 if stop >= start else -1
    return list(range(start, stop + step, step))


def _float(value, default=0.0):
    try:
        return float(value)
    except (TypeError, ValueError):
        return default


def _pin_record(group, inherited=None):
    record = dict(inherited or {})
    attrs = group.attrs
    for key in ("direction", "function", "state_function", "signal_type"):
        if key in attrs:
            record[key] = attrs[key]
    if attrs.get("clock") == "true":
        record["clock"] = True
    for role in ("clock", "enable", "test", "out"):
        if attrs.get(f"clock_gate_{role}_pin") == "true":
            record["clock_gate"] = "output" if role == "out" else role
    return record


def _collect_pins(container, bus_types, pins):
    for group in container.groups:
        if group.name == "pin":
            for name in group.args:
                pins[name] = _pin_record(group)
        elif group.name == "bus":
            common = _pin_record(group)
            bits = _bits(group.attr("bus_type"), bus_types)
            for bit in bits:
                pins[f"{group.args[0]}[{bit}]"] = dict(common)
            for member in group.children("pin"):
                for name in member.args:
                    pins[name] = _pin_record(member, common)
        elif group.name == "bundle":
            common = _pin_record(group)
            members = group.attrs.get("members", [])
            for name in members:
                pins[name] = dict(common)
            for member in group.children("pin"):
                for name in member.args:
                    pins[name] = _pin_record(member, common)


def _storage_record(group):
    record = {
        "state": group.args[0] if group.args else None,
        "state_inverted": group.args[1] if len(group.args) > 1 else None,
    }
    for key in ("clocked_on", "next_state", "enable", "data_in", "clear", "preset"):
        if key in group.attrs:
            record[key] = group.attrs[key]
    if group.name.endswith("_bank") and len(group.args) > 2:
        record["bank"] = int(_float(group.args[2], 1))
    return record


def _cell_record(cell, bus_types, path):
    pins = {}
    _collect_pins(cell, bus_types, pins)
    record = {
        "area": _float(cell.attr("area")),
        "pins": pins,
        "is_macro": bool(cell.children("memory")) or cell.attr("is_macro_cell") == "true",
        "dont_use": cell.attr("dont_use") == "true",
    }

    for group in cell.groups:
        if group.name in ("ff", "ff_bank"):
            record["ff"] = _storage_record(group)
        elif group.name in ("latch", "latch_bank"):
            record["latch"] = _storage_record(group)

    gating = cell.attr("clock_gating_integrated_cell")
    if gating:
        roles = {}
        for name, pin in pins.items():
            if pin.get("clock_gate"):
                roles.setdefault(pin["clock_gate"], name)
        record["clock_gate"] = {
            "type": gating,
            "clock": roles.get("clock"),
            "enable": roles.get("enable"),
            "test": roles.get("test"),
            "output": roles.get("output"),
        }

    tests = cell.children("test_cell")
    if tests:
        test_pins = {}
        _collect_pins(tests[0], bus_types, test_pins)
        signals = {}
        for name, pin in test_pins.items():
            if pin.get("signal_type"):
                signals[pin["signal_type"]] = name
        record["test_cell"] = {
            "scan_in": signals.get("test_scan_in"),
            "scan_enable": signals.get("test_scan_enable"),
            "scan_enable_inverted": signals.get("test_scan_enable_inverted"),
            "scan_out": signals.get("test_scan_out"),
            "scan_out_inverted": signals.get("test_scan_out_inverted"),
        }

    if record["is_macro"]:
        record["kind"] = "other"
    elif "clock_gate" in record:
        record["kind"] = "clock_gate"
    elif "ff" in record:
        record["kind"] = "ff"
    elif "latch" in record:
        record["kind"] = "latch"
    elif cell.children("statetable"):
        record["kind"] = "other"
    else:
        outputs = [pin for pin in pins.values() if pin.get("direction") in ("output", "inout")]
        if outputs and all(pin.get("function") for pin in outputs):
            record["kind"] = "comb"
        else:
            record["kind"] = "other"
    return record
