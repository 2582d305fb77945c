import functools
import os
import re
import sys

from ndft import NdftError
from ndft.liberty import Library
from ndft.netlist import Netlist
from ndft.scandef_reader import ScanDef
from ndft.stil_reader import Stil, StilError

# every command of the constraints, with the options it takes; the trace reads only a few of them
_COMMANDS = {
    "set_chain_count": ([], 1),
    "set_shift_period": ([], 1),
    "set_scan_ports": (["-scan_in", "-scan_out", "-scan_enable"], 0),
    "set_test_clock": (["-port", "-waveform"], 0),
    "set_test_mode": (["-port", "-value"], 0),
    "set_test_setup": ([], 1),
    "set_clock_gate_test_pin": ([], 1),
    "set_scan_cell": (["-masters", "-scan_in", "-scan_enable", "-output"], 0),
    "set_lockup_cells": (["-low", "-high"], 0),
    "set_buffer_cell": ([], 1),
    "exclude": (["-instances", "-reason"], 0),
    "set_synchronizer": (["-instances"], 0),
    "set_dont_touch_policy": ([], 1),
    "set_hold_cells": ([], 1),
    "set_hold_margin": ([], 1),
}
_REPEATABLE = {"set_scan_cell", "exclude", "set_synchronizer"}


class ConstraintsError(NdftError):
    def __init__(self, message, code=109):
        super().__init__(code, message)


@functools.lru_cache(maxsize=None)
def _glob(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))


def glob_match(pattern, name):
    return _glob(pattern).fullmatch(name) is not None


