import json
import re

from ndft import NdftError

FORMAT = "ndft-scan-view"
VERSION = 1
STAGES = ("place", "cts", "route")


class ViewError(NdftError):
    def __init__(self, message):
        super().__init__(109, message)


class Port:
    def __init__(self, name, direction, net, position, use="signal"):
        self.name = name
        self.direction = direction
        self.net = net
        self.position = position
        self.use = use

    @property
    def is_supply(self):
        return self.use in ("power", "ground")


class Sequential:
    def __init__(self, record):
        self.name = record["name"]
        self.master = record["master"]
        self.vt = record.get("vt")
        self.location = tuple(record["location"])
        self.orientation = record.get("orientation", "R0")
        self.status = record.get("status", "PLACED")
        self.dont_touch = bool(record.get("dont_touch", False))
        self.pins = dict(record["pins"])
        self.arrival = record.get("arrival")
        self.has_arrival = "arrival" in record


class Cell:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins

    def net(self, pin):
        record = self.pins.get(pin)
        return record.get("net") if record else None

    def value(self, pin):
        record = self.pins.get(pin)
        return record.get("value", "X") if record else "X"


class Constraints:
    """The constraints object of a scan view, one key for each command."""

    def __init__(self, data, check):
        self.raw = data
        self.chain_count = check.integer(self._get("chain_count"), "constraints.set_chain_count", optional=True)
        self.shift_period = check.number(self._get("shift_period"), "constraints.set_shift_period", optional=True)

        ports = self._options("scan_ports", check)
        self.scan_in = _patterns(ports.get("scan_in"))
        self.scan_out = _patterns(ports.get("scan_out"))
        self.scan_enable = ports.get("scan_enable")

        clock = self._options("test_clock", check)
        self.test_clock = clock.get("port")
        waveform = clock.get("waveform")
        if waveform in (None, "", []):
            waveform = [2.5, 7.5]
        if isinstance(waveform, str):
            waveform = waveform.split()
        check.pair(waveform, "constraints.set_test_clock.waveform")
        self.waveform = (float(waveform[0]), float(waveform[1]))

        mode = self._options("test_mode", check)
        self.test_mode = mode.get("port")
        self.test_mode_value = _logic_value(mode.get("value", 1), "constraints.set_test_mode.value")

        self.test_setup = []
        setup = self._get("test_setup")
        if isinstance(setup, dict):
            items = list(setup.items())
        elif isinstance(setup, (list, str)):
            flat = setup.split() if isinstance(setup, str) else setup
            if flat and all(isinstance(item, list) for item in flat):
                items = [tuple(item) for item in flat]
            else:
                if len(flat) % 2:
                    raise ViewError("constraints.set_test_setup must hold port and value pairs")
                items = list(zip(flat[0::2], flat[1::2]))
        elif setup is None:
            items = []
        else:
            raise ViewError("constraints.set_test_setup must be a list of port and value pairs")
        for port, value in items:
            self.test_setup.append((str(port), _logic_value(value, f"constraints.set_test_setup.{port}")))

        self.clock_gate_test_pin = self._get("clock_gate_test_pin")

        self.scan_cells = []
        for index, record in enumerate(_as_list(self._get("scan_cell"))):
            record = _strip_dashes(record, check, f"constraints.set_scan_cell[{index}]")
            for key in ("masters", "scan_in", "scan_enable", "output"):
                if not isinstance(record.get(key), str) or not record[key]:
                    raise NdftError(105, f"set_scan_cell needs -{key}")
            self.scan_cells.append(record)

        lockup = self._options("lockup_cells", check)
        self.lockup_low = lockup.get("low")
        self.lockup_high = lockup.get("high")
        self.buffer_cell = self._get("buffer_cell")

        self.exclusions = []
        for index, record in enumerate(_as_list(self._get("exclude"))):
            record = _strip_dashes(record, check, f"constraints.exclude[{index}]")
            patterns = _patterns(record.get("instances"))
            if not patterns:
                raise NdftError(105, "exclude needs -instances")
            self.exclusions.append((patterns, str(record.get("reason") or "")))

        self.synchronizers = []
        for record in _as_list(self._get("synchronizer")):
            if isinstance(record, dict):
                record = _strip_dashes(record, check, "constraints.set_synchronizer").get("instances")
            self.synchronizers.extend(_patterns(record))

        policy = self._get("dont_touch_policy") or "exclude"
        if policy not in ("exclude", "chain"):
            raise NdftError(105, f"set_dont_touch_policy must be exclude or chain, not {policy}")
        self.dont_touch_policy = policy
        self.hold_cells = _patterns(self._get("hold_cells"))
        self.hold_margin = check.number(self._get("hold_margin"), "constraints.set_hold_margin", optional=True)

    def _get(self, name):
        for key in (f"set_{name}", name):
            if key in self.raw:
                return self.raw[key]
        return None

    def _options(self, name, check):
        value = self._get(name)
        if value is None:
            return {}
        return _strip_dashes(value, check, f"constraints.set_{name}")


