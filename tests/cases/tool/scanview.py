#!/usr/bin/env python3
"""Writes the synthetic scan views and their expected properties (usage: scanview.py OUT_DIR)."""

import copy
import functools
import gzip
import json
import os
import random
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
NLDM = PLATFORM / "lib" / "NLDM"

LIBERTY = [
    NLDM / "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
    NLDM / "asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    NLDM / "asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
    NLDM / "asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
    NLDM / "asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
    NLDM / "asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
    NLDM / "fakeram7_256x32.lib",
]
LEF = {
    "R": PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef",
    "L": PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
    "SL": PLATFORM / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram": PLATFORM / "lef" / "fakeram7_256x32.lef",
}

SITE_WIDTH = 54
ROW_HEIGHT = 270

LOW_LATCH = "DLLx1_ASAP7_75t_R"
HIGH_LATCH = "DHLx1_ASAP7_75t_R"
SCAN_OUT_BUFFER = "BUFx2_ASAP7_75t_R"


def cell_name(base, vt="R"):
    return f"{base}_ASAP7_75t_{vt}"


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else None


# liberty facts, read straight from the kit files

class LibertyCell:
    def __init__(self, name, area):
        self.name = name
        self.area = area
        self.pins = {}           # pin -> {"direction", "function", "clock"}
        self.ff = None           # {"state", "state_inverted", "clocked_on", "next_state"}
        self.latch = None        # {"state", "state_inverted", "enable", "data_in"}
        self.statetable = False


_GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
_ATTR = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
_LIBRARY_CACHE = {}


def _read_liberty_file(path):
    path = str(path)
    if path in _LIBRARY_CACHE:
        return _LIBRARY_CACHE[path]
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    cells = {}
    stack = []
    cell = None
    for line in text.splitlines():
        group = _GROUP.match(line)
        if group:
            name, args = group.group(1), group.group(2).replace('"', "")
            stack.append((name, args))
            if name == "cell" and len(stack) == 2:
                cell = LibertyCell(args.strip(), None)
                cells[cell.name] = cell
            elif cell is not None and len(stack) == 3:
                if name == "pin":
                    cell.pins[args.strip()] = {"direction": None, "function": None, "clock": False}
                elif name in ("ff", "latch"):
                    state, inverted = [part.strip() for part in args.split(",")]
                    record = {"state": state, "state_inverted": inverted}
                    if name == "ff":
                        cell.ff = record
                    else:
                        cell.latch = record
                elif name == "statetable":
                    cell.statetable = True
            closes = line[group.end():].count("}")
        else:
            closes = line.count("}")
            attr = _ATTR.match(line)
            if attr and cell is not None:
                key, value = attr.group(1), attr.group(2).strip().rstrip(";").strip().strip('"')
                if len(stack) == 2 and key == "area":
                    cell.area = float(value)
                elif len(stack) == 3 and stack[-1][0] == "pin":
                    pin = cell.pins[stack[-1][1].strip()]
                    if key in ("direction", "function", "state_function"):
                        pin["function" if key != "direction" else "direction"] = value
                    elif key == "clock":
                        pin["clock"] = value == "true"
                elif len(stack) == 3 and stack[-1][0] in ("ff", "latch"):
                    record = cell.ff if stack[-1][0] == "ff" else cell.latch
                    record[key] = value
        for _ in range(closes):
            if stack:
                name, _args = stack.pop()
                if name == "cell":
                    cell = None
    _LIBRARY_CACHE[path] = cells
    return cells


def liberty_cell(name, files=LIBERTY):
    for path in files:
        cells = _read_liberty_file(path)
        if name in cells:
            return cells[name]
    raise KeyError(f"{name} is in none of the Liberty files")


def liberty_has(name, files=LIBERTY):
    try:
        liberty_cell(name, files)
    except KeyError:
        return False
    return True


_LEF_CACHE = {}


def lef_size(master):
    vt = vt_of(master)
    path = LEF[vt] if vt else LEF["fakeram"]
    if path not in _LEF_CACHE:
        sizes = {}
        current = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif current and len(words) >= 4 and words[0] == "SIZE":
                sizes[current] = (float(words[1]), float(words[3]))
        _LEF_CACHE[path] = sizes
    return _LEF_CACHE[path][master]


# liberty boolean functions, enough for the kit's sequential and clock cells

