import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[1]
BUILD = REPO / "build" / "unit"
CASES = REPO / "tests" / "cases" / "tool"
sys.path.insert(0, str(CASES))

import scanview  # noqa: E402

PLAN_TIMEOUT = 600
OUTPUTS = ("edits.tcl", "scan.def", "scan.stil", "report.json", "report.txt", "plan.json")
PRIMITIVES = {"add_net": 1, "remove_net": 1, "add_inst": 5, "remove_inst": 1, "connect": 3,
              "disconnect": 2, "swap_master": 2, "place": 5, "set_status": 2}
ORIENTATIONS = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}
STATUSES = {"PLACED", "FIRM", "LOCKED", "FIXED", "COVER", "UNPLACED", "SUGGESTED", "NONE"}


RUNS = BUILD / f"runs-{os.getpid()}"


def pytest_configure(config):
    BUILD.mkdir(parents=True, exist_ok=True)
    os.environ.setdefault("NDFT_CACHE", str(BUILD / "cache"))

    # each session runs in its own folder, so that two sessions never share outputs
    for folder in BUILD.glob("runs-*"):
        pid = folder.name.removeprefix("runs-")
        if pid.isdigit() and int(pid) != os.getpid() and not Path(f"/proc/{pid}").exists():
            shutil.rmtree(folder, ignore_errors=True)


# running the engine

class PlanRun:
    def __init__(self, name, view, expected, view_path, out_dir, process):
        self.name = name
        self.view = view
        self.expected = expected
        self.view_path = view_path
        self.out_dir = out_dir
        self.returncode = process.returncode
        self.stdout = process.stdout
        self.stderr = process.stderr

    def describe(self):
        return (f"ndft plan on {self.name} exited {self.returncode}\n"
                f"stderr:\n{self.stderr[-4000:]}")

    def path(self, name):
        return self.out_dir / name


def run_engine(view_path, out_dir):
    environment = dict(os.environ)
    environment["PYTHONPATH"] = str(REPO) + os.pathsep + environment.get("PYTHONPATH", "")
    # another build of the engine can be tested by naming its command here
    command = os.environ.get("NDFT_UNIT_ENGINE")
    command = command.split() if command else [sys.executable, "-m", "ndft"]
    return subprocess.run(command + ["plan", "--view", str(view_path), "--out-dir", str(out_dir)],
                          cwd=REPO, env=environment, capture_output=True, text=True, timeout=PLAN_TIMEOUT)


def run_plan(name, view, expected):
    folder = RUNS / name
    if folder.exists():
        shutil.rmtree(folder)
    view_path = scanview.write_case(folder, view, expected)
    out_dir = folder / "out"
    out_dir.mkdir(parents=True)
    return PlanRun(name, view, expected, view_path, out_dir, run_engine(view_path, out_dir))


# change list

_TCL_RECORDER = r"""
namespace eval ndft::cl {}
set ::calls {}
foreach {name count} {%PRIMITIVES%} {
    proc ndft::cl::$name args [string map [list @N@ $count @NAME@ $name] {
        if {[llength $args] != @N@} {
            error "ndft::cl::@NAME@ takes @N@ arguments, got [llength $args]: $args"
        }
        lappend ::calls [linsert $args 0 @NAME@]
    }]
}
rename unknown tcl_unknown
proc unknown {args} { error "not a change-list primitive: $args" }
if {[catch {source [lindex $argv 0]} message]} {
    puts stderr $message
    exit 1
}
foreach call $::calls {
    puts [join $call "\x1f"]
}
"""


class ChangeList:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.lines = self.text.splitlines()
        self.header = []
        for line in self.lines:
            if line.startswith("#"):
                self.header.append(line)
            elif line.strip():
                break
        self.command_lines = [line for line in self.lines if line.strip() and not line.lstrip().startswith("#")]
        self.calls = self._evaluate()

    def _evaluate(self):
        tclsh = shutil.which("tclsh")
        assert tclsh, "tclsh is needed to read the change list and is not on PATH"
        RUNS.mkdir(parents=True, exist_ok=True)
        script = RUNS / "record_change_list.tcl"
        primitives = " ".join(f"{name} {count}" for name, count in PRIMITIVES.items())
        script.write_text(_TCL_RECORDER.replace("%PRIMITIVES%", primitives))
        process = subprocess.run([tclsh, str(script), str(self.path)], capture_output=True, text=True,
                                 timeout=120)
        assert process.returncode == 0, f"{self.path} is not a list of primitives: {process.stderr.strip()}"
        calls = []
        for line in process.stdout.splitlines():
            words = line.split("\x1f")
            calls.append((words[0], words[1:]))
        return calls

    def of(self, primitive):
        return [args for name, args in self.calls if name == primitive]