def tcl_list(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            start = position + 1
            while position < len(text):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth:
                raise ConstraintsError(f"unbalanced braces in the list '{text}'")
            words.append(text[start:position])
            position += 1
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            words.append(text[start:position])
    return words


class _TclReader:

    def __init__(self, text, source):
        self.text = text.replace("\\\r\n", " ")
        self.text = re.sub(r"\\\n\s*", " ", self.text)
        self.source = source
        self.position = 0
        self.line = 1
        self.variables = {}

    def error(self, message):
        return ConstraintsError(f"{self.source}:{self.line}: {message}")

    def commands(self):
        text = self.text
        while True:
            while self.position < len(text) and text[self.position] in " \t\r\n;":
                if text[self.position] == "\n":
                    self.line += 1
                self.position += 1
            if self.position >= len(text):
                return
            if text[self.position] == "#":
                while self.position < len(text) and text[self.position] != "\n":
                    self.position += 1
                continue
            line = self.line
            words = []
            while self.position < len(text) and text[self.position] not in "\n;":
                if text[self.position] in " \t\r":
                    self.position += 1
                    continue
                words.append(self.word())
            if words[0] == "set":
                if len(words) != 3:
                    raise self.error("set takes a name and a value here")
                self.variables[words[1]] = words[2]
                continue
            yield line, words

    def word(self):
        text = self.text
        if text[self.position] == "{":
            depth = 0
            start = self.position + 1
            while self.position < len(text):
                char = text[self.position]
                if char == "\\":
                    self.position += 2
                    continue
                if char == "\n":
                    self.line += 1
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                    if depth == 0:
                        word = text[start:self.position]
                        self.position += 1
                        self.check_end()
                        return word
                self.position += 1
            raise self.error("unbalanced '{'")
        if text[self.position] == '"':
            self.position += 1
            word = self.substitute('"')
            if self.position >= len(text):
                raise self.error("unbalanced '\"'")
            self.position += 1
            self.check_end()
            return word
        return self.substitute(None)

    def check_end(self):
        if self.position < len(self.text) and self.text[self.position] not in " \t\r\n;":
            raise self.error("extra characters after a closing brace or quote")

    def substitute(self, closing):
        text = self.text
        parts = []
        while self.position < len(text):
            char = text[self.position]
            if closing is None and char in " \t\r\n;":
                break
            if char == closing:
                break
            if char == "\n":
                self.line += 1
            if char == "[":
                raise self.error("command substitution is not supported in constraints")
            if char == "\\":
                escaped = text[self.position + 1:self.position + 2]
                parts.append({"n": "\n", "t": "\t"}.get(escaped, escaped))
                self.position += 2
                continue
            if char == "$":
                match = re.compile(r"\$(?:\{([^}]*)\}|((?:::)?[A-Za-z0-9_]+(?:::[A-Za-z0-9_]+)*))").match(
                    text, self.position)
                if not match:
                    parts.append(char)
                    self.position += 1
                    continue
                name = (match.group(1) or match.group(2)).lstrip(":")
                if name not in self.variables:
                    raise self.error(f"variable ${name} is not set")
                parts.append(self.variables[name])
                self.position = match.end()
                continue
            parts.append(char)
            self.position += 1
        return "".join(parts)


class Constraints:
    def __init__(self):
        self.source = None
        self.commands = {}
        self.chain_count = None
        self.shift_period = None
        self.scan_in = None
        self.scan_out = None
        self.scan_enable = None
        self.test_clock = None
        self.clock_waveform = (2.5, 7.5)
        self.test_mode = None
        self.test_setup = []
        self.clock_gate_test_pin = None
        self.scan_cells = []
        self.lockup_low = None
        self.lockup_high = None

    @classmethod
    def read(cls, path):
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise ConstraintsError(f"cannot read constraints {path}: {error.strerror}")
        return cls.parse(text, path)

    @classmethod
    def parse(cls, text, source="<constraints>"):
        constraints = cls()
        constraints.source = source
        reader = _TclReader(text, source)
        for line, words in reader.commands():
            name = words[0]
            if name.startswith("::"):
                name = name[2:]
            if not name.startswith("ndft::"):
                raise ConstraintsError(f"{source}:{line}: unsupported command '{words[0]}' in constraints")
            name = name[len("ndft::"):]
            if name not in _COMMANDS:
                raise ConstraintsError(f"{source}:{line}: unknown command ndft::{name}")
            options = constraints.options(name, words[1:], f"{source}:{line}")
            if name in _REPEATABLE:
                constraints.commands.setdefault(name, []).append(options)
            else:
                if name in constraints.commands and constraints.commands[name] != options:
                    raise ConstraintsError(f"{source}:{line}: ndft::{name} is given twice with different values",
                                           code=105)
                constraints.commands[name] = options
        constraints.interpret()
        return constraints

    def options(self, name, words, where):
        allowed, positional = _COMMANDS[name]
        options = {}
        rest = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in allowed:
                if position + 1 >= len(words):
                    raise ConstraintsError(f"{where}: ndft::{name} {word} needs a value")
                options[word] = words[position + 1]
                position += 2
            elif word.startswith("-") and not re.fullmatch(r"-[0-9.]+", word):
                raise ConstraintsError(f"{where}: ndft::{name} has no option {word}")
            else:
                rest.append(word)
                position += 1
        if len(rest) != positional:
            raise ConstraintsError(f"{where}: ndft::{name} takes {positional} plain argument(s), given {len(rest)}")
        if rest:
            options[""] = rest[0]
        return options

    def interpret(self):
        commands = self.commands
        where = self.source

        def number(value, kind, command):
            try:
                return kind(value)
            except ValueError:
                raise ConstraintsError(f"{where}: ndft::{command} needs a number, given '{value}'")

        def required(command, option):
            options = commands.get(command)
            if options is None:
                raise ConstraintsError(f"{where}: ndft::{command} is missing", code=105)
            if option not in options:
                raise ConstraintsError(f"{where}: ndft::{command} needs {option}", code=105)
            return options[option]

        self.chain_count = number(required("set_chain_count", ""), int, "set_chain_count")
        if "set_shift_period" in commands:
            self.shift_period = number(commands["set_shift_period"][""], float, "set_shift_period")
        self.scan_in = tcl_list(required("set_scan_ports", "-scan_in"))
        self.scan_out = tcl_list(required("set_scan_ports", "-scan_out"))
        self.scan_enable = required("set_scan_ports", "-scan_enable")
        self.test_clock = required("set_test_clock", "-port")
        if "-waveform" in commands["set_test_clock"]:
            edges = tcl_list(commands["set_test_clock"]["-waveform"])
            if len(edges) != 2:
                raise ConstraintsError(f"{where}: the test clock waveform needs a rise and a fall time")
            self.clock_waveform = tuple(number(edge, float, "set_test_clock") for edge in edges)
        self.test_mode = (required("set_test_mode", "-port"), self.bit(required("set_test_mode", "-value")))
        if "set_test_setup" in commands:
            pairs = tcl_list(commands["set_test_setup"][""])
            if len(pairs) % 2:
                raise ConstraintsError(f"{where}: ndft::set_test_setup needs port and value pairs")
            self.test_setup = [(pairs[index], self.bit(pairs[index + 1])) for index in range(0, len(pairs), 2)]
        if "set_clock_gate_test_pin" in commands:
            self.clock_gate_test_pin = commands["set_clock_gate_test_pin"][""]
        for options in commands.get("set_scan_cell", []):
            for option in ("-masters", "-scan_in", "-scan_enable", "-output"):
                if option not in options:
                    raise ConstraintsError(f"{where}: ndft::set_scan_cell needs {option}", code=105)
            self.scan_cells.append((tcl_list(options["-masters"]), options["-scan_in"], options["-scan_enable"],
                                    options["-output"]))
        if "set_lockup_cells" in commands:
            self.lockup_low = commands["set_lockup_cells"].get("-low")
            self.lockup_high = commands["set_lockup_cells"].get("-high")

    def bit(self, text):
        if text not in ("0", "1"):
            raise ConstraintsError(f"{self.source}: a test value must be 0 or 1, given '{text}'")
        return int(text)

    def shift_values(self):
        values = {self.test_mode[0]: self.test_mode[1]}
        for port, value in self.test_setup:
            values[port] = value
        values[self.scan_enable] = 1
        return values


def _natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Element:
    def __init__(self, instance, kind):
        self.instance = instance
        self.name = instance.name
        self.master = instance.master
        self.kind = kind
        self.input_pin = None
        self.output_pin = None
        self.clock_pin = None
        self.path_inversion = 0
        self.own_inversion = 0
        self.edge = None
        self.transparent_high = None
        self.clock = None

    @property
    def group(self):
        if self.clock is None or self.edge is None:
            return None
        return (self.clock.point, self.edge)


class ClockWalk:
    def __init__(self):
        self.path = []
        self.inverted = 0
        self.point = None
        self.problem = None


class TracedChain:
    def __init__(self, scan_in):
        self.scan_in = scan_in
        self.scan_out = None
        self.elements = []
        self.tail_inversion = 0
        self.complete = False

    @property
    def flops(self):
        return [element for element in self.elements if element.kind == "flop"]

    @property
    def latches(self):
        return [element for element in self.elements if element.kind == "latch"]

    def cell_inversions(self):
        inversions = []
        pending = 0
        for element in self.elements:
            pending ^= element.path_inversion ^ element.own_inversion
            if element.kind == "flop":
                inversions.append(pending)
                pending = 0
        return inversions

    def total_inversion(self):
        total = self.tail_inversion
        for element in self.elements:
            total ^= element.path_inversion ^ element.own_inversion
        return total

    def segments(self):
        segments = [(None, [])]
        for element in self.elements:
            if element.kind == "latch":
                segments.append((element, []))
            else:
                segments[-1][1].append(element)
        return segments


class _Design:
    def __init__(self, netlist, library, constraints):
        self.netlist = netlist
        self.library = library
        self.constraints = constraints
        self.case = {}
        self.values = {}
        self.problems = []
        self._driver = None
        self._loads = None
        self._scan_cell_cache = {}

    def cell(self, instance):
        return self.library.cells.get(instance.master)

    def index(self):
        netlist = self.netlist
        driver = [None] * len(netlist.net_names)
        loads = [[] for _ in netlist.net_names]
        several = {}
        for net, value in netlist.const_nets.items():
            driver[net] = ("const", value)
        for port in netlist.ports:
            if port.direction in ("input", "inout"):
                if driver[port.net] is not None and driver[port.net][0] != "port":
                    several.setdefault(port.net, [driver[port.net]]).append(("port", port.name))
                driver[port.net] = ("port", port.name)
            if port.direction in ("output", "inout"):
                loads[port.net].append(("port", port.name))
        for instance in netlist.instances.values():
            cell = self.cell(instance)
            if cell is None:
                continue
            for pin_name, net in instance.pins.items():
                pin = cell.pins.get(pin_name)
                if pin is None:
                    self.problems.append(f"instance {instance.name} connects pin {pin_name}, which "
                                         f"{instance.master} does not have")
                    continue
                if pin.direction in ("output", "inout"):
                    if driver[net] is not None:
                        several.setdefault(net, [driver[net]]).append(("pin", instance.name, pin_name))
                    driver[net] = ("pin", instance.name, pin_name)
                if pin.direction in ("input", "inout"):
                    loads[net].append(("pin", instance.name, pin_name))
        for net, drivers in several.items():
            names = ", ".join(d[1] if d[0] == "port" else f"{d[1]}/{d[2]}" if d[0] == "pin" else f"constant {d[1]}"
                              for d in drivers)
            self.problems.append(f"net {netlist.net_name(net)} has several drivers ({names})")
        self._driver = driver
        self._loads = loads

    def driver(self, net):
        return self._driver[net]

    def loads(self, net):
        return self._loads[net]

    def value(self, net):
        memo = self.values
        if net in memo:
            return memo[net]
        stack = [net]
        expanded = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self._driver[current]
            if source is None:
                memo[current] = "X"
            elif source[0] == "const":
                memo[current] = source[1]
            elif source[0] == "port":
                memo[current] = self.case.get(source[1], "X")
            else:
                instance = self.netlist.instances[source[1]]
                cell = self.cell(instance)
                expr = cell.output_expr(source[2]) if cell.kind == "comb" else None
                if expr is None:
                    memo[current] = "X"
                else:
                    inputs = [instance.pins.get(name) for name in expr.variables]
                    pending = [other for other in inputs if other is not None and other not in memo]
                    if pending and current not in expanded:
                        expanded.add(current)
                        stack.extend(pending)
                        continue
                    known = {}
                    for name, other in zip(expr.variables, inputs):
                        known[name] = memo.get(other, "X") if other is not None else "X"
                    memo[current] = expr.eval_x(known)
            stack.pop()
        return memo[net]

    def pin_value(self, instance, pin):
        net = instance.pins.get(pin)
        return "X" if net is None else self.value(net)

    def constants(self, instance, names, skip=None):
        constants = {}
        for name in names:
            if name == skip:
                continue
            value = self.pin_value(instance, name)
            if value in (0, 1):
                constants[name] = value
        return constants

    def scan_cell(self, master):
        if master in self._scan_cell_cache:
            return self._scan_cell_cache[master]
        found = None
        for patterns, scan_in, scan_enable, output in self.constraints.scan_cells:
            if any(glob_match(pattern, master) for pattern in patterns):
                found = (scan_in, scan_enable, output)
                break
        if found is None:
            cell = self.library.cells.get(master)
            test = cell.test_cell if cell is not None else None
            if test and test.get("scan_in") and test.get("scan_out"):
                found = (test["scan_in"], test.get("scan_enable") or test.get("scan_enable_inverted"),
                         test["scan_out"])
        self._scan_cell_cache[master] = found
        return found

    def through(self, instance, pin):
        cell = self.cell(instance)
        if cell is None or cell.kind != "comb":
            return None
        outputs = cell.outputs()
        if len(outputs) != 1:
            return None
        expr = cell.output_expr(outputs[0].name)
        if expr is None or pin not in expr.variables:
            return None
        constants = self.constants(instance, expr.variables, skip=pin)
        if expr.support(constants) != [pin]:
            return None
        sense = expr.unate(pin, constants)
        if sense not in ("positive", "negative"):
            return None
        return outputs[0].name, 1 if sense == "negative" else 0


class Tracer:
    def __init__(self, netlist, library, constraints):
        self.netlist = netlist
        self.library = library
        self.constraints = constraints
        self.design = _Design(netlist, library, constraints)
        self.mismatches = []
        self.notes = []
        self.chains = []
        self.clock_walks = {}
        self.scan_in_ports = []
        self.scan_out_ports = []

    def mismatch(self, message):
        self.mismatches.append(message)

    def ports_matching(self, patterns, direction, what):
        ports = []
        for pattern in patterns:
            matched = [port for port in self.netlist.ports
                       if glob_match(pattern, port.name) or glob_match(pattern, port.base)]
            if not matched:
                raise NdftError(107, f"{what} pattern '{pattern}' matches no port of {self.netlist.top}")
            for port in matched:
                if port.direction != direction:
                    raise NdftError(107, f"{what} port {port.name} is not an {direction} of {self.netlist.top}")
                if port not in ports:
                    ports.append(port)
        return sorted(ports, key=lambda port: (_natural_key(port.base), port.index if port.index is not None else -1))

    def setup(self):
        constraints = self.constraints
        netlist = self.netlist
        for name, what in ((constraints.test_clock, "test clock"), (constraints.scan_enable, "scan-enable port"),
                           (constraints.test_mode[0], "test-mode port")):
            if name not in netlist.port_by_name:
                raise NdftError(107, f"the {what} {name} is not a port of {netlist.top}")
        for name, _ in constraints.test_setup:
            if name not in netlist.port_by_name:
                raise NdftError(107, f"the test setup port {name} is not a port of {netlist.top}")
        self.scan_in_ports = self.ports_matching(constraints.scan_in, "input", "scan-in")
        self.scan_out_ports = self.ports_matching(constraints.scan_out, "output", "scan-out")
        count = constraints.chain_count
        if len(self.scan_in_ports) != count or len(self.scan_out_ports) != count:
            raise NdftError(105, f"the chain count is {count}, with {len(self.scan_in_ports)} scan-in and "
                                 f"{len(self.scan_out_ports)} scan-out ports")
        for master in (constraints.lockup_low, constraints.lockup_high):
            if master is not None and not self.library.has(master):
                self.notes.append(f"lockup master {master} is not in the Liberty files")

        self.design.case = constraints.shift_values()
        self.design.index()
        for problem in self.design.problems:
            self.mismatch(problem)
        missing = {}
        for instance in netlist.instances.values():
            if not self.library.has(instance.master):
                missing[instance.master] = missing.get(instance.master, 0) + 1
        if missing:
            listed = ", ".join(f"{master} ({count})" for master, count in sorted(missing.items()))
            self.notes.append(f"masters not in the Liberty files, whose pins are not followed: {listed}")

    # chain walk

    def forward(self, net, probe=False):
        # A latch is a chain element only where its output reaches a further scan input, so that a
        # functional latch on a flop output is not taken for a lockup latch. A probe stops at the first find.
        design = self.design
        found = []
        seen = {net}
        queue = [(net, 0)]
        scan_outs = {port.name for port in self.scan_out_ports}
        while queue:
            current, parity = queue.pop()
            for load in design.loads(current):
                if load[0] == "port":
                    if load[1] in scan_outs:
                        found.append(("port", load[1], None, parity))
                    continue
                instance = self.netlist.instances[load[1]]
                pin = load[2]
                cell = design.cell(instance)
                if cell is None:
                    continue
                if cell.kind == "ff":
                    scan = design.scan_cell(instance.master)
                    if scan is not None and pin == scan[0]:
                        found.append(("flop", instance, pin, parity))
                elif cell.kind == "latch":
                    data = cell.expr(cell.latch.data_in).variables if cell.latch.data_in else ()
                    if pin in data and (probe or self.latch_feeds_chain(instance)):
                        found.append(("latch", instance, pin, parity))
                else:
                    passed = design.through(instance, pin)
                    if passed is not None:
                        output, inversion = passed
                        out_net = instance.pins.get(output)
                        if out_net is not None and out_net not in seen:
                            seen.add(out_net)
                            queue.append((out_net, parity ^ inversion))
                if probe and found:
                    return found
        return found

    def latch_output(self, instance):
        cell = self.design.cell(instance)
        outputs = [pin.name for pin in cell.outputs() if instance.pins.get(pin.name) is not None]
        return outputs[0] if len(outputs) == 1 else None

    def latch_feeds_chain(self, instance):
        output = self.latch_output(instance)
        return output is not None and bool(self.forward(instance.pins[output], probe=True))

    def trace_chains(self):
        for port in self.scan_in_ports:
            self.chains.append(self.trace_chain(port))
        reached = {}
        for chain in self.chains:
            if chain.scan_out:
                reached.setdefault(chain.scan_out, []).append(chain.scan_in)
        for port in self.scan_out_ports:
            sources = reached.get(port.name, [])
            if not sources:
                self.mismatch(f"scan-out port {port.name} is reached by no chain")
            elif len(sources) > 1:
                self.mismatch(f"scan-out port {port.name} is reached from {', '.join(sources)}")

    def trace_chain(self, port):
        chain = TracedChain(port.name)
        net = port.net
        where = f"scan-in port {port.name}"
        visited = set()
        while True:
            found = self.forward(net)
            if not found:
                self.mismatch(f"chain from {port.name} is broken after {where}: net "
                              f"{self.netlist.net_name(net)} reaches no scan input, lockup latch or scan-out port")
                return chain
            if len(found) > 1:
                names = ", ".join(item[1] if item[0] == "port" else f"{item[1].name}/{item[2]}" for item in found)
                self.mismatch(f"chain from {port.name} forks after {where}: net {self.netlist.net_name(net)} "
                              f"reaches {names}")
                return chain
            kind, target, pin, parity = found[0]
            if kind == "port":
                chain.scan_out = target
                chain.tail_inversion = parity
                chain.complete = True
                return chain
            if target.name in visited:
                self.mismatch(f"chain from {port.name} loops back to {target.name}")
                return chain
            visited.add(target.name)
            element = self.element(target, kind, pin)
            element.path_inversion = parity
            chain.elements.append(element)
            if element.output_pin is None or target.pins.get(element.output_pin) is None:
                self.mismatch(f"chain from {port.name} is broken at {target.name}: its output pin "
                              f"{element.output_pin} is not connected")
                return chain
            net = target.pins[element.output_pin]
            where = target.name

    def element(self, instance, kind, pin):
        design = self.design
        cell = design.cell(instance)
        element = Element(instance, kind)
        element.input_pin = pin
        if kind == "flop":
            scan_in, scan_enable, output = design.scan_cell(instance.master)
            element.output_pin = output
            storage = cell.ff
            next_state = cell.expr(storage.next_state)
            constants = design.constants(instance, next_state.variables, skip=scan_in)
            support = next_state.support(constants)
            if support != [scan_in]:
                value = design.pin_value(instance, scan_enable) if scan_enable else "X"
                self.mismatch(f"{instance.name} is not in shift mode: its next state depends on "
                              f"{', '.join(support) or 'no pin'} with {scan_enable} at {value}")
            else:
                element.own_inversion = 1 if next_state.unate(scan_in, constants) == "negative" else 0
            clock_expr = cell.expr(storage.clocked_on)
        else:
            storage = cell.latch
            element.output_pin = self.latch_output(instance)
            data = cell.expr(storage.data_in)
            constants = design.constants(instance, data.variables, skip=pin)
            sense = data.unate(pin, constants)
            if sense not in ("positive", "negative"):
                self.mismatch(f"latch {instance.name} does not pass {pin} to its state")
            element.own_inversion = 1 if sense == "negative" else 0
            clock_expr = cell.expr(storage.enable)

        if element.output_pin is not None:
            inversion = self.output_inversion(cell, storage, element.output_pin)
            if inversion is None:
                self.mismatch(f"{instance.name}/{element.output_pin} does not present the stored bit")
            else:
                element.own_inversion ^= inversion

        clock_pins = clock_expr.variables
        if len(clock_pins) != 1:
            self.mismatch(f"{instance.name} has a clock function '{clock_expr.text}' on several pins")
            return element
        element.clock_pin = clock_pins[0]
        rising = clock_expr.unate(element.clock_pin) == "positive"
        walk = self.clock_walk(instance, element.clock_pin)
        element.clock = walk
        if walk.problem:
            self.mismatch(f"{instance.name} is not clocked by the test clock in shift mode: {walk.problem}")
            return element
        if kind == "flop":
            element.edge = "R" if rising != bool(walk.inverted) else "F"
        else:
            element.transparent_high = rising != bool(walk.inverted)
            element.edge = "H" if element.transparent_high else "L"
        return element

    def output_inversion(self, cell, storage, pin):
        expr = cell.output_expr(pin)
        if expr is None:
            return None
        results = []
        for state in (0, 1):
            values = {storage.state: state}
            if storage.state_inverted:
                values[storage.state_inverted] = 1 - state
            results.append(expr.eval_x(values))
        if results == [0, 1]:
            return 0
        if results == [1, 0]:
            return 1
        return None

    def clock_walk(self, instance, pin):
        key = (instance.name, pin)
        if key in self.clock_walks:
            return self.clock_walks[key]
        walk = ClockWalk()
        design = self.design
        net = instance.pins.get(pin)
        visited = set()
        while True:
            if net is None:
                walk.problem = f"{instance.name}/{pin} is not connected"
                break
            if net in visited:
                walk.problem = f"the clock path loops at net {self.netlist.net_name(net)}"
                break
            visited.add(net)
            source = design.driver(net)
            if source is None:
                walk.problem = f"net {self.netlist.net_name(net)} has no driver"
                break
            if source[0] == "const":
                walk.problem = f"the clock is tied to {source[1]}"
                break
            if source[0] == "port":
                if source[1] != self.constraints.test_clock:
                    walk.problem = f"the clock comes from port {source[1]}"
                break
            driver = self.netlist.instances[source[1]]
            cell = design.cell(driver)
            if cell is None:
                walk.problem = f"the clock is driven by {driver.name}, whose master {driver.master} is not in Liberty"
                break
            if cell.kind == "clock_gate":
                gate = cell.clock_gate
                test_pin = gate.get("test") or self.constraints.clock_gate_test_pin
                enables = [name for name in (gate.get("enable"), test_pin) if name]
                values = [design.pin_value(driver, name) for name in enables]
                if 1 not in values:
                    states = ", ".join(f"{name} at {value}" for name, value in zip(enables, values))
                    walk.problem = f"clock gate {driver.name} is not held open ({states})"
                    break
                walk.path.append((driver.name, gate["clock"], source[2], "gate", 0))
                net = driver.pins.get(gate["clock"])
                continue
            if cell.kind != "comb":
                walk.problem = f"the clock is driven by {driver.name} ({driver.master}), a {cell.kind} cell"
                break
            expr = cell.output_expr(source[2])
            constants = design.constants(driver, expr.variables)
            support = expr.support(constants)
            if len(support) != 1:
                live = ", ".join(support) or "none"
                walk.problem = f"{driver.name} ({driver.master}) passes no single input under the case values " \
                               f"(live inputs: {live})"
                break
            through = support[0]
            sense = expr.unate(through, constants)
            if sense not in ("positive", "negative"):
                walk.problem = f"{driver.name} ({driver.master}) is not unate in {through}"
                break
            inverting = 1 if sense == "negative" else 0
            walk.inverted ^= inverting
            kind = "select" if len(cell.inputs()) > 1 else "buffer"
            walk.path.append((driver.name, through, source[2], kind, inverting))
            net = driver.pins.get(through)
        if walk.problem is None:
            # the group is the test clock multiplexer nearest the port, or the port itself
            walk.point = self.constraints.test_clock
            for name, _, _, kind, _ in reversed(walk.path):
                if kind == "select":
                    walk.point = name
                    break
        self.clock_walks[key] = walk
        return walk

    # crossings

    def group_label(self, group):
        point, edge = group
        clock = self.constraints.test_clock
        base = clock if point == clock else f"{clock}_{point}"
        return f"{base}_{edge}"

    def check_crossings(self):
        self.crossings = []
        for chain in self.chains:
            elements = chain.elements
            if elements and elements[0].kind == "latch":
                self.mismatch(f"chain from {chain.scan_in} starts with latch {elements[0].name}, not at a crossing")
            if elements and elements[-1].kind == "latch" and chain.complete:
                self.mismatch(f"chain from {chain.scan_in} ends with latch {elements[-1].name}, not at a crossing")
            flops = [index for index, element in enumerate(elements) if element.kind == "flop"]
            for first, second in zip(flops, flops[1:]):
                self.check_hop(chain, elements[first], elements[second], elements[first + 1:second])

    def check_hop(self, chain, launch, capture, latches):
        if launch.group is None or capture.group is None:
            return
        hop = f"{launch.name} ({self.group_label(launch.group)}) to {capture.name} ({self.group_label(capture.group)})"
        if launch.group == capture.group:
            for latch in latches:
                self.mismatch(f"chain from {chain.scan_in}: latch {latch.name} sits between {hop}, "
                              f"which share a clock group")
            return
        if launch.edge == "R" and capture.edge == "F":
            self.mismatch(f"chain from {chain.scan_in}: rising-to-falling hop from {hop}")
            return
        if not latches:
            self.mismatch(f"chain from {chain.scan_in}: no lockup latch at the crossing from {hop}")
            return
        if len(latches) > 1:
            names = ", ".join(latch.name for latch in latches)
            self.mismatch(f"chain from {chain.scan_in}: {len(latches)} latches ({names}) at the crossing from {hop}")
            return
        latch = latches[0]
        need_high = launch.edge == "F" and capture.edge == "F"
        self.crossings.append((chain, launch, latch, capture, need_high))
        if latch.clock is None or latch.clock.problem:
            return
        if latch.transparent_high != need_high:
            polarity = "an inverted" if latch.clock.inverted else "a non-inverted"
            wanted = "high" if need_high else "low"
            pin_level = wanted if not latch.clock.inverted else {"high": "low", "low": "high"}[wanted]
            self.mismatch(f"chain from {chain.scan_in}: latch {latch.name} ({latch.master}) at the crossing from "
                          f"{hop} is transparent while the test clock is {'high' if latch.transparent_high else 'low'};"
                          f" it must be transparent while the test clock is {wanted}, which on {polarity} clock net "
                          f"takes a latch transparent while its clock pin is {pin_level}")
        if latch.clock.point != launch.clock.point:
            self.mismatch(f"chain from {chain.scan_in}: latch {latch.name} is clocked from the branch of "
                          f"{latch.clock.point}, not from the branch of its launch element {launch.name} "
                          f"({launch.clock.point})")

    # STIL

    def compare_stil(self, stil):
        constraints = self.constraints
        by_scan_in = {}
        for chain in stil.chains:
            by_scan_in.setdefault(chain.scan_in, []).append(chain)
        if len(stil.chains) != constraints.chain_count:
            self.mismatch(f"STIL: {len(stil.chains)} scan chains, the constraints declare {constraints.chain_count}")

        order = {port.name: index for index, port in enumerate(self.scan_in_ports)}
        for traced in self.chains:
            found = by_scan_in.pop(traced.scan_in, [])
            if not found:
                self.mismatch(f"STIL: no scan chain has ScanIn {traced.scan_in}")
                continue
            if len(found) > 1:
                self.mismatch(f"STIL: {len(found)} scan chains have ScanIn {traced.scan_in}")
            chain = found[0]
            label = f"STIL chain {chain.name}"
            expected_name = f"chain{order[traced.scan_in]}"
            if chain.name != expected_name:
                self.mismatch(f"{label}: starts at {traced.scan_in}, so it should be named {expected_name}")
            if traced.complete and chain.scan_out != traced.scan_out:
                self.mismatch(f"{label}: ScanOut {chain.scan_out}, the netlist ends the chain at {traced.scan_out}")
            if chain.length is None:
                self.mismatch(f"{label}: no ScanLength")
            elif chain.length != len(chain.cells):
                self.mismatch(f"{label}: ScanLength {chain.length} with {len(chain.cells)} ScanCells")
            if not traced.complete:
                continue
            flops = traced.flops
            if chain.length is not None and chain.length != len(flops):
                self.mismatch(f"{label}: ScanLength {chain.length}, the netlist chain has {len(flops)} flops")
            names = chain.cell_names
            traced_names = [flop.name for flop in flops]
            if names != traced_names:
                self.mismatch(f"{label}: ScanCells differ from the netlist order "
                              f"({self.first_difference(names, traced_names)})")
            else:
                inversions = traced.cell_inversions()
                for position, ((name, inverted), expected) in enumerate(zip(chain.cells, inversions)):
                    if int(inverted) != expected:
                        self.mismatch(f"{label}: cell {position} {name} is marked {'' if inverted else 'not '}"
                                      f"inverted, the netlist path {'inverts' if expected else 'does not invert'}")
            if chain.inversion is None:
                self.mismatch(f"{label}: no ScanInversion")
            elif chain.inversion != traced.total_inversion():
                self.mismatch(f"{label}: ScanInversion {chain.inversion}, the netlist path gives "
                              f"{traced.total_inversion()}")
            if not chain.master_clock or constraints.test_clock not in chain.master_clock:
                self.mismatch(f"{label}: ScanMasterClock {' '.join(chain.master_clock or []) or 'missing'}, "
                              f"the test clock is {constraints.test_clock}")
        for scan_in, chains in by_scan_in.items():
            for chain in chains:
                self.mismatch(f"STIL chain {chain.name}: ScanIn {scan_in} is not a traced scan-in port")

        self.compare_stil_signals(stil)
        self.compare_stil_procedures(stil)

    def first_difference(self, stil_names, traced_names):
        for position, (first, second) in enumerate(zip(stil_names, traced_names)):
            if first != second:
                return f"position {position}: STIL {first}, netlist {second}"
        if len(stil_names) > len(traced_names):
            return f"STIL lists {stil_names[len(traced_names)]} after the last netlist flop"
        return f"the netlist has {traced_names[len(stil_names)]} after the last STIL cell"

    def compare_stil_signals(self, stil):
        directions = {"input": "In", "output": "Out", "inout": "InOut"}
        for port in self.netlist.ports:
            signal = stil.signals.get(port.name)
            if signal is None:
                self.mismatch(f"STIL: port {port.name} is not a signal")
            elif signal.direction != directions[port.direction]:
                self.mismatch(f"STIL: signal {port.name} is {signal.direction}, the port is an {port.direction}")
        for name in stil.signals:
            if name not in self.netlist.port_by_name:
                self.mismatch(f"STIL: signal {name} is not a port of {self.netlist.top}")
        for port in self.scan_in_ports:
            signal = stil.signals.get(port.name)
            if signal is not None and not signal.scan_in:
                self.mismatch(f"STIL: signal {port.name} is not marked ScanIn")
        for port in self.scan_out_ports:
            signal = stil.signals.get(port.name)
            if signal is not None and not signal.scan_out:
                self.mismatch(f"STIL: signal {port.name} is not marked ScanOut")
        for group, ports in (("_si", self.scan_in_ports), ("_so", self.scan_out_ports)):
            members = stil.groups.get(group)
            if members is None:
                self.mismatch(f"STIL: no signal group {group}")
            elif sorted(members) != sorted(port.name for port in ports):
                self.mismatch(f"STIL: group {group} holds {' '.join(members)}")

    def compare_stil_procedures(self, stil):
        constraints = self.constraints
        clock = constraints.test_clock
        expected = dict(constraints.shift_values())
        load_unload = stil.procedures.get("load_unload")
        if load_unload is None:
            self.mismatch("STIL: no load_unload procedure")
        else:
            self.compare_values("load_unload", load_unload.values, expected)
            if load_unload.shift is None:
                self.mismatch("STIL: load_unload has no Shift block")
            else:
                for group in ("_si", "_so"):
                    members = stil.groups.get(group, [])
                    if not members or any(load_unload.shift.get(name) != "#" for name in members):
                        self.mismatch(f"STIL: the Shift block of load_unload does not shift {group} with '#'")
                self.compare_shift_clock(stil, load_unload)
        setup = stil.macros.get("test_setup")
        if setup is None:
            self.mismatch("STIL: no test_setup macro")
        else:
            expected = {constraints.test_mode[0]: constraints.test_mode[1], constraints.scan_enable: 0}
            for port, value in constraints.test_setup:
                expected[port] = value
            self.compare_values("test_setup", setup.values, expected)
            table = stil.tables.get(setup.table) if setup.table else None
            character = setup.values.get(clock)
            if table is None or character is None:
                self.mismatch(f"STIL: test_setup does not set the test clock {clock}")
            else:
                try:
                    events = table.events(clock, character)
                except StilError as error:
                    self.mismatch(f"STIL: {error.message}")
                else:
                    if any(event not in ("D", "0") for _, event in events):
                        self.mismatch(f"STIL: test_setup does not hold the test clock {clock} low")

    def compare_values(self, where, values, expected):
        for port, value in expected.items():
            given = values.get(port)
            if given != str(value):
                self.mismatch(f"STIL: {where} sets {port} to {given if given is not None else 'nothing'}, "
                              f"the constraints give {value}")

    def compare_shift_clock(self, stil, procedure):
        constraints = self.constraints
        clock = constraints.test_clock
        table = stil.tables.get(procedure.table) if procedure.table else None
        if table is None:
            self.mismatch(f"STIL: load_unload uses waveform table {procedure.table}, which is not defined")
            return
        if constraints.shift_period is not None and (table.period is None or
                                                     abs(table.period - constraints.shift_period) > 1e-6):
            self.mismatch(f"STIL: {table.name} has period {table.period} ns, the constraints give "
                          f"{constraints.shift_period} ns")
        character = procedure.shift.get(clock)
        if character is None:
            self.mismatch(f"STIL: the Shift block of load_unload does not pulse {clock}")
            return
        try:
            events = table.events(clock, character)
        except StilError as error:
            self.mismatch(f"STIL: {error.message}")
            return
        rises = [time for time, event in events if event in ("U", "1")]
        falls = [time for time, event in events if event in ("D", "0") and time > 0]
        rise, fall = constraints.clock_waveform
        if len(rises) != 1 or len(falls) != 1 or abs(rises[0] - rise) > 1e-6 or abs(falls[0] - fall) > 1e-6:
            shown = "; ".join(f"{time:g}ns {event}" for time, event in events)
            self.mismatch(f"STIL: the shift waveform of {clock} is '{shown}', the constraints give a rise at "
                          f"{rise:g} ns and a fall at {fall:g} ns")

    # SCANDEF

    def compare_scandef(self, scandef):
        by_index = {}
        for chain in scandef.chains:
            match = re.fullmatch(r"chain(\d+)_seg(\d+)", chain.name)
            if not match:
                self.mismatch(f"SCANDEF: chain {chain.name} is not named chain<c>_seg<s>")
                continue
            by_index.setdefault(int(match.group(1)), {})[int(match.group(2))] = chain

        order = {port.name: index for index, port in enumerate(self.scan_in_ports)}
        partitions = {}
        groups = {}
        for traced in self.chains:
            index = order[traced.scan_in]
            segments = by_index.pop(index, {})
            if not segments:
                self.mismatch(f"SCANDEF: no segments for chain{index} ({traced.scan_in})")
                continue
            if not traced.complete:
                continue
            traced_segments = traced.segments()
            numbers = sorted(segments)
            if numbers != list(range(len(traced_segments))):
                self.mismatch(f"SCANDEF: chain{index} has segments {', '.join(map(str, numbers))}, the netlist "
                              f"chain has {len(traced_segments)} (split at its lockup latches)")
            for number, (latch_before, flops) in enumerate(traced_segments):
                section = segments.get(number)
                if section is None:
                    continue
                latch_after = traced_segments[number + 1][0] if number + 1 < len(traced_segments) else None
                self.compare_segment(section, traced, latch_before, latch_after, flops)
                group_set = {flop.group for flop in flops if flop.group is not None}
                if section.partition is not None:
                    partitions.setdefault(section.partition, set()).update(group_set)
                    for group in group_set:
                        groups.setdefault(group, set()).add(section.partition)
            for number in numbers:
                if number >= len(traced_segments):
                    self.mismatch(f"SCANDEF: {segments[number].name} has no segment in the netlist chain")
        for index, segments in by_index.items():
            for section in segments.values():
                self.mismatch(f"SCANDEF: {section.name} belongs to no traced chain")

        for partition, group_set in sorted(partitions.items()):
            if len(group_set) > 1:
                labels = ", ".join(sorted(self.group_label(group) for group in group_set))
                self.mismatch(f"SCANDEF: partition {partition} spans the clock groups {labels}")
            for group in group_set:
                suffix = re.search(r"_([RF])$", partition)
                if suffix and suffix.group(1) != group[1]:
                    self.mismatch(f"SCANDEF: partition {partition} names edge {suffix.group(1)} for "
                                  f"{self.group_label(group)}")
        for group, names in sorted(groups.items()):
            if len(names) > 1:
                self.mismatch(f"SCANDEF: clock group {self.group_label(group)} has the partitions "
                              f"{', '.join(sorted(names))}")

    def compare_segment(self, section, traced, latch_before, latch_after, flops):
        label = f"SCANDEF {section.name}"
        if latch_before is None:
            start = ("PIN", traced.scan_in, None)
        else:
            start = ("INST", latch_before.name, latch_before.output_pin)
        if latch_after is None:
            stop = ("PIN", traced.scan_out, None)
        else:
            stop = ("INST", latch_after.name, latch_after.input_pin)
        for what, given, wanted in (("START", section.start, start), ("STOP", section.stop, stop)):
            if given is None:
                self.mismatch(f"{label}: no {what}")
            elif given != wanted:
                shown = " ".join(part for part in given if part and part != "INST")
                needed = " ".join(part for part in wanted if part and part != "INST")
                self.mismatch(f"{label}: {what} {shown}, the netlist gives {what} {needed}")

        elements = section.elements()
        names = [element.name for element in elements]
        traced_names = [flop.name for flop in flops]
        extra = [name for name in names if name not in traced_names]
        missing = [name for name in traced_names if name not in names]
        duplicates = sorted({name for name in names if names.count(name) > 1})
        if extra:
            self.mismatch(f"{label}: lists {', '.join(extra[:5])}{' ...' if len(extra) > 5 else ''}, which the "
                          f"netlist segment does not hold")
        if missing:
            self.mismatch(f"{label}: leaves out {', '.join(missing[:5])}{' ...' if len(missing) > 5 else ''}")
        if duplicates:
            self.mismatch(f"{label}: lists {', '.join(duplicates)} twice")
        by_name = {flop.name: flop for flop in flops}
        for element in elements:
            flop = by_name.get(element.name)
            if flop is None:
                continue
            pin_in = section.pin_in(element)
            pin_out = section.pin_out(element)
            if pin_in != flop.input_pin or pin_out != flop.output_pin:
                self.mismatch(f"{label}: {element.name} ( IN {pin_in} ) ( OUT {pin_out} ), the netlist chain uses "
                              f"( IN {flop.input_pin} ) ( OUT {flop.output_pin} )")
            if element.bits not in (None, 1):
                self.mismatch(f"{label}: {element.name} has BITS {element.bits}")
        positions = {name: index for index, name in enumerate(traced_names)}
        for run in section.ordered:
            run_names = [element.name for element in run]
            places = [positions.get(name) for name in run_names]
            if None in places:
                continue
            if places != list(range(places[0], places[0] + len(places))):
                self.mismatch(f"{label}: the ORDERED run {' '.join(run_names)} is not kept in the netlist order")
        if section.partition is None:
            self.mismatch(f"{label}: no PARTITION")
        if section.max_bits != len(flops):
            self.mismatch(f"{label}: MAXBITS {section.max_bits}, the segment holds {len(flops)} flops")

    # report

    def report(self, inputs):
        lines = ["ndft trace", ""]
        width = max(len(name) for name, _ in inputs)
        for name, value in inputs:
            lines.append(f"{name.ljust(width)}  {value}")
        lines.append("")

        lines.append("chains")
        rows = [("scan-in", "scan-out", "flops", "latches", "inversion", "segments")]
        for chain in self.chains:
            segments = []
            for latch, flops in chain.segments():
                if latch is not None:
                    segments.append(f"[{latch.name}]")
                groups = []
                for flop in flops:
                    label = self.group_label(flop.group) if flop.group else "?"
                    if groups and groups[-1][0] == label:
                        groups[-1][1] += 1
                    else:
                        groups.append([label, 1])
                segments.append(" ".join(f"{label}:{count}" for label, count in groups) or "empty")
            rows.append((chain.scan_in, chain.scan_out or "(broken)", str(len(chain.flops)), str(len(chain.latches)),
                         str(chain.total_inversion()) if chain.complete else "-", " ".join(segments)))
        lines.extend(_table(rows))
        lines.append("")

        lines.append("crossings")
        rows = [("launch", "latch", "master", "transparent", "capture")]
        for chain, launch, latch, capture, need_high in getattr(self, "crossings", []):
            rows.append((f"{launch.name} ({self.group_label(launch.group)})", latch.name, latch.master,
                         "high" if latch.transparent_high else "low",
                         f"{capture.name} ({self.group_label(capture.group)})"))
        lines.extend(_table(rows) if len(rows) > 1 else ["  none"])
        lines.append("")

        groups = {}
        for chain in self.chains:
            for flop in chain.flops:
                if flop.group is not None:
                    groups[flop.group] = groups.get(flop.group, 0) + 1
        lines.append("clock groups")
        rows = [("group", "point", "edge", "flops")]
        for group, count in sorted(groups.items(), key=lambda item: self.group_label(item[0])):
            rows.append((self.group_label(group), group[0], group[1], str(count)))
        lines.extend(_table(rows) if len(rows) > 1 else ["  none"])
        lines.append("")

        if self.notes:
            lines.append("notes")
            lines.extend(f"  {note}" for note in self.notes)
            lines.append("")

        lines.append("mismatches")
        lines.extend(f"  {message}" for message in self.mismatches)
        if not self.mismatches:
            lines.append("  none")
        lines.append("")
        flops = sum(len(chain.flops) for chain in self.chains)
        latches = sum(len(chain.latches) for chain in self.chains)
        verdict = "FAIL" if self.mismatches else "PASS"
        lines.append(f"trace {verdict}: {len(self.chains)} chains, {flops} flops, {latches} lockup latches, "
                     f"{len(self.mismatches)} mismatches")
        return "\n".join(lines) + "\n"


def _table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def run(netlist, libs, constraints, scandef, stil, top=None, report=None, stdout=None, stderr=None):
    """Traces the chains and compares them; returns the exit status (0 match, 1 mismatch, 2 error)."""
    stdout = stdout or sys.stdout
    stderr = stderr or sys.stderr
    if isinstance(libs, str):
        libs = libs.split()
    try:
        if not libs:
            raise NdftError(109, "no Liberty file given")
        constraints_data = Constraints.read(constraints)
        library = Library.read(list(libs))
        netlist_data = Netlist.read(netlist, top=top)
        scandef_data = ScanDef.read(scandef)
        stil_data = Stil.read(stil)

        tracer = Tracer(netlist_data, library, constraints_data)
        tracer.setup()
        tracer.trace_chains()
        tracer.check_crossings()
        tracer.compare_stil(stil_data)
        tracer.compare_scandef(scandef_data)
    except NdftError as error:
        print(error.line(), file=stderr)
        return 2

    text = tracer.report([("netlist", f"{netlist} ({netlist_data.top})"), ("constraints", constraints),
                          ("scandef", scandef), ("stil", stil), ("liberty", " ".join(libs))])
    if report:
        folder = os.path.dirname(os.path.abspath(report))
        os.makedirs(folder, exist_ok=True)
        with open(report, "w") as stream:
            stream.write(text)
    stdout.write(text)
    return 1 if tracer.mismatches else 0