def eval_function(text, values):
    """Evaluates a Liberty function string with 0/1 values for its names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
    rest = re.sub(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()'\s]", "", text)
    if rest:
        raise ValueError(f"unsupported Liberty function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = 1 - primary()
        elif token == "(":
            value = expr_or()
            if take() != ")":
                raise ValueError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = int(values[token])
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def starts_primary(token):
        return token is not None and token not in ("*", "&", "+", "|", "^", ")", "'")

    def expr_and():
        value = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                value &= primary()
            elif starts_primary(token):
                value &= primary()
            else:
                return value

    def expr_xor():
        value = expr_and()
        while peek() == "^":
            take()
            value ^= expr_and()
        return value

    def expr_or():
        value = expr_xor()
        while peek() in ("+", "|"):
            take()
            value |= expr_xor()
        return value

    result = expr_or()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in Liberty function {text!r}")
    return result


@functools.lru_cache(maxsize=None)
def scan_cell_inverts(master, scan_in="SI", scan_enable="SE", output="QN"):
    """True when the scan output presents the inverse of the scan-in value (from the cell's Liberty)."""
    cell = liberty_cell(master)
    if cell.ff is None:
        raise ValueError(f"{master} is not a flip-flop")
    function = cell.pins[output]["function"]
    seen = set()
    for bit in (0, 1):
        values = {pin: 0 for pin in cell.pins}
        values[scan_enable] = 1
        values[scan_in] = bit
        state = eval_function(cell.ff["next_state"], values)
        values[cell.ff["state"]] = state
        values[cell.ff["state_inverted"]] = 1 - state
        seen.add(eval_function(function, values) != bit)
    if len(seen) != 1:
        raise ValueError(f"{master} output does not follow its scan input")
    return seen.pop()


@functools.lru_cache(maxsize=None)
def path_cell_inverts(master, input_pin, output_pin):
    cell = liberty_cell(master)
    function = cell.pins[output_pin]["function"]
    if cell.latch is not None:
        return False
    values = {pin: 0 for pin in cell.pins}
    values[input_pin] = 0
    return eval_function(function, values) == 1


@functools.lru_cache(maxsize=None)
def flop_edge(master):
    cell = liberty_cell(master)
    clocked_on = cell.ff["clocked_on"].replace(" ", "")
    return "F" if clocked_on.startswith("!") else "R"


@functools.lru_cache(maxsize=None)
def latch_transparent_high(master):
    cell = liberty_cell(master)
    return not cell.latch["enable"].replace(" ", "").startswith("!")


# clock nets while a view is built

class Clock:
    def __init__(self, net, root, inverted, test, source):
        self.net = net            # net name
        self.root = root          # branch point: a test clock mux instance or the test clock port
        self.inverted = inverted  # odd number of inverting arcs from the port
        self.test = test          # reached from the test clock port in shift mode
        self.source = source      # the port the walk ends at


class ViewBuilder:
    def __init__(self, name, chains, width_um=200.0, height_um=200.0, dbu=1000, seed=1):
        self.name = name
        self.chains = chains
        self.dbu = dbu
        self.random = random.Random(seed)
        self.die = [0, 0, int(width_um * dbu), int(height_um * dbu)]
        margin = int(2 * dbu)
        self.core = [margin, margin, self.die[2] - margin, self.die[3] - margin]
        self.site_width = SITE_WIDTH * dbu // 1000
        self.row_height = ROW_HEIGHT * dbu // 1000
        self.ports = []
        self.port_nets = {}
        self.instances = {}       # name -> {"master", "pins": {pin: net}, "kind"}
        self.cell_names = []      # instances written to "cells"
        self.sequential_names = []
        self.records = {}         # sequential name -> extra record fields
        self.macros = []
        self.expected_flops = {}
        self.expected_exclusions = {}
        self.constraints = {}
        self.logic_count = 0
        self.tie_count = 0
        self.tie_net = None
        self.tie_loads = 0
        self.ties_per_net = 4
        self.test_clock_port = "test_clk"
        self.test_mode_port = "test_mode"
        self.scan_enable_port = "scan_en"
        self.scan_in_ports = []
        self.scan_out_ports = []
        self.scan_in_style = {}
        self.scan_out_style = {}
        self.extra_masters = set()
        self.stage = "place"
        self.fingerprint = "%064x" % random.Random(f"{name}-{seed}").getrandbits(256)
        self.test_setup = {}
        self.scan_enable_net = self.scan_enable_port
        self.mux_inverter = None
        self.test_clock = None

    # ports and nets

    def snap(self, x, y):
        x = int(x) - (int(x) - self.core[0]) % self.site_width
        y = int(y) - (int(y) - self.core[1]) % self.row_height
        x = min(max(x, self.core[0]), self.core[2] - 2000 * self.dbu // 1000)
        y = min(max(y, self.core[1]), self.core[3] - self.row_height)
        return x, y

    def add_port(self, name, direction, position, net=None):
        net = net or name
        self.ports.append({"name": name, "direction": direction, "net": net,
                           "position": position})
        self.port_nets[name] = net
        return net

    def edge_position(self, side, fraction):
        x0, y0, x1, y1 = self.die
        if side == "left":
            return [x0, int(y0 + (y1 - y0) * fraction)]
        if side == "right":
            return [x1, int(y0 + (y1 - y0) * fraction)]
        if side == "bottom":
            return [int(x0 + (x1 - x0) * fraction), y0]
        return [int(x0 + (x1 - x0) * fraction), y1]

    def add_instance(self, name, master, pins, cell=False, kind="comb"):
        if name in self.instances:
            raise ValueError(f"instance {name} twice")
        self.instances[name] = {"master": master, "pins": dict(pins), "kind": kind}
        if cell:
            self.cell_names.append(name)

    def logic_net(self, prefix, sink=False):
        """A functional net driven (or loaded, with sink=True) by logic outside the view's cones."""
        self.logic_count += 1
        net = f"{prefix}_{self.logic_count}"
        logic = f"u_logic_{self.logic_count}"
        if sink:
            self.add_instance(logic, "NAND2xp5_ASAP7_75t_R", {"A": net}, kind="logic")
        else:
            self.add_instance(logic, "NAND2xp5_ASAP7_75t_R", {"Y": net}, kind="logic")
        return net

    def new_tie(self, x=None, y=None, net=None):
        self.tie_count += 1
        name = f"tie_lo_{self.tie_count}"
        net = net or f"tie_lo_net_{self.tie_count}"
        self.add_instance(name, cell_name("TIELOx1"), {"L": net}, cell=True, kind="tie")
        if x is None:
            x, y = self.snap(self.random.uniform(self.core[0], self.core[2]),
                             self.random.uniform(self.core[1], self.core[3]))
        self.records[name] = {"location": [x, y]}
        return net

    def scan_in_tie(self):
        if self.tie_net is None or self.tie_loads >= self.ties_per_net:
            self.tie_net = self.new_tie()
            self.tie_loads = 0
        self.tie_loads += 1
        return self.tie_net

    # test infrastructure

    def setup_ports(self, scan_in_styles=None, scan_out_styles=None, count=None, extra_ports=()):
        count = self.chains if count is None else count
        self.add_port(self.test_clock_port, "input", self.edge_position("bottom", 0.5))
        self.add_port(self.test_mode_port, "input", self.edge_position("bottom", 0.55))
        self.add_port(self.scan_enable_port, "input", self.edge_position("bottom", 0.6))
        self.add_port("core_clk", "input", self.edge_position("bottom", 0.4))
        self.add_port("bus_clk", "input", self.edge_position("bottom", 0.45))
        self.add_port("rst_n", "input", self.edge_position("bottom", 0.35))
        self.test_setup = {"rst_n": 1}
        for index in range(count):
            fraction = (index + 0.5) / count
            self.add_scan_in(f"scan_in[{index}]", self.edge_position("left", fraction),
                             (scan_in_styles or {}).get(index, "direct"))
        for index in range(count):
            fraction = (index + 0.5) / count
            self.add_scan_out(f"scan_out[{index}]", self.edge_position("right", fraction),
                              (scan_out_styles or {}).get(index, "buffer"))
        for name, direction in extra_ports:
            side = "top"
            self.add_port(name, direction, self.edge_position(side, self.random.random()))
        self.add_port("in_data", "input", self.edge_position("top", 0.2))
        self.add_port("out_data", "output", self.edge_position("top", 0.8))
        self.test_clock = Clock(self.test_clock_port, self.test_clock_port, False, True,
                                self.test_clock_port)
        return self.test_clock

    def add_scan_in(self, port, position, style):
        net = self.add_port(port, "input", position)
        self.scan_in_ports.append(port)
        self.scan_in_style[port] = style
        x, y = self.snap(self.core[0], position[1])
        if style == "buffer":
            name = f"input_{len(self.scan_in_ports)}"
            self.add_instance(name, cell_name("BUFx2"), {"A": net, "Y": f"{name}_net"}, cell=True)
            self.records[name] = {"location": [x, y]}
        elif style == "inverter":
            name = f"input_{len(self.scan_in_ports)}"
            self.add_instance(name, cell_name("INVx1"), {"A": net, "Y": f"{name}_net"}, cell=True)
            self.records[name] = {"location": [x, y]}

    def add_scan_out(self, port, position, style):
        net = self.add_port(port, "output", position)
        self.scan_out_ports.append(port)
        self.scan_out_style[port] = style
        x, y = self.snap(self.core[2] - 3000 * self.dbu // 1000, position[1])
        if style == "buffer":
            name = f"output_{len(self.scan_out_ports)}"
            tie = self.new_tie(x, y)
            self.add_instance(name, cell_name("BUFx2"), {"A": tie, "Y": net}, cell=True)
            self.records[name] = {"location": [x + 400 * self.dbu // 1000, y]}
        elif style == "tie":
            self.new_tie(x, y, net=net)

    def default_constraints(self, **overrides):
        constraints = {
            "set_chain_count": self.chains,
            "set_shift_period": 10.0,
            "set_scan_ports": {"scan_in": "scan_in*", "scan_out": "scan_out*",
                               "scan_enable": self.scan_enable_port},
            "set_test_clock": {"port": self.test_clock_port, "waveform": [2.5, 7.5]},
            "set_test_mode": {"port": self.test_mode_port, "value": 1},
            "set_test_setup": dict(self.test_setup),
            "set_clock_gate_test_pin": "SE",
            "set_scan_cell": [{"masters": "SDF*", "scan_in": "SI", "scan_enable": "SE",
                               "output": "QN"}],
            "set_lockup_cells": {"low": LOW_LATCH, "high": HIGH_LATCH},
            "set_buffer_cell": SCAN_OUT_BUFFER,
            "set_dont_touch_policy": "exclude",
            "set_hold_cells": "HB*",
            "set_hold_margin": 0.02,
        }
        constraints.update(overrides)
        self.constraints = constraints
        return constraints

    def functional_clock(self, port):
        return Clock(self.port_nets[port], None, False, False, port)

    def mux(self, name, functional, test, inverting=False, x=None, y=None):
        """Test clock multiplexer from kit cells: AO22 (or AOI22) with the select from test_mode."""
        if self.mux_inverter is None:
            self.mux_inverter = "u_test_mode_inv"
            self.add_instance(self.mux_inverter, cell_name("INVx1"),
                              {"A": self.port_nets[self.test_mode_port], "Y": "test_mode_n"},
                              cell=True)
            self.records[self.mux_inverter] = {"location": list(self.snap(*self.centre()))}
        master = "AOI22xp5_ASAP7_75t_R" if inverting else "AO22x1_ASAP7_75t_R"
        out = f"{name}_clk"
        self.add_instance(name, master, {"A1": functional.net, "A2": "test_mode_n",
                                         "B1": test.net, "B2": self.port_nets[self.test_mode_port],
                                         "Y": out}, cell=True)
        if x is None:
            x, y = self.centre()
        self.records[name] = {"location": list(self.snap(x, y))}
        return Clock(out, name, test.inverted ^ inverting, test.test, test.source)

    def inverter(self, name, clock, master=None):
        out = f"{name}_clk"
        self.add_instance(name, master or cell_name("INVx2"), {"A": clock.net, "Y": out}, cell=True)
        self.records[name] = {"location": list(self.snap(*self.centre()))}
        return Clock(out, clock.root, not clock.inverted, clock.test, clock.source)

    def buffer(self, name, clock):
        out = f"{name}_clk"
        self.add_instance(name, cell_name("BUFx2"), {"A": clock.net, "Y": out}, cell=True)
        self.records[name] = {"location": list(self.snap(*self.centre()))}
        return Clock(out, clock.root, clock.inverted, clock.test, clock.source)

    def clock_gate(self, name, clock, x=None, y=None):
        out = f"{name}_gclk"
        enable = self.logic_net("enable")
        self.add_instance(name, cell_name("ICGx1"),
                          {"CLK": clock.net, "ENA": enable, "SE": self.scan_enable_net, "GCLK": out},
                          cell=True, kind="clock_gate")
        self.sequential_names.append(name)
        if x is None:
            x, y = self.centre()
        self.records[name] = {"location": list(self.snap(x, y)), "dont_touch": False,
                              "arrival_clock": clock}
        self.expected_exclusions[name] = {"reason": "clock_gate", "master": cell_name("ICGx1")}
        return Clock(out, clock.root, clock.inverted, clock.test, clock.source)

    def centre(self):
        return ((self.core[0] + self.core[2]) // 2, (self.core[1] + self.core[3]) // 2)

    def macro(self, name, x_um, y_um, master="fakeram7_256x32"):
        width, height = lef_size(master)
        x0, y0 = int(x_um * self.dbu), int(y_um * self.dbu)
        box = [x0, y0, x0 + int(width * self.dbu), y0 + int(height * self.dbu)]
        self.macros.append({"name": name, "master": master, "box": box})
        return box

    def macro_box(self, name, master, box):
        self.macros.append({"name": name, "master": master, "box": list(box)})

    def inside_macro(self, x, y, pad=0):
        for macro in self.macros:
            x0, y0, x1, y1 = macro["box"]
            if x0 - pad <= x <= x1 + pad and y0 - pad <= y <= y1 + pad:
                return True
        return False

    def random_location(self, region=None):
        x0, y0, x1, y1 = region or self.core
        for _ in range(1000):
            x, y = self.snap(self.random.uniform(x0, x1), self.random.uniform(y0, y1))
            if not self.inside_macro(x, y, pad=2 * self.dbu):
                return [x, y]
        raise ValueError("no free location")

    # sequential instances

    def flop(self, name, base, clock, location=None, vt="R", dont_touch=False, chained=True,
             reason=None, text=None, scan_enable=None, scan_in=None):
        master = cell_name(base, vt)
        location = list(location) if location else self.random_location()
        pins = {"CLK": clock.net, "D": self.logic_net("d"), "QN": self.logic_net("q", sink=True)}
        if base.startswith("SDF"):
            pins["SE"] = scan_enable or self.scan_enable_net
            pins["SI"] = scan_in or self.scan_in_tie()
        elif base.startswith("DFFASRHQN"):
            pins["RESETN"] = self.port_nets["rst_n"]
            pins["SETN"] = self.logic_net("set")
        self.add_instance(name, master, pins, kind="flop")
        self.sequential_names.append(name)
        self.records[name] = {"location": location, "dont_touch": dont_touch, "arrival_clock": clock}
        edge = flop_edge(master)
        if clock.inverted:
            edge = "R" if edge == "F" else "F"
        if chained:
            self.expected_flops[name] = {
                "master": master, "root": clock.root, "edge": edge, "inverted": clock.inverted,
                "group": f"{clock.root}:{edge}", "clock_net": clock.net, "location": location,
            }
        else:
            record = {"reason": reason, "master": master}
            if text is not None:
                record["text"] = text
            self.expected_exclusions[name] = record
        return name

    def latch(self, name, base, clock, location=None):
        master = cell_name(base)
        pins = {"CLK": clock.net, "D": self.logic_net("d"), "Q": self.logic_net("q", sink=True)}
        self.add_instance(name, master, pins, kind="latch")
        self.sequential_names.append(name)
        self.records[name] = {"location": list(location or self.random_location()),
                              "dont_touch": False, "arrival_clock": clock}
        self.expected_exclusions[name] = {"reason": "latch", "master": master}
        return name

    # the view

    def arrival(self, clock):
        if clock is None or not clock.test:
            return None
        rise, fall = (7.6, 2.6) if clock.inverted else (2.6, 7.6)
        return {"fast": {"rise": round(rise - 2.5, 3), "fall": round(fall - 2.5, 3)},
                "slow": {"rise": round(rise - 2.4, 3), "fall": round(fall - 2.4, 3)}}

    def nets(self):
        drivers = {}

        def entry(net):
            return drivers.setdefault(net, {"driver": None, "loads": []})

        for port in self.ports:
            if port["direction"] == "input":
                entry(port["net"])["driver"] = {"port": port["name"]}
            else:
                entry(port["net"])["loads"].append({"port": port["name"]})
        for name, instance in self.instances.items():
            for pin, net in instance["pins"].items():
                if pin_direction(instance["master"], pin) == "output":
                    if entry(net)["driver"] is not None:
                        raise ValueError(f"net {net} has two drivers")
                    entry(net)["driver"] = {"inst": name, "pin": pin}
                else:
                    entry(net)["loads"].append({"inst": name, "pin": pin})
        return drivers

    def build(self, error=None, drop_keys=()):
        if not self.constraints:
            self.default_constraints()
        drivers = self.nets()
        values = self.shift_values(drivers)
        sequentials = []
        for name in self.sequential_names:
            instance = self.instances[name]
            record = self.records[name]
            sequentials.append({
                "name": name,
                "master": instance["master"],
                "vt": vt_of(instance["master"]),
                "location": record["location"],
                "orientation": "R0" if (record["location"][1] // self.row_height) % 2 == 0 else "MX",
                "status": "PLACED",
                "dont_touch": record.get("dont_touch", False),
                "pins": dict(instance["pins"]),
                "arrival": record.get("arrival", self.arrival(record.get("arrival_clock"))),
            })
        cells = {}
        for name in self.cell_names:
            instance = self.instances[name]
            cells[name] = {
                "master": instance["master"],
                "location": self.records.get(name, {}).get("location"),
                "pins": {pin: {"direction": pin_direction(instance["master"], pin), "net": net,
                               "value": values.get((name, pin), "X")}
                         for pin, net in instance["pins"].items()},
            }
        named = set()
        for record in sequentials:
            named.update(record["pins"].values())
        for record in cells.values():
            named.update(pin["net"] for pin in record["pins"].values())
        named.update(port["net"] for port in self.ports)
        masters = {}
        used = {instance["master"] for instance in self.instances.values()
                if instance["kind"] != "logic"}
        used.update(macro["master"] for macro in self.macros)
        lockup = self.constraints.get("set_lockup_cells") or {}
        used.update(value for value in lockup.values() if value)
        if self.constraints.get("set_buffer_cell"):
            used.add(self.constraints["set_buffer_cell"])
        used.update(self.extra_masters)
        for master in sorted(used):
            if liberty_has(master):
                width, height = lef_size(master)
                masters[master] = {"width": int(round(width * self.dbu)),
                                   "height": int(round(height * self.dbu)),
                                   "area": liberty_cell(master).area, "in_library": True}
            else:
                masters[master] = {"width": None, "height": None, "area": None, "in_library": False}
        rows = []
        y = self.core[1]
        while y + self.row_height <= self.core[3]:
            rows.append([self.core[0], y, self.core[2], y + self.row_height])
            y += self.row_height
        view = {
            "format": "ndft-scan-view",
            "version": 1,
            "design": self.name,
            "stage": self.stage,
            "dbu_per_micron": self.dbu,
            "input": self.fingerprint,
            "die": self.die,
            "core": self.core,
            "rows": {"site_width": self.site_width, "row_height": self.row_height, "boxes": rows},
            "macros": self.macros,
            "ports": self.ports,
            "liberty": [str(path) for path in LIBERTY],
            "constraints": copy.deepcopy(self.constraints),
            "sequentials": sequentials,
            "drivers": {net: drivers[net] for net in sorted(named) if net in drivers},
            "cells": cells,
            "masters": masters,
        }
        for key in drop_keys:
            view.pop(key, None)
        expected = {
            "case": self.name,
            "error": error,
            "chains": self.chains,
            "flops": self.expected_flops if error is None else {},
            "exclusions": self.expected_exclusions if error is None else {},
            "scan_in": self.scan_in_ports,
            "scan_out": self.scan_out_ports,
            "test_clock": self.test_clock_port,
            "lockup": {"low": LOW_LATCH, "high": HIGH_LATCH},
            "ties": sorted(name for name, instance in self.instances.items()
                           if instance["kind"] == "tie"),
        }
        return view, expected

    def shift_values(self, drivers):
        """Constant pin values under shift-mode case analysis, propagated through the view's cells."""
        values = {}
        constant = {self.port_nets[self.test_mode_port]: "1"}
        constant[self.port_nets[self.scan_enable_port]] = "1" if self.scan_enable_port in self.port_nets else "X"
        for port, value in self.test_setup.items():
            if port in self.port_nets:
                constant[self.port_nets[port]] = str(value)
        changed = True
        while changed:
            changed = False
            for name in self.cell_names:
                instance = self.instances[name]
                cell = liberty_cell(instance["master"])
                if instance["kind"] not in ("comb", "tie"):
                    continue
                inputs = {pin: constant.get(net, "X") for pin, net in instance["pins"].items()
                          if pin_direction(instance["master"], pin) == "input"}
                for pin, net in instance["pins"].items():
                    if pin_direction(instance["master"], pin) != "output" or net in constant:
                        continue
                    function = cell.pins[pin]["function"]
                    outcomes = set()
                    free = [p for p, v in inputs.items() if v == "X"]
                    for bits in range(1 << len(free)):
                        trial = {p: int(v) for p, v in inputs.items() if v != "X"}
                        for index, p in enumerate(free):
                            trial[p] = (bits >> index) & 1
                        outcomes.add(eval_function(function, trial))
                    if len(outcomes) == 1:
                        constant[net] = str(outcomes.pop())
                        changed = True
        for name in self.cell_names:
            instance = self.instances[name]
            for pin, net in instance["pins"].items():
                value = constant.get(net, "X")
                # clock-gate test pins stay free in the tool's timing session
                if instance["kind"] == "clock_gate" and pin == "SE":
                    value = "X"
                values[(name, pin)] = value
        return values


@functools.lru_cache(maxsize=None)
def pin_direction(master, pin):
    if master.startswith("NAND2"):
        return "output" if pin == "Y" else "input"
    return liberty_cell(master).pins[pin]["direction"]


# cases

def clock_tree(builder, inverting_bus=False):
    """Core and bus clocks, each through its own test clock mux."""
    test = builder.test_clock
    core = builder.mux("u_core_mux", builder.functional_clock("core_clk"), test,
                       x=builder.core[2] * 0.3, y=builder.core[3] * 0.5)
    bus = builder.mux("u_bus_mux", builder.functional_clock("bus_clk"), test, inverting=inverting_bus,
                      x=builder.core[2] * 0.7, y=builder.core[3] * 0.5)
    return core, bus


def region(builder, fx0, fy0, fx1, fy1):
    x0, y0, x1, y1 = builder.core
    return [x0 + (x1 - x0) * fx0, y0 + (y1 - y0) * fy0, x0 + (x1 - x0) * fx1, y0 + (y1 - y0) * fy1]


def populate(builder, groups, vts=("R", "L", "SL")):
    """groups: list of (prefix, base, clock, count, region or None)."""
    index = 0
    for prefix, base, clock, count, area in groups:
        for k in range(count):
            name = f"{prefix}_reg[{k}]"
            builder.flop(name, base, clock, location=builder.random_location(area),
                         vt=vts[index % len(vts)])
            index += 1


def case_mixed():
    builder = ViewBuilder("mixed", chains=4)
    builder.setup_ports(scan_in_styles={1: "buffer", 2: "buffer"},
                        scan_out_styles={0: "tie", 3: "tie"})
    builder.macro("u_sram_0", 80.0, 60.0)
    core, bus = clock_tree(builder)
    core_gated = builder.clock_gate("u_core_icg", core)
    core_inverted = builder.inverter("u_core_clk_inv", core)
    bus_inverted = builder.inverter("u_bus_clk_inv", bus)
    populate(builder, [
        ("core_pipe", "SDFHx1", core, 30, None),
        ("core_bank", "SDFHx2", core_gated, 12, None),
        ("core_neg", "SDFHx1", core_inverted, 5, None),
        ("bus_rx", "SDFHx1", bus, 9, None),
        ("bus_tx", "SDFLx1", bus, 7, None),
        ("bus_neg", "SDFLx1", bus_inverted, 3, None),
        ("test_direct", "SDFHx4", builder.test_clock, 2, None),
    ])
    builder.flop("u_sync.meta_reg", "SDFHx1", bus, chained=False, reason="synchronizer")
    builder.flop("u_sync.sync_reg", "SDFHx1", bus, chained=False, reason="synchronizer")
    builder.flop("u_rst.meta_reg", "DFFASRHQNx1", core, chained=False, reason="no_scan_equivalent")
    builder.flop("u_rst.sync_reg", "DFFASRHQNx1", core, chained=False, reason="no_scan_equivalent")
    builder.flop("u_keep_reg", "SDFHx1", core, dont_touch=True, chained=False, reason="dont_touch")
    builder.flop("dbg_capture_reg[0]", "SDFHx1", core, chained=False, reason="excluded",
                 text="debug capture held by the tester")
    builder.flop("dbg_capture_reg[1]", "SDFHx1", core, chained=False, reason="excluded",
                 text="debug capture held by the tester")
    functional_gate = builder.clock_gate("u_free_icg", builder.functional_clock("core_clk"))
    builder.flop("u_free.count_reg[0]", "SDFHx1", functional_gate, chained=False,
                 reason="not_test_clocked")
    builder.flop("u_free.count_reg[1]", "SDFHx1", functional_gate, chained=False,
                 reason="not_test_clocked")
    builder.latch("u_hold_latch", "DLLx1", core)
    builder.default_constraints(
        set_synchronizer=["u_sync.*"],
        exclude=[{"instances": "dbg_capture_reg*", "reason": "debug capture held by the tester"}],
    )
    return builder


def case_big():
    builder = ViewBuilder("big", chains=16, width_um=420.0, height_um=420.0, seed=7)
    builder.ties_per_net = 8
    builder.setup_ports(scan_in_styles={index: "buffer" for index in range(0, 16, 3)},
                        scan_out_styles={index: "tie" for index in range(0, 16, 4)})
    for row in range(2):
        for column in range(3):
            builder.macro(f"u_dcache.data_{row}_{column}", 60.0 + 110.0 * column, 90.0 + 170.0 * row)
    core, bus = clock_tree(builder)
    gates = [builder.clock_gate(f"u_rf_icg_{k}", core) for k in range(4)]
    core_inverted = builder.inverter("u_core_clk_inv", core)
    groups = [("core_pipe", "SDFHx1", core, 2000, None)]
    groups += [(f"core_rf{k}", "SDFHx2", gates[k], 400, None) for k in range(4)]
    groups += [("core_neg", "SDFHx1", core_inverted, 83, region(builder, 0.1, 0.1, 0.3, 0.3)),
               ("bus_rise", "SDFHx1", bus, 500, region(builder, 0.6, 0.0, 1.0, 0.4)),
               ("bus_fall", "SDFLx1", bus, 300, region(builder, 0.6, 0.6, 1.0, 1.0))]
    populate(builder, groups)
    for k in range(4):
        builder.flop(f"u_bus_sync{k}.meta_reg", "SDFHx1", bus, chained=False, reason="synchronizer")
    for k in range(6):
        builder.flop(f"u_rst{k}.sync_reg", "DFFASRHQNx1", core, chained=False,
                     reason="no_scan_equivalent")
    builder.flop("u_keep_reg[0]", "SDFHx1", core, dont_touch=True, chained=False, reason="dont_touch")
    builder.default_constraints(set_synchronizer=["u_bus_sync*"])
    return builder


def case_balance(name, count, chains, groups=None, seed=3):
    """count flops split over the given groups (fractions) for balance checks."""
    builder = ViewBuilder(name, chains=chains, seed=seed)
    builder.setup_ports()
    core, bus = clock_tree(builder)
    core_inverted = builder.inverter("u_core_clk_inv", core)
    shares = groups or [("core", 0.6), ("bus_fall", 0.25), ("core_neg", 0.15)]
    clocks = {"core": ("SDFHx1", core), "bus": ("SDFHx1", bus), "bus_fall": ("SDFLx1", bus),
              "core_neg": ("SDFHx1", core_inverted)}
    remaining = count
    plan = []
    for index, (group, share) in enumerate(shares):
        size = remaining if index == len(shares) - 1 else min(remaining, max(1, round(count * share)))
        remaining -= size
        plan.append((group, size))
    populate(builder, [(group, clocks[group][0], clocks[group][1], size, None)
                       for group, size in plan if size])
    builder.default_constraints()
    return builder


def case_tiny_groups():
    builder = ViewBuilder("tiny_groups", chains=4, seed=5)
    builder.setup_ports()
    core, bus = clock_tree(builder)
    core_inverted = builder.inverter("u_core_clk_inv", core)
    populate(builder, [
        ("core", "SDFHx1", core, 20, None),
        ("bus_one", "SDFHx1", bus, 1, None),
        ("bus_fall", "SDFLx1", bus, 3, None),
        ("core_neg", "SDFHx1", core_inverted, 1, None),
    ])
    builder.default_constraints()
    return builder


def crossing_case(name, first, second, swap=False):
    """One chain over two groups, each given as (base, branch), branch in core, bus, core_inv, bus_inv."""
    builder = ViewBuilder(name, chains=1, seed=11)
    builder.setup_ports()
    core, bus = clock_tree(builder)
    clocks = {"core": core, "bus": bus}
    for branch in (first[1], second[1]):
        if branch.endswith("_inv") and branch not in clocks:
            clocks[branch] = builder.inverter(f"u_{branch[:-4]}_clk_inv", clocks[branch[:-4]])
    left = region(builder, 0.05, 0.05, 0.3, 0.3)
    right = region(builder, 0.7, 0.05, 0.95, 0.3)
    areas = (right, left) if swap else (left, right)
    populate(builder, [("first", first[0], clocks[first[1]], 4, areas[0]),
                       ("second", second[0], clocks[second[1]], 5, areas[1])])
    builder.default_constraints()
    return builder


def case_inverting_mux():
    builder = ViewBuilder("inverting_mux", chains=2, seed=13)
    builder.setup_ports()
    core, bus = clock_tree(builder, inverting_bus=True)
    populate(builder, [("core", "SDFHx1", core, 6, None),
                       ("bus_sdfh", "SDFHx1", bus, 4, None),
                       ("bus_sdfl", "SDFLx1", bus, 4, None)])
    builder.default_constraints()
    return builder


def case_gated():
    builder = ViewBuilder("gated", chains=1, seed=17)
    builder.setup_ports()
    core, _bus = clock_tree(builder)
    gate = builder.clock_gate("u_bank_icg", core)
    buffered = builder.buffer("u_bank_clkbuf", gate)
    populate(builder, [("core_free", "SDFHx1", core, 5, None),
                       ("core_bank", "SDFHx1", buffered, 5, None)])
    free_gate = builder.clock_gate("u_free_icg", builder.functional_clock("core_clk"))
    builder.flop("u_free.state_reg[0]", "SDFHx1", free_gate, chained=False, reason="not_test_clocked")
    builder.flop("u_free.state_reg[1]", "SDFHx1", free_gate, chained=False, reason="not_test_clocked")
    builder.default_constraints()
    return builder


def case_dont_touch(policy):
    name = f"dont_touch_{policy or 'default'}"
    builder = ViewBuilder(name, chains=2, seed=19)
    builder.setup_ports()
    core, _bus = clock_tree(builder)
    populate(builder, [("core", "SDFHx1", core, 8, None)])
    if policy == "chain":
        builder.flop("u_keep_reg", "SDFHx1", core, dont_touch=True)
    else:
        builder.flop("u_keep_reg", "SDFHx1", core, dont_touch=True, chained=False, reason="dont_touch")
    builder.default_constraints()
    if policy is None:
        del builder.constraints["set_dont_touch_policy"]
    else:
        builder.constraints["set_dont_touch_policy"] = policy
    return builder


def case_line():
    """Flops on one row with shuffled names, scan-in on the left and scan-out on the right."""
    builder = ViewBuilder("line", chains=1, width_um=120.0, height_um=40.0, seed=23)
    builder.add_port("test_clk", "input", [60000, 0])
    builder.add_port("test_mode", "input", [61000, 0])
    builder.add_port("scan_en", "input", [62000, 0])
    builder.add_port("core_clk", "input", [63000, 0])
    builder.add_port("bus_clk", "input", [64000, 0])
    builder.add_port("rst_n", "input", [65000, 0])
    builder.test_setup = {"rst_n": 1}
    builder.test_clock = Clock("test_clk", "test_clk", False, True, "test_clk")
    builder.add_scan_in("scan_in[0]", [0, 20000], "direct")
    builder.add_scan_out("scan_out[0]", [120000, 20000], "buffer")
    core = builder.mux("u_core_mux", builder.functional_clock("core_clk"), builder.test_clock,
                       x=60000, y=5000)
    xs = [10 + 10 * k for k in range(10)]
    order = list(range(10))
    builder.random.shuffle(order)
    for position, label in zip(xs, order):
        builder.flop(f"line_reg[{label}]", "SDFHx1", core,
                     location=list(builder.snap(position * 1000, 20000)))
    builder.default_constraints()
    return builder


def case_detour():
    """Three flops around an SRAM that blocks the straight route between two of them."""
    builder = ViewBuilder("detour", chains=1, width_um=60.0, height_um=124.0, seed=29)
    builder.add_port("test_clk", "input", [40000, 0])
    builder.add_port("test_mode", "input", [41000, 0])
    builder.add_port("scan_en", "input", [42000, 0])
    builder.add_port("core_clk", "input", [43000, 0])
    builder.add_port("bus_clk", "input", [44000, 0])
    builder.add_port("rst_n", "input", [45000, 0])
    builder.test_setup = {"rst_n": 1}
    builder.test_clock = Clock("test_clk", "test_clk", False, True, "test_clk")
    builder.add_scan_in("scan_in[0]", [0, 62000], "direct")
    builder.add_scan_out("scan_out[0]", [0, 112000], "buffer")
    builder.macro_box("u_sram", "fakeram7_256x32", [17000, 22000, 27000, 102000])
    core = builder.mux("u_core_mux", builder.functional_clock("core_clk"), builder.test_clock,
                       x=40000, y=5000)
    builder.flop("near_reg", "SDFHx1", core, location=list(builder.snap(12000, 62000)))
    builder.flop("across_reg", "SDFHx1", core, location=list(builder.snap(32000, 62000)))
    builder.flop("above_reg", "SDFHx1", core, location=list(builder.snap(12000, 92000)))
    builder.default_constraints()
    return builder


def case_ports():
    """Two clusters far apart; each chain must take the ports beside its own cluster."""
    builder = ViewBuilder("ports", chains=2, width_um=200.0, height_um=200.0, seed=31)
    builder.add_port("test_clk", "input", [100000, 0])
    builder.add_port("test_mode", "input", [101000, 0])
    builder.add_port("scan_en", "input", [102000, 0])
    builder.add_port("core_clk", "input", [103000, 0])
    builder.add_port("bus_clk", "input", [104000, 0])
    builder.add_port("rst_n", "input", [105000, 0])
    builder.test_setup = {"rst_n": 1}
    builder.test_clock = Clock("test_clk", "test_clk", False, True, "test_clk")
    # scan_in[0] and scan_out[0] sit by the right cluster, [1] by the left one
    builder.add_scan_in("scan_in[0]", [200000, 30000], "direct")
    builder.add_scan_in("scan_in[1]", [0, 30000], "direct")
    builder.add_scan_out("scan_out[0]", [200000, 10000], "buffer")
    builder.add_scan_out("scan_out[1]", [0, 10000], "buffer")
    core = builder.mux("u_core_mux", builder.functional_clock("core_clk"), builder.test_clock,
                       x=100000, y=5000)
    populate(builder, [("left", "SDFHx1", core, 6, [4000, 4000, 40000, 40000]),
                       ("right", "SDFHx1", core, 6, [160000, 4000, 196000, 40000])])
    builder.default_constraints()
    return builder


def case_waveform():
    builder = ViewBuilder("waveform", chains=2, seed=37)
    builder.setup_ports()
    core, bus = clock_tree(builder)
    populate(builder, [("core", "SDFHx1", core, 5, None), ("bus_fall", "SDFLx1", bus, 3, None)])
    builder.default_constraints(set_shift_period=20.0,
                                set_test_clock={"port": "test_clk", "waveform": [4.0, 14.0]})
    return builder


def case_scan_enable_buffered():
    builder = ViewBuilder("scan_enable_buffered", chains=2, seed=41)
    builder.setup_ports()
    builder.add_instance("u_se_buf", cell_name("BUFx2"), {"A": "scan_en", "Y": "scan_en_buf"},
                         cell=True)
    builder.records["u_se_buf"] = {"location": list(builder.snap(*builder.centre()))}
    builder.scan_enable_net = "scan_en_buf"
    core, _bus = clock_tree(builder)
    populate(builder, [("core", "SDFHx1", core, 7, None)])
    builder.default_constraints()
    return builder


GOOD_CASES = {
    "mixed": case_mixed,
    "big": case_big,
    "exact": lambda: case_balance("exact", 64, 16),
    "n_equals_c": lambda: case_balance("n_equals_c", 16, 16),
    "n_above_c": lambda: case_balance("n_above_c", 17, 16),
    "uneven": lambda: case_balance("uneven", 103, 16, seed=4),
    "tiny_groups": case_tiny_groups,
    "rr_plain_first": lambda: crossing_case("rr_plain_first", ("SDFHx1", "core"), ("SDFLx1", "bus_inv")),
    "rr_plain_second": lambda: crossing_case("rr_plain_second", ("SDFHx1", "core"),
                                             ("SDFLx1", "bus_inv"), swap=True),
    "rr_two_plain": lambda: crossing_case("rr_two_plain", ("SDFHx1", "core"), ("SDFHx1", "bus")),
    "ff_plain_first": lambda: crossing_case("ff_plain_first", ("SDFLx1", "bus"), ("SDFHx1", "core_inv")),
    "ff_plain_second": lambda: crossing_case("ff_plain_second", ("SDFLx1", "bus"),
                                             ("SDFHx1", "core_inv"), swap=True),
    "fr_same_branch_plain": lambda: crossing_case("fr_same_branch_plain", ("SDFLx1", "core"),
                                                  ("SDFHx1", "core")),
    "fr_same_branch_inverted": lambda: crossing_case("fr_same_branch_inverted", ("SDFHx1", "core_inv"),
                                                     ("SDFHx1", "core")),
    "fr_across_plain": lambda: crossing_case("fr_across_plain", ("SDFLx1", "bus"), ("SDFHx1", "core")),
    "fr_across_inverted": lambda: crossing_case("fr_across_inverted", ("SDFHx1", "core_inv"),
                                                ("SDFHx1", "bus")),
    "one_group": lambda: crossing_case("one_group", ("SDFHx1", "core"), ("SDFHx2", "core")),
    "inverting_mux": case_inverting_mux,
    "gated": case_gated,
    "dont_touch_default": lambda: case_dont_touch(None),
    "dont_touch_exclude": lambda: case_dont_touch("exclude"),
    "dont_touch_chain": lambda: case_dont_touch("chain"),
    "line": case_line,
    "detour": case_detour,
    "ports": case_ports,
    "waveform": case_waveform,
    "scan_enable_buffered": case_scan_enable_buffered,
}


# bad inputs: each returns (view, expected) or raw text for the view file

def bad_no_scan_flops():
    builder = ViewBuilder("bad_no_scan_flops", chains=2)
    builder.setup_ports()
    core, _bus = clock_tree(builder)
    for k in range(4):
        builder.flop(f"u_rst_reg[{k}]", "DFFASRHQNx1", core, chained=False)
    builder.default_constraints()
    return builder.build(error="NDFT-101")


def bad_all_excluded():
    builder = ViewBuilder("bad_all_excluded", chains=2)
    builder.setup_ports()
    core, _bus = clock_tree(builder)
    populate(builder, [("dbg", "SDFHx1", core, 4, None)])
    builder.default_constraints(exclude=[{"instances": "dbg*", "reason": "debug"}])
    return builder.build(error="NDFT-101")


def bad_more_chains():
    builder = ViewBuilder("bad_more_chains", chains=16)
    builder.setup_ports()
    core, _bus = clock_tree(builder)
    populate(builder, [("core", "SDFHx1", core, 10, None)])
    builder.default_constraints()
    return builder.build(error="NDFT-102")


def bad_unknown_scan_cell():
    builder = ViewBuilder("bad_unknown_scan_cell", chains=2)
    builder.setup_ports()
    core, bus = clock_tree(builder)
    populate(builder, [("core", "SDFHx1", core, 6, None), ("bus_fall", "SDFLx1", bus, 3, None)])
    builder.default_constraints(set_scan_cell=[{"masters": "SDFH*", "scan_in": "SI",
                                                "scan_enable": "SE", "output": "QN"}])
    return builder.build(error="NDFT-103")


def bad_scan_cell_not_mux():
    builder = ViewBuilder("bad_scan_cell_not_mux", chains=2)
    builder.setup_ports()
    core, _bus = clock_tree(builder)
    populate(builder, [("core", "SDFHx1", core, 6, None)])
    builder.flop("plain_reg", "DFFHQNx1", core, chained=False)
    builder.default_constraints(set_scan_cell=[
        {"masters": "SDF*", "scan_in": "SI", "scan_enable": "SE", "output": "QN"},
        {"masters": "DFFHQN*", "scan_in": "SI", "scan_enable": "SE", "output": "QN"}])
    return builder.build(error="NDFT-103|NDFT-105")


def bad_lockup_missing_from_constraints():
    builder = crossing_case("bad_lockup_missing_from_constraints", ("SDFLx1", "bus"), ("SDFHx1", "core"))
    del builder.constraints["set_lockup_cells"]
    return builder.build(error="NDFT-104")


def bad_lockup_missing_from_library():
    builder = crossing_case("bad_lockup_missing_from_library", ("SDFLx1", "bus"), ("SDFHx1", "core"))
    builder.constraints["set_lockup_cells"] = {"low": "DLLx1_ASAP7_75t_Q", "high": "DHLx1_ASAP7_75t_Q"}
    return builder.build(error="NDFT-104")


def bad_chain_count_vs_ports():
    builder = ViewBuilder("bad_chain_count_vs_ports", chains=4)
    builder.setup_ports(count=3)
    core, _bus = clock_tree(builder)
    populate(builder, [("core", "SDFHx1", core, 12, None)])
    builder.default_constraints()
    return builder.build(error="NDFT-105")


def bad_scan_out_count():
    builder = ViewBuilder("bad_scan_out_count", chains=3)
    builder.setup_ports()
    builder.add_scan_out("scan_out[3]", builder.edge_position("right", 0.95), "buffer")
    core, _bus = clock_tree(builder)
    populate(builder, [("core", "SDFHx1", core, 12, None)])
    builder.default_constraints()
    return builder.build(error="NDFT-105")


def bad_no_chain_count():
    builder = ViewBuilder("bad_no_chain_count", chains=2)
    builder.setup_ports()
    core, _bus = clock_tree(builder)
    populate(builder, [("core", "SDFHx1", core, 6, None)])
    builder.default_constraints()
    del builder.constraints["set_chain_count"]
    return builder.build(error="NDFT-105")


def bad_no_arrival():
    builder = ViewBuilder("bad_no_arrival", chains=2)
    builder.setup_ports()
    core, _bus = clock_tree(builder)
    populate(builder, [("core", "SDFHx1", core, 6, None)])
    builder.records["core_reg[3]"]["arrival"] = None
    builder.default_constraints()
    return builder.build(error="NDFT-106")


def bad_missing_scan_enable_port():
    builder = ViewBuilder("bad_missing_scan_enable_port", chains=2)
    builder.setup_ports()
    core, _bus = clock_tree(builder)
    populate(builder, [("core", "SDFHx1", core, 6, None)])
    builder.default_constraints()
    builder.constraints["set_scan_ports"]["scan_enable"] = "scan_enable_missing"
    return builder.build(error="NDFT-107")


def bad_missing_test_clock():
    builder = ViewBuilder("bad_missing_test_clock", chains=2)
    builder.setup_ports()
    core, _bus = clock_tree(builder)
    populate(builder, [("core", "SDFHx1", core, 6, None)])
    builder.default_constraints(set_test_clock={"port": "tck_missing", "waveform": [2.5, 7.5]})
    return builder.build(error="NDFT-107")


def bad_scan_enable_not_driven():
    builder = ViewBuilder("bad_scan_enable_not_driven", chains=2)
    builder.setup_ports()
    core, _bus = clock_tree(builder)
    populate(builder, [("core", "SDFHx1", core, 6, None)])
    tied = builder.new_tie()
    builder.flop("core_reg[6]", "SDFHx1", core, scan_enable=tied)
    builder.default_constraints()
    return builder.build(error="NDFT-108")


def _small_good():
    builder = ViewBuilder("bad_view", chains=2)
    builder.setup_ports()
    core, _bus = clock_tree(builder)
    populate(builder, [("core", "SDFHx1", core, 6, None)])
    builder.default_constraints()
    return builder


def bad_view_not_json():
    view, expected = _small_good().build(error="NDFT-109")
    expected["case"] = "bad_view_not_json"
    return json.dumps(view)[:-200], expected


def bad_view_format():
    view, expected = _small_good().build(error="NDFT-109")
    view["format"] = "something-else"
    expected["case"] = "bad_view_format"
    return view, expected


def bad_view_version():
    view, expected = _small_good().build(error="NDFT-109")
    view["version"] = 99
    expected["case"] = "bad_view_version"
    return view, expected


def bad_view_missing_sequentials():
    view, expected = _small_good().build(error="NDFT-109", drop_keys=("sequentials",))
    expected["case"] = "bad_view_missing_sequentials"
    return view, expected


def bad_view_liberty_missing():
    view, expected = _small_good().build(error="NDFT-109")
    view["liberty"] = view["liberty"] + [str(NLDM / "asap7sc7p5t_NOSUCH_RVT_FF_nldm.lib")]
    expected["case"] = "bad_view_liberty_missing"
    return view, expected


def bad_view_bad_pins():
    view, expected = _small_good().build(error="NDFT-109")
    view["sequentials"][0]["pins"] = "CLK D SI SE QN"
    expected["case"] = "bad_view_bad_pins"
    return view, expected


BAD_CASES = {
    "no_scan_flops": bad_no_scan_flops,
    "all_excluded": bad_all_excluded,
    "more_chains_than_flops": bad_more_chains,
    "unknown_scan_cell": bad_unknown_scan_cell,
    "scan_cell_not_mux": bad_scan_cell_not_mux,
    "lockup_missing_from_constraints": bad_lockup_missing_from_constraints,
    "lockup_missing_from_library": bad_lockup_missing_from_library,
    "chain_count_vs_scan_in": bad_chain_count_vs_ports,
    "chain_count_vs_scan_out": bad_scan_out_count,
    "no_chain_count": bad_no_chain_count,
    "no_shift_arrival": bad_no_arrival,
    "missing_scan_enable_port": bad_missing_scan_enable_port,
    "missing_test_clock_port": bad_missing_test_clock,
    "scan_enable_not_driven": bad_scan_enable_not_driven,
    "view_not_json": bad_view_not_json,
    "view_wrong_format": bad_view_format,
    "view_wrong_version": bad_view_version,
    "view_missing_sequentials": bad_view_missing_sequentials,
    "view_liberty_missing": bad_view_liberty_missing,
    "view_bad_pins": bad_view_bad_pins,
}


def good_case(name):
    return GOOD_CASES[name]().build()


def bad_case(name):
    return BAD_CASES[name]()


def write_case(folder, view, expected):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    text = view if isinstance(view, str) else json.dumps(view, indent=1)
    (folder / "view.json").write_text(text)
    (folder / "expected.json").write_text(json.dumps(expected, indent=1))
    return folder / "view.json"


def main(argv):
    if len(argv) != 2:
        print("usage: scanview.py OUT_DIR", file=sys.stderr)
        return 2
    for name in GOOD_CASES:
        write_case(Path(argv[1]) / name, *good_case(name))
    for name in BAD_CASES:
        write_case(Path(argv[1]) / f"bad_{name}", *bad_case(name))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
