import re

from ndft import NdftError

_TOKEN = re.compile(
    r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<number>(?:\d[\d_]*)?\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|\d[\d_]*)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<other>.)
    """,
    re.S | re.X,
)

_SKIPPED = {"space", "line_comment", "block_comment", "attribute", "directive"}
_NET_KINDS = {"wire", "tri", "wand", "wor", "triand", "trior", "reg", "logic", "supply0", "supply1", "uwire"}
_DIRECTIONS = {"input", "output", "inout"}
_SKIPPED_STATEMENTS = {"parameter", "localparam", "defparam", "timeunit", "timeprecision", "specparam"}
_UNSUPPORTED = {"always", "always_ff", "always_comb", "always_latch", "initial", "function", "task", "generate",
                "specify", "primitive", "interface", "package", "class", "genvar", "for", "if", "case"}

CONST0 = ("1'b0", None)
CONST1 = ("1'b1", None)
FLOATING = ("1'bx", None)


class NetlistError(NdftError):
    def __init__(self, message):
        super().__init__(109, message)


def bit_name(key):
    name, index = key
    return name if index is None else f"{name}[{index}]"


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


class Port:
    __slots__ = ("name", "base", "index", "direction", "net")

    def __init__(self, name, base, index, direction, net):
        self.name = name
        self.base = base
        self.index = index
        self.direction = direction
        self.net = net

    def __repr__(self):
        return f"Port({self.name}, {self.direction})"


class Instance:
    __slots__ = ("name", "master", "pins", "path")

    def __init__(self, name, master, pins, path):
        self.name = name
        self.master = master
        self.pins = pins
        self.path = path

    def __repr__(self):
        return f"Instance({self.name}, {self.master})"


class _Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class _Parser:
    def __init__(self, text, source):
        self.source = source
        self.text = text
        self.tokens = []
        self.offsets = []
        tokens = self.tokens
        offsets = self.offsets
        for match in _TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in _SKIPPED:
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            elif kind == "number":
                value = re.sub(r"\s+", "", value)
            tokens.append((kind, value))
            offsets.append(match.start())
        self.position = 0

    def line(self, index):
        if not self.offsets:
            return 1
        return self.text.count("\n", 0, self.offsets[min(index, len(self.offsets) - 1)]) + 1

    def error(self, message):
        return NetlistError(f"{self.source}:{self.line(self.position)}: {message}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        if token[0] is None:
            raise self.error("unexpected end of file")
        self.position += 1
        return token

    def expect(self, value):
        kind, text = self.take()
        if text != value or kind in ("escaped", "string"):
            self.position -= 1
            raise self.error(f"expected '{value}', found '{text}'")

    def accept(self, value):
        kind, text = self.peek()
        if text == value and kind not in ("escaped", "string"):
            self.position += 1
            return True
        return False

    def identifier(self):
        kind, text = self.take()
        if kind not in ("name", "escaped"):
            self.position -= 1
            raise self.error(f"expected a name, found '{text}'")
        return text

    def integer(self):
        kind, text = self.take()
        if kind != "number" or "'" in text:
            self.position -= 1
            raise self.error(f"expected a number, found '{text}'")
        return int(text.replace("_", ""))

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            kind, text = self.take()
            if kind in ("escaped", "string"):
                continue
            if text == opening:
                depth += 1
            elif text == closing:
                depth -= 1
                if depth == 0:
                    return

    def skip_statement(self):
        while True:
            kind, text = self.take()
            if text == ";" and kind == "symbol":
                return

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            kind, text = self.peek()
            if text in ("module", "macromodule") and kind == "name":
                module = self.module()
                modules[module.name] = module
            else:
                raise self.error(f"expected 'module', found '{text}'")
        return modules

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        msb = self.integer()
        self.expect(":")
        lsb = self.integer()
        self.expect("]")
        return (msb, lsb)

    def declaration(self, module, direction, ansi=False):
        kind = None
        if self.peek()[1] in _NET_KINDS and self.peek()[0] == "name":
            kind = self.take()[1]
        if self.peek()[1] in ("signed", "unsigned") and self.peek()[0] == "name":
            self.take()
        width = self.optional_range()
        names = []
        while True:
            name = self.identifier()
            if self.peek()[1] == "[":
                raise self.error(f"arrays are not supported ({name})")
            names.append(name)
            if width is not None or name not in module.ranges:
                module.ranges[name] = width
            if direction:
                module.directions[name] = direction
                if ansi:
                    module.port_order.append(name)
            if kind in ("supply0", "supply1"):
                module.assigns.append(([("whole", name)], [CONST0 if kind == "supply0" else CONST1]))
            if self.accept("="):
                module.assigns.append(([("whole", name)], self.expression(module)))
            if ansi:
                # the next port may carry its own direction
                if self.peek()[1] == "," and self.peek(1)[1] in _DIRECTIONS:
                    return names
                if not self.accept(","):
                    return names
                continue
            if not self.accept(","):
                break
        self.expect(";")
        return names

    def module(self):
        self.take()
        module = _Module(self.identifier())
        if self.accept("#"):
            self.skip_balanced("(", ")")
        if self.accept("("):
            if not self.accept(")"):
                if self.peek()[1] in _DIRECTIONS:
                    while True:
                        direction = self.take()[1]
                        self.declaration(module, direction, ansi=True)
                        if self.accept(")"):
                            break
                        self.expect(",")
                else:
                    while True:
                        module.port_order.append(self.identifier())
                        if self.accept(")"):
                            break
                        self.expect(",")
        self.expect(";")

        while True:
            kind, text = self.peek()
            if kind is None:
                raise self.error(f"module {module.name} has no endmodule")
            if kind == "name" and text == "endmodule":
                self.take()
                break
            if kind == "name" and text in _DIRECTIONS:
                self.take()
                self.declaration(module, text)
            elif kind == "name" and text in _NET_KINDS:
                self.declaration(module, None)
            elif kind == "name" and text == "assign":
                self.take()
                while True:
                    target = self.expression(module)
                    self.expect("=")
                    value = self.expression(module)
                    module.assigns.append((target, value))
                    if not self.accept(","):
                        break
                self.expect(";")
            elif kind == "name" and text in _SKIPPED_STATEMENTS:
                self.skip_statement()
            elif kind == "name" and text in _UNSUPPORTED:
                raise self.error(f"'{text}' in module {module.name}: not a structural netlist")
            elif kind in ("name", "escaped"):
                self.instance(module)
            elif text == ";":
                self.take()
            else:
                raise self.error(f"unexpected '{text}' in module {module.name}")
        return module

    def instance(self, module):
        master = self.identifier()
        if self.accept("#"):
            self.skip_balanced("(", ")")
        while True:
            name = self.identifier()
            if self.peek()[1] == "[":
                raise self.error(f"instance arrays are not supported ({name})")
            self.expect("(")
            named = {}
            ordered = []
            if not self.accept(")"):
                while True:
                    if self.accept("."):
                        pin = self.identifier()
                        self.expect("(")
                        if self.accept(")"):
                            named[pin] = None
                        else:
                            named[pin] = self.expression(module)
                            self.expect(")")
                    elif self.peek()[1] == ",":
                        ordered.append(None)
                    else:
                        ordered.append(self.expression(module))
                    if self.accept(")"):
                        break
                    self.expect(",")
            if named and ordered:
                raise self.error(f"instance {name} mixes named and ordered connections")
            module.instances.append((master, name, named if named else ordered, self.position - 1))
            if not self.accept(","):
                break
        self.expect(";")

    def expression(self, module):
        kind, text = self.peek()
        if text == "{" and kind == "symbol":
            self.take()
            first = self.expression(module)
            if self.peek()[1] == "{" and len(first) == 1 and first[0][0] == "number":
                count = first[0][1]
                inner = self.expression(module)
                self.expect("}")
                self.expect("}")
                return inner * count
            parts = [first]
            while self.accept(","):
                parts.append(self.expression(module))
            self.expect("}")
            return [bit for part in parts for bit in part]
        if kind == "number":
            self.take()
            return _number_bits(text, self)
        if kind in ("name", "escaped"):
            self.take()
            if self.accept("["):
                high = self.integer()
                if self.accept(":"):
                    low = self.integer()
                    self.expect("]")
                    step = -1 if high >= low else 1
                    return [("select", text, index) for index in range(high, low + step, step)]
                self.expect("]")
                return [("select", text, high)]
            return [("whole", text)]
        raise self.error(f"unsupported expression at '{text}'")


def _number_bits(text, parser):
    text = text.replace("_", "")
    if "'" not in text:
        return [("number", int(text))]
    size_text, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].lower()
    width = int(size_text) if size_text else 32
    bits = []
    if base == 10:
        if any(digit in "xz?" for digit in digits):
            bits = ["x"] * width
        else:
            value = int(digits)
            bits = [str(value >> index & 1) for index in range(width - 1, -1, -1)]
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x"] * per_digit)
            else:
                value = int(digit, base)
                bits.extend(str(value >> index & 1) for index in range(per_digit - 1, -1, -1))
        if len(bits) < width:
            pad = "x" if bits and bits[0] == "x" else "0"
            bits = [pad] * (width - len(bits)) + bits
        bits = bits[len(bits) - width:]
    table = {"0": CONST0, "1": CONST1, "x": FLOATING}
    return [table[bit] for bit in bits]


class _UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        parent = self.parent.setdefault(key, key)
        if parent == key:
            return key
        root = key
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[key] != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants win, so that a tied net keeps its value as the root
        if second in (CONST0, CONST1):
            first, second = second, first
        if first in (CONST0, CONST1) and second in (CONST0, CONST1):
            raise NetlistError("a net is tied to both 0 and 1")
        self.parent[second] = first


class Netlist:
    """A flat view of a structural Verilog netlist: ports, leaf instances and nets (one per bit)."""

    def __init__(self):
        self.top = None
        self.ports = []
        self.port_by_name = {}
        self.buses = {}
        self.instances = {}
        self.net_names = []
        self.net_pins = []
        self.net_ports = []
        self.const_nets = {}
        self.source = None

    @classmethod
    def read(cls, path, top=None):
        try:
            with open(path, encoding="latin-1") as stream:
                text = stream.read()
        except OSError as error:
            raise NetlistError(f"cannot read netlist {path}: {error.strerror}")
        return cls.parse(text, top=top, source=path)

    @classmethod
    def parse(cls, text, top=None, source="<netlist>"):
        parser = _Parser(text, source)
        modules = parser.modules()
        if not modules:
            raise NetlistError(f"{source}: no module")
        if top is None:
            used = {master for module in modules.values() for master, *_ in module.instances}
            candidates = [name for name in modules if name not in used]
            if len(candidates) != 1:
                raise NetlistError(f"{source}: give the top module, candidates are {', '.join(candidates)}")
            top = candidates[0]
        if top not in modules:
            raise NetlistError(f"{source}: no module {top}")
        netlist = cls()
        netlist.top = top
        netlist.source = source
        _Elaborator(modules, netlist, source, parser).run(top)
        return netlist

    def net_name(self, net):
        return self.net_names[net]

    def constant(self, net):
        return self.const_nets.get(net)


class _Elaborator:
    def __init__(self, modules, netlist, source, parser):
        self.parser = parser
        self.modules = modules
        self.netlist = netlist
        self.source = source
        self.union = _UnionFind()
        self.leaves = []
        self.declared = []

    def width_bits(self, module, prefix, name):
        if name not in module.ranges and name not in module.directions:
            # an undeclared name is an implicit scalar wire
            module.ranges[name] = None
        width = module.ranges.get(name)
        if width is None:
            return [(prefix + name, None)]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [(prefix + name, index) for index in range(msb, lsb + step, step)]

    def resolve(self, module, prefix, bits):
        keys = []
        for bit in bits:
            if bit[0] == "whole":
                keys.extend(self.width_bits(module, prefix, bit[1]))
            elif bit[0] == "select":
                width = module.ranges.get(bit[1])
                if width is not None:
                    msb, lsb = width
                    if not min(msb, lsb) <= bit[2] <= max(msb, lsb):
                        raise NetlistError(f"{self.source}: {bit[1]}[{bit[2]}] is outside its range in {module.name}")
                keys.append((prefix + bit[1], bit[2]))
            elif bit[0] == "number":
                value = bit[1]
                keys.extend(CONST1 if value >> index & 1 else CONST0 for index in range(31, -1, -1))
            else:
                keys.append(bit)
        return keys

    def connect(self, targets, values, where):
        # a shorter value is zero-extended, a longer one keeps its low bits, as in Verilog
        if len(values) < len(targets):
            values = [CONST0] * (len(targets) - len(values)) + values
        values = values[len(values) - len(targets):]
        for target, value in zip(targets, values):
            if target == FLOATING or value == FLOATING:
                continue
            if target in (CONST0, CONST1) and value in (CONST0, CONST1):
                if target != value:
                    raise NetlistError(f"{self.source}: {where} ties a constant to another")
                continue
            self.union.union(target, value)

    def run(self, top):
        module = self.modules[top]
        for name in module.port_order:
            if name not in module.directions:
                raise NetlistError(f"{self.source}: port {name} of {top} has no direction")
            for key in self.width_bits(module, "", name):
                self.union.find(key)
        self.elaborate(module, "", ())

        netlist = self.netlist
        ids = {}
        best = {}
        for key in list(self.union.parent):
            root = self.union.find(key)
            if root in (CONST0, CONST1, FLOATING) or key in (CONST0, CONST1, FLOATING):
                continue
            # the plainest name stands for the net: fewest hierarchy levels, then the shortest
            rank = (key[0].count("/") + key[0].count("."), key[0].startswith("_"), len(key[0]), key)
            if root not in best or rank < best[root][0]:
                best[root] = (rank, bit_name(key))

        def net_id(key):
            root = self.union.find(key)
            if root not in ids:
                ids[root] = len(netlist.net_names)
                if root in (CONST0, CONST1):
                    netlist.net_names.append(root[0])
                    netlist.const_nets[ids[root]] = 1 if root == CONST1 else 0
                else:
                    netlist.net_names.append(best[root][1] if root in best else bit_name(root))
                netlist.net_pins.append([])
                netlist.net_ports.append([])
            return ids[root]

        for name in module.port_order:
            direction = module.directions[name]
            width = module.ranges.get(name)
            netlist.buses[name] = (direction, width)
            for key in self.width_bits(module, "", name):
                net = net_id(key)
                port = Port(bit_name(key), name, key[1], direction, net)
                netlist.ports.append(port)
                netlist.port_by_name[port.name] = port
                netlist.net_ports[net].append(port.name)
                if len(netlist.net_ports[net]) == 1 and net not in netlist.const_nets:
                    netlist.net_names[net] = port.name

        for name, master, pins, path in self.leaves:
            if name in netlist.instances:
                raise NetlistError(f"{self.source}: instance {name} appears twice")
            connected = {}
            for pin, key in pins.items():
                if key == FLOATING:
                    continue
                net = net_id(key)
                connected[pin] = net
                netlist.net_pins[net].append((name, pin))
            netlist.instances[name] = Instance(name, master, connected, path)

    def elaborate(self, module, prefix, path):
        for target, value in module.assigns:
            self.connect(self.resolve(module, prefix, target), self.resolve(module, prefix, value),
                         f"an assign in {module.name}")

        for master, name, connections, token in module.instances:
            child = self.modules.get(master)
            if child is not None:
                child_prefix = f"{prefix}{name}/"
                if isinstance(connections, list):
                    if len(connections) > len(child.port_order):
                        raise NetlistError(f"{self.source}:{self.parser.line(token)}: {name} has more connections "
                                           f"than {master} has ports")
                    connections = dict(zip(child.port_order, connections))
                for port, bits in connections.items():
                    if port not in child.directions:
                        raise NetlistError(f"{self.source}:{self.parser.line(token)}: {master} has no port {port}")
                    if bits is None:
                        continue
                    self.connect(self.width_bits(child, child_prefix, port), self.resolve(module, prefix, bits),
                                 f"instance {prefix}{name}")
                self.elaborate(child, child_prefix, path + (name,))
                continue

            if isinstance(connections, list):
                raise NetlistError(f"{self.source}:{self.parser.line(token)}: cell {name} ({master}) needs named "
                                   f"connections")
            pins = {}
            for pin, bits in connections.items():
                if bits is None:
                    continue
                keys = self.resolve(module, prefix, bits)
                if len(keys) == 1:
                    pins[pin] = keys[0]
                else:
                    # a bus pin of a leaf cell is taken as [width-1:0]
                    for offset, key in enumerate(keys):
                        pins[f"{pin}[{len(keys) - 1 - offset}]"] = key
            for pin, key in pins.items():
                if key not in (CONST0, CONST1, FLOATING):
                    self.union.find(key)
            self.leaves.append((prefix + name, master, pins, path + (name,)))