def _strip_dashes(record, check, where):
    check.mapping(record, where)
    return {key.lstrip("-"): value for key, value in record.items()}


def _as_list(value):
    if value is None:
        return []
    return value if isinstance(value, list) else [value]


def _patterns(value):
    if value is None:
        return []
    if isinstance(value, str):
        return value.split()
    return [str(item) for item in value]


def _logic_value(value, where):
    if value in (0, 1, "0", "1", True, False):
        return int(value)
    raise ViewError(f"{where} must be 0 or 1, not {value!r}")


class _Checker:
    def __init__(self, source):
        self.source = source

    def fail(self, message):
        raise ViewError(f"scan view {self.source}: {message}")

    def mapping(self, value, where):
        if not isinstance(value, dict):
            self.fail(f"{where} must be an object")
        return value

    def sequence(self, value, where):
        if not isinstance(value, list):
            self.fail(f"{where} must be a list")
        return value

    def string(self, value, where, optional=False):
        if value is None and optional:
            return None
        if not isinstance(value, str) or not value:
            self.fail(f"{where} must be a name")
        return value

    def number(self, value, where, optional=False):
        if value is None and optional:
            return None
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            if isinstance(value, str):
                try:
                    return float(value)
                except ValueError:
                    pass
            self.fail(f"{where} must be a number")
        return value

    def integer(self, value, where, optional=False):
        if value is None and optional:
            return None
        if isinstance(value, str) and re.fullmatch(r"-?\d+", value.strip()):
            return int(value)
        if isinstance(value, bool) or not isinstance(value, int):
            self.fail(f"{where} must be an integer")
        return value

    def point(self, value, where, optional=False):
        if value is None and optional:
            return None
        self.pair(value, where)
        return (self.number(value[0], where), self.number(value[1], where))

    def pair(self, value, where):
        if not isinstance(value, (list, tuple)) or len(value) != 2:
            self.fail(f"{where} must be two numbers")
        for item in value:
            self.number(item, where)

    def box(self, value, where):
        if not isinstance(value, list) or len(value) != 4:
            self.fail(f"{where} must be a box [x0, y0, x1, y1]")
        box = tuple(self.number(item, where) for item in value)
        if box[2] < box[0] or box[3] < box[1]:
            self.fail(f"{where} is not a box with x0 <= x1 and y0 <= y1")
        return box


def _named_records(value, where, check):
    """Accepts either an object keyed by name or a list of records with a name."""
    if isinstance(value, dict):
        return list(value.items())
    check.sequence(value, where)
    items = []
    for index, record in enumerate(value):
        check.mapping(record, f"{where}[{index}]")
        items.append((check.string(record.get("name", record.get("net")), f"{where}[{index}].name"), record))
    return items