# scandef

def _def_tokens(text):
    text = re.sub(r"#[^\n]*", " ", text)
    return re.findall(r'"[^"]*"|[();]|[^\s();]+', text)


def def_name(token):
    return token.replace("\\", "")


class ScanDef:
    def __init__(self, text):
        self.text = text
        self.header = {}
        self.chains = {}
        self.chain_order = []
        self.declared = None
        tokens = _def_tokens(text)
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN") and token not in self.header:
                end = tokens.index(";", position)
                self.header[token] = " ".join(tokens[position + 1:end])
                position = end + 1
            elif token == "SCANCHAINS":
                self.declared = int(tokens[position + 1])
                assert tokens[position + 2] == ";", "SCANCHAINS count is not followed by ;"
                position = self._chains(tokens, position + 3)
            else:
                position += 1
        assert self.declared is not None, "the SCANDEF has no SCANCHAINS section"

    def _chains(self, tokens, position):
        while tokens[position] != "END":
            assert tokens[position] == "-", f"expected '-' before a scan chain, found {tokens[position]!r}"
            name = tokens[position + 1]
            end = tokens.index(";", position)
            chain = {"name": name, "start": None, "stop": None, "floating": [], "ordered": [],
                     "partition": None, "maxbits": None}
            body = tokens[position + 2:end]
            options = []
            for token in body:
                if token == "+":
                    options.append([])
                else:
                    assert options, f"scan chain {name} has text before its first '+'"
                    options[-1].append(token)
            for option in options:
                keyword, words = option[0], option[1:]
                if keyword in ("START", "STOP"):
                    chain[keyword.lower()] = tuple(def_name(word) for word in words)
                elif keyword in ("FLOATING", "ORDERED"):
                    chain[keyword.lower()].extend(_scan_members(words, name))
                elif keyword == "PARTITION":
                    chain["partition"] = words[0]
                    if len(words) >= 3 and words[1] == "MAXBITS":
                        chain["maxbits"] = int(words[2])
                elif keyword == "COMMONSCANPINS":
                    chain["common"] = words
                else:
                    raise AssertionError(f"scan chain {name} has an unknown option {keyword}")
            assert name not in self.chains, f"scan chain {name} is written twice"
            self.chains[name] = chain
            self.chain_order.append(name)
            position = end + 1
        assert tokens[position + 1] == "SCANCHAINS", "the SCANCHAINS section does not end with END SCANCHAINS"
        return position + 2


def _scan_members(words, chain):
    members = []
    position = 0
    while position < len(words):
        member = {"name": def_name(words[position]), "pins": {}}
        position += 1
        while position < len(words) and words[position] == "(":
            close = words.index(")", position)
            kind, *rest = words[position + 1:close]
            member["pins"][kind] = " ".join(rest)
            position = close + 1
        members.append(member)
    return members


# stil

_STIL_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\'[^\']*\'|[{};=!]|[^\s{};=!"\']+')


class Token(str):
    quoted = False


def _stil_tokens(text):
    text = re.sub(r"\{\*.*?\*\}", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for raw in _STIL_TOKEN.findall(text):
        if raw.startswith('"'):
            token = Token(raw[1:-1])
            token.quoted = True
        else:
            token = Token(raw)
        tokens.append(token)
    return tokens


class Block:
    def __init__(self, header, children):
        self.header = header
        self.children = children

    @property
    def keyword(self):
        return self.header[0] if self.header else None

    def blocks(self, keyword):
        return [child for child in self.children if isinstance(child, Block) and child.keyword == keyword]

    def block(self, keyword, name=None):
        for child in self.blocks(keyword):
            if name is None or (len(child.header) > 1 and child.header[1] == name):
                return child
        raise AssertionError(f"STIL has no {keyword} {name or ''} block")

    def statements(self, keyword=None):
        return [child for child in self.children
                if not isinstance(child, Block) and (keyword is None or (child and child[0] == keyword))]

    def walk(self):
        yield self
        for child in self.children:
            if isinstance(child, Block):
                yield from child.walk()

    def assignments(self):
        values = {}
        for statement in self.statements():
            if len(statement) == 3 and statement[1] == "=":
                values[statement[0]] = statement[2]
        return values


def _stil_parse(tokens, position, depth):
    children = []
    current = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == ";" and not getattr(token, "quoted", False):
            children.append(current)
            current = []
        elif token == "{" and not getattr(token, "quoted", False):
            block, position = _stil_parse(tokens, position, depth + 1)
            children.append(Block(current, block))
            current = []
        elif token == "}" and not getattr(token, "quoted", False):
            assert depth > 0, "STIL has an unmatched }"
            assert not current, f"STIL statement {' '.join(current)} has no ;"
            return children, position
        else:
            current.append(token)
    assert depth == 0, "STIL ends inside a block"
    assert not current, f"STIL ends with an unfinished statement {' '.join(current)}"
    return children, position


class Stil:
    def __init__(self, text):
        self.text = text
        self.tokens = _stil_tokens(text)
        children, _ = _stil_parse(self.tokens, 0, 0)
        self.root = Block([], children)
        self.chains = {}
        structures = self.root.block("ScanStructures")
        for block in structures.blocks("ScanChain"):
            chain = {"name": block.header[1], "cells": [], "marks": []}
            for statement in block.statements():
                keyword = statement[0]
                if keyword == "ScanCells":
                    inverted = False
                    for token in statement[1:]:
                        if token == "!" and not token.quoted:
                            inverted = True
                        else:
                            chain["cells"].append(str(token))
                            chain["marks"].append(inverted)
                            inverted = False
                    assert not inverted, f"ScanCells of {chain['name']} ends with !"
                else:
                    chain[keyword] = [str(token) for token in statement[1:]]
            self.chains[chain["name"]] = chain

    def signals(self):
        signals = {}
        for block in self.root.blocks("Signals"):
            for child in block.children:
                header = child.header if isinstance(child, Block) else child
                attributes = []
                if isinstance(child, Block):
                    attributes = [statement[0] for statement in child.statements() if statement]
                signals[str(header[0])] = {"direction": str(header[1]), "attributes": attributes}
        return signals


# netlist model, change-list application and chain trace

def _liberty_pins(master):
    return scanview.liberty_cell(master).pins


class Netlist:
    def __init__(self, view):
        self.view = view
        self.instances = {}
        self.added = set()
        self.removed = set()
        for record in view["sequentials"]:
            self.instances[record["name"]] = {"master": record["master"], "pins": dict(record["pins"]),
                                              "location": record["location"]}
        for name, record in view["cells"].items():
            self.instances[name] = {"master": record["master"], "location": record.get("location"),
                                    "pins": {pin: item["net"] for pin, item in record["pins"].items()}}
        self.ports = {port["name"]: port for port in view["ports"]}
        self.nets = {}
        for net, record in view["drivers"].items():
            members = self.nets.setdefault(net, set())
            for terminal in [record["driver"]] + record["loads"]:
                if terminal is None:
                    continue
                if "port" in terminal:
                    members.add(("port", terminal["port"]))
                else:
                    members.add((terminal["inst"], terminal["pin"]))
                    instance = self.instances.setdefault(terminal["inst"], {"master": None, "pins": {},
                                                                            "location": None})
                    instance["pins"][terminal["pin"]] = net
        for name, instance in self.instances.items():
            for pin, net in instance["pins"].items():
                if net is not None:
                    self.nets.setdefault(net, set()).add((name, pin))
        for port in view["ports"]:
            if port.get("net"):
                self.nets.setdefault(port["net"], set()).add(("port", port["name"]))

    def master_pins(self, name):
        master = self.instances[name]["master"]
        if master is None:
            return set(self.instances[name]["pins"])
        return set(_liberty_pins(master))

    def apply(self, calls):
        for primitive, args in calls:
            getattr(self, "_" + primitive)(*args)

    def _add_net(self, net):
        assert net not in self.nets, f"add_net {net}: the net exists"
        self.nets[net] = set()

    def _remove_net(self, net):
        assert net in self.nets, f"remove_net {net}: no such net"
        assert not self.nets[net], f"remove_net {net}: pins still on it: {sorted(self.nets[net])}"
        del self.nets[net]

    def _add_inst(self, name, master, x, y, orientation):
        assert name not in self.instances, f"add_inst {name}: the instance exists"
        assert scanview.liberty_has(master), f"add_inst {name}: master {master} is in no Liberty file"
        assert re.fullmatch(r"-?\d+", x) and re.fullmatch(r"-?\d+", y), \
            f"add_inst {name}: location {x} {y} is not in database units"
        assert orientation in ORIENTATIONS, f"add_inst {name}: orientation {orientation}"
        self.instances[name] = {"master": master, "pins": {pin: None for pin in _liberty_pins(master)},
                                "location": [int(x), int(y)], "orientation": orientation}
        self.added.add(name)

    def _remove_inst(self, name):
        assert name in self.instances, f"remove_inst {name}: no such instance"
        connected = {pin: net for pin, net in self.instances[name]["pins"].items() if net is not None}
        assert not connected, f"remove_inst {name}: signal pins still connected: {connected}"
        del self.instances[name]
        self.removed.add(name)

    def _connect(self, name, pin, net):
        assert name in self.instances, f"connect {name} {pin} {net}: no such instance"
        assert pin in self.master_pins(name), f"connect {name} {pin}: no such pin"
        assert net in self.nets, f"connect {name} {pin} {net}: no such net"
        current = self.instances[name]["pins"].get(pin)
        assert current is None, f"connect {name} {pin} {net}: the pin is still on {current}"
        self.instances[name]["pins"][pin] = net
        self.nets[net].add((name, pin))

    def _disconnect(self, name, pin):
        assert name in self.instances, f"disconnect {name} {pin}: no such instance"
        net = self.instances[name]["pins"].get(pin)
        assert net is not None, f"disconnect {name} {pin}: the pin is not connected"
        self.instances[name]["pins"][pin] = None
        self.nets[net].discard((name, pin))

    def _swap_master(self, name, master):
        assert name in self.instances, f"swap_master {name}: no such instance"
        assert set(_liberty_pins(master)) == self.master_pins(name), \
            f"swap_master {name} {master}: the pins differ"
        self.instances[name]["master"] = master

    def _place(self, name, x, y, orientation, status):
        assert name in self.instances, f"place {name}: no such instance"
        assert orientation in ORIENTATIONS and status in STATUSES, f"place {name}: {orientation} {status}"
        self.instances[name]["location"] = [int(x), int(y)]

    def _set_status(self, name, status):
        assert name in self.instances, f"set_status {name}: no such instance"
        assert status in STATUSES, f"set_status {name} {status}"

    def check_drivers(self):
        for net, members in self.nets.items():
            drivers = [member for member in members
                       if (member[0] == "port" and self.ports[member[1]]["direction"] == "input")
                       or (member[0] != "port" and self.direction(*member) == "output")]
            assert len(drivers) <= 1, f"net {net} has drivers {sorted(drivers)} after the edits"

    def driver(self, net):
        for terminal in self.nets.get(net, ()):
            name, pin = terminal
            if name == "port":
                if self.ports[pin]["direction"] == "input":
                    return terminal
            elif self.direction(name, pin) == "output":
                return terminal
        return None

    def direction(self, name, pin):
        master = self.instances[name]["master"]
        if master is None:
            return "output" if pin == "Y" else "input"
        return scanview.pin_direction(master, pin)


def scan_cell_spec(view, master):
    for record in view["constraints"].get("set_scan_cell", []):
        if fnmatch.fnmatchcase(master, record["masters"]):
            return record
    return None


def trace_chains(view, netlist):
    """Follows every scan-in port through the edited netlist to its scan-out port."""
    scan_in = scanview_ports(view, "scan_in")
    scan_out = set(scanview_ports(view, "scan_out"))
    chains = []
    for port in scan_in:
        net = netlist.ports[port]["net"]
        elements = []
        parity = 0
        seen = set()
        end = None
        while end is None:
            assert net not in seen, f"the chain from {port} loops at net {net}"
            seen.add(net)
            steps = []
            for name, pin in sorted(netlist.nets.get(net, ())):
                if name == "port":
                    if pin in scan_out:
                        steps.append(("port", pin, None))
                    continue
                master = netlist.instances[name]["master"]
                if master is None:
                    continue
                cell = scanview.liberty_cell(master)
                spec = scan_cell_spec(view, master) if cell.ff else None
                if spec and pin == spec["scan_in"]:
                    steps.append(("flop", name, spec))
                elif cell.latch and pin == "D" and name in netlist.added:
                    steps.append(("latch", name, None))
                elif _is_path_cell(cell) and netlist.direction(name, pin) == "input":
                    steps.append(("cell", name, pin))
            assert len(steps) == 1, f"net {net} on the chain from {port} has {len(steps)} scan loads: {steps}"
            kind, name, extra = steps[0]
            if kind == "port":
                end = name
            elif kind == "flop":
                master = netlist.instances[name]["master"]
                mark = parity ^ scanview.scan_cell_inverts(master, extra["scan_in"], extra["scan_enable"],
                                                           extra["output"])
                elements.append({"kind": "flop", "name": name, "mark": bool(mark)})
                parity = 0
                net = netlist.instances[name]["pins"].get(extra["output"])
            elif kind == "latch":
                elements.append({"kind": "latch", "name": name})
                master = netlist.instances[name]["master"]
                parity ^= scanview.path_cell_inverts(master, "D", "Q")
                net = netlist.instances[name]["pins"].get("Q")
            else:
                master = netlist.instances[name]["master"]
                output = [pin for pin, item in _liberty_pins(master).items() if item["direction"] == "output"][0]
                parity ^= scanview.path_cell_inverts(master, extra, output)
                net = netlist.instances[name]["pins"].get(output)
            assert net is not None, f"the chain from {port} stops at an unconnected output of {name}"
        flops = [element for element in elements if element["kind"] == "flop"]
        marks = sum(element["mark"] for element in flops)
        chains.append({"scan_in": port, "scan_out": end, "elements": elements, "flops": [e["name"] for e in flops],
                       "inversion": (marks + parity) % 2})
    return chains


def _is_path_cell(cell):
    inputs = [pin for pin, item in cell.pins.items() if item["direction"] == "input"]
    outputs = [pin for pin, item in cell.pins.items() if item["direction"] == "output"]
    if cell.ff or cell.latch or cell.statetable or len(inputs) != 1 or len(outputs) != 1:
        return False
    function = (cell.pins[outputs[0]]["function"] or "").replace(" ", "")
    return function in (inputs[0], "!" + inputs[0], f"!({inputs[0]})", f"({inputs[0]})")


def scanview_ports(view, kind):
    """The scan ports of the view in port order, matched by the constraint pattern."""
    patterns = view["constraints"]["set_scan_ports"][kind]
    patterns = patterns.split() if isinstance(patterns, str) else patterns
    return [port["name"] for port in view["ports"]
            if any(fnmatch.fnmatchcase(port["name"], pattern.replace("[", "[[]")) for pattern in patterns)]


# outcome of one good case, parsed once

class Outcome:
    def __init__(self, run):
        self.run = run
        self.view = run.view
        self.expected = run.expected
        self._cache = {}

    def _once(self, key, build):
        if key not in self._cache:
            self._cache[key] = build()
        return self._cache[key]

    def succeeded(self):
        assert self.run.returncode == 0, self.run.describe()
        for name in OUTPUTS:
            assert self.run.path(name).is_file(), f"{name} was not written"

    @property
    def changes(self):
        self.succeeded()
        return self._once("changes", lambda: ChangeList(self.run.path("edits.tcl")))

    @property
    def netlist(self):
        def build():
            netlist = Netlist(self.view)
            netlist.apply(self.changes.calls)
            netlist.check_drivers()
            return netlist
        return self._once("netlist", build)

    @property
    def chains(self):
        return self._once("chains", lambda: trace_chains(self.view, self.netlist))

    @property
    def scandef(self):
        self.succeeded()
        return self._once("scandef", lambda: ScanDef(self.run.path("scan.def").read_text()))

    @property
    def stil(self):
        self.succeeded()
        return self._once("stil", lambda: Stil(self.run.path("scan.stil").read_text()))

    @property
    def report(self):
        self.succeeded()
        return self._once("report", lambda: json.loads(self.run.path("report.json").read_text()))

    @property
    def report_text(self):
        self.succeeded()
        return self.run.path("report.txt").read_text()

    def segments(self, chain):
        """The flop runs between latches of a traced chain."""
        segments = [[]]
        for element in chain["elements"]:
            if element["kind"] == "latch":
                segments.append([])
            else:
                segments[-1].append(element["name"])
        return segments

    def group(self, flop):
        return self.expected["flops"][flop]["group"]


_OUTCOMES = {}


@pytest.fixture(scope="session")
def outcome():
    def get(name):
        if name not in _OUTCOMES:
            view, expected = scanview.good_case(name)
            _OUTCOMES[name] = Outcome(run_plan(name, view, expected))
        return _OUTCOMES[name]
    return get


@pytest.fixture(scope="session")
def plan_runner():
    return run_plan


@pytest.fixture(scope="session")
def engine_runner():
    def run(name, view_path, out_dir):
        return PlanRun(name, None, None, view_path, out_dir, run_engine(view_path, out_dir))
    return run