class View:
    def __init__(self, data, source="<view>"):
        check = _Checker(source)
        self.source = source
        check.mapping(data, "top level")
        if data.get("format") != FORMAT:
            check.fail(f"format is {data.get('format')!r}, not {FORMAT!r}")
        if data.get("version") != VERSION:
            check.fail(f"version {data.get('version')!r} is not supported (expected {VERSION})")

        self.design = check.string(data.get("design"), "design")
        self.stage = data.get("stage")
        if self.stage not in STAGES:
            check.fail(f"stage must be one of {', '.join(STAGES)}")
        self.dbu = check.integer(data.get("dbu_per_micron"), "dbu_per_micron")
        if self.dbu <= 0:
            check.fail("dbu_per_micron must be positive")
        self.input = check.string(data.get("input"), "input")
        self.die = check.box(data.get("die"), "die")
        self.core = check.box(data.get("core"), "core")

        rows = check.mapping(data.get("rows"), "rows")
        self.site_width = check.number(rows.get("site_width"), "rows.site_width")
        self.row_height = check.number(rows.get("row_height"), "rows.row_height")
        self.row_boxes = [check.box(box, f"rows.boxes[{index}]")
                          for index, box in enumerate(check.sequence(rows.get("boxes", []), "rows.boxes"))]

        self.macros = []
        for index, record in enumerate(check.sequence(data.get("macros", []), "macros")):
            where = f"macros[{index}]"
            check.mapping(record, where)
            self.macros.append({
                "name": check.string(record.get("name"), f"{where}.name"),
                "master": check.string(record.get("master"), f"{where}.master"),
                "box": check.box(record.get("box"), f"{where}.box"),
            })

        self.ports = {}
        self.port_order = []
        for index, record in enumerate(check.sequence(data.get("ports"), "ports")):
            where = f"ports[{index}]"
            check.mapping(record, where)
            name = check.string(record.get("name"), f"{where}.name")
            direction = record.get("direction")
            if direction not in ("input", "output", "inout", "feedthru"):
                check.fail(f"{where}.direction must be input, output or inout")
            position = check.point(record.get("position"), f"{where}.position", optional=True)
            use = str(record.get("use") or "signal").lower()
            self.ports[name] = Port(name, direction, check.string(record.get("net"), f"{where}.net", optional=True),
                                    position, use)
            self.port_order.append(name)

        self.liberty = [check.string(path, "liberty[]") for path in check.sequence(data.get("liberty"), "liberty")]
        if not self.liberty:
            check.fail("liberty lists no file")

        self.constraints = Constraints(check.mapping(data.get("constraints"), "constraints"), check)

        self.sequentials = []
        names = set()
        for index, record in enumerate(check.sequence(data.get("sequentials"), "sequentials")):
            where = f"sequentials[{index}]"
            check.mapping(record, where)
            name = check.string(record.get("name"), f"{where}.name")
            if name in names:
                check.fail(f"sequential {name} is listed twice")
            names.add(name)
            check.string(record.get("master"), f"{where}.master")
            check.point(record.get("location"), f"{where}.location")
            pins = check.mapping(record.get("pins"), f"{where}.pins")
            for pin, net in pins.items():
                if net is not None and not isinstance(net, str):
                    check.fail(f"{where}.pins.{pin} must be a net name or null")
            arrival = record.get("arrival")
            if arrival is not None:
                self._check_arrival(arrival, f"{where}.arrival", check)
            self.sequentials.append(Sequential(record))

        self.drivers = {}
        for net, record in _named_records(data.get("drivers", {}), "drivers", check):
            where = f"drivers.{net}"
            check.mapping(record, where)
            driver = record.get("driver")
            if driver is not None:
                self._check_terminal(driver, f"{where}.driver", check)
            loads = check.sequence(record.get("loads", []), f"{where}.loads")
            for index, load in enumerate(loads):
                self._check_terminal(load, f"{where}.loads[{index}]", check)
            self.drivers[net] = {"driver": driver, "loads": loads}

        self.cells = {}
        for name, record in _named_records(data.get("cells", {}), "cells", check):
            where = f"cells.{name}"
            check.mapping(record, where)
            master = check.string(record.get("master"), f"{where}.master")
            pins = {}
            for pin, pin_record in check.mapping(record.get("pins", {}), f"{where}.pins").items():
                check.mapping(pin_record, f"{where}.pins.{pin}")
                value = str(pin_record.get("value", "X")).upper()
                if value not in ("0", "1", "X"):
                    check.fail(f"{where}.pins.{pin}.value must be 0, 1 or X")
                pins[pin] = {"direction": pin_record.get("direction"), "net": pin_record.get("net"), "value": value}
            self.cells[name] = Cell(name, master, pins)

        self.masters = {}
        for name, record in _named_records(data.get("masters", {}), "masters", check):
            where = f"masters.{name}"
            check.mapping(record, where)
            # a master missing from the database has no size
            self.masters[name] = {
                "width": check.number(record.get("width"), f"{where}.width", optional=True),
                "height": check.number(record.get("height"), f"{where}.height", optional=True),
                "area": check.number(record.get("area"), f"{where}.area", optional=True) or 0.0,
                "in_library": bool(record.get("in_library", False)),
            }
        for sequential in self.sequentials:
            size = self.masters.get(sequential.master)
            if size is None or size["width"] is None or size["height"] is None:
                check.fail(f"master {sequential.master} of {sequential.name} has no size in masters")

    @staticmethod
    def _check_terminal(value, where, check):
        check.mapping(value, where)
        if "port" in value:
            check.string(value["port"], f"{where}.port")
        else:
            check.string(value.get("inst"), f"{where}.inst")
            check.string(value.get("pin"), f"{where}.pin")

    @staticmethod
    def _check_arrival(value, where, check):
        check.mapping(value, where)
        for corner, edges in value.items():
            if edges is None:
                continue
            check.mapping(edges, f"{where}.{corner}")
            for edge, time in edges.items():
                check.number(time, f"{where}.{corner}.{edge}", optional=True)

    def driver(self, net):
        record = self.drivers.get(net)
        return record["driver"] if record else None

    def loads(self, net):
        record = self.drivers.get(net)
        return record["loads"] if record else []


def load(path):
    try:
        with open(path) as stream:
            data = json.load(stream)
    except OSError as error:
        raise ViewError(f"cannot read scan view {path}: {error.strerror}")
    except ValueError as error:
        raise ViewError(f"scan view {path} is not JSON: {error}")
    return View(data, source=path)


_PATTERN_CACHE = {}


def pattern_regex(pattern):
    """OpenSTA-style pattern: '*' is any run of characters, '?' one, and everything else literal."""
    regex = _PATTERN_CACHE.get(pattern)
    if regex is None:
        parts = []
        for char in pattern:
            if char == "*":
                parts.append(".*")
            elif char == "?":
                parts.append(".")
            else:
                parts.append(re.escape(char))
        regex = re.compile("".join(parts) + r"\Z", re.S)
        _PATTERN_CACHE[pattern] = regex
    return regex


def matches(patterns, name):
    # escaped brackets in database names match a pattern written without the backslash
    plain = name.replace("\\", "")
    for pattern in patterns:
        regex = pattern_regex(pattern)
        if regex.match(name) or regex.match(plain):
            return True
    return False


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]
