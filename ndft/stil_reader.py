import re

from ndft import NdftError

_TOKEN = re.compile(
    r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<annotation>\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expr>'[^']*')
  | (?P<symbol>[{};=])
  | (?P<word>[^\s{};="']+)
    """,
    re.S | re.X,
)

_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class StilError(NdftError):
    def __init__(self, message):
        super().__init__(109, message)


class Statement:
    __slots__ = ("words", "block", "line")

    def __init__(self, words, block, line):
        self.words = words
        self.block = block
        self.line = line

    @property
    def keyword(self):
        return self.words[0][1] if self.words else None


class Signal:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.scan_in = False
        self.scan_out = False


class WaveformTable:
    def __init__(self, name):
        self.name = name
        self.period = None
        self.waveforms = {}

    def events(self, signal, character):
        waveforms = self.waveforms.get(signal)
        if waveforms is None or character not in waveforms:
            raise StilError(f"waveform table {self.name} has no waveform '{character}' for {signal}")
        return waveforms[character]


class ScanChain:
    def __init__(self, name):
        self.name = name
        self.length = None
        self.scan_in = None
        self.scan_out = None
        self.master_clock = None
        self.inversion = None
        self.cells = []

    @property
    def cell_names(self):
        return [name for name, _ in self.cells]


class Procedure:

    def __init__(self, name):
        self.name = name
        self.table = None
        self.values = {}
        self.shift = None
        self.after = {}
        self.vectors = 0


class Stil:
    def __init__(self):
        self.source = None
        self.version = None
        self.title = None
        self.signals = {}
        self.groups = {}
        self.tables = {}
        self.chains = []
        self.procedures = {}
        self.macros = {}

    @classmethod
    def read(cls, path):
        try:
            with open(path, encoding="latin-1") as stream:
                text = stream.read()
        except OSError as error:
            raise StilError(f"cannot read STIL file {path}: {error.strerror}")
        return cls.parse(text, path)

    @classmethod
    def parse(cls, text, source="<stil>"):
        stil = cls()
        stil.source = source
        statements = _parse_blocks(_tokenize(text, source), source)
        if not statements or statements[0].keyword != "STIL":
            raise StilError(f"{source}: the file does not begin with a STIL statement")
        stil.version = statements[0].words[1][1] if len(statements[0].words) > 1 else None
        for statement in statements[1:]:
            keyword = statement.keyword
            handler = _TOP_LEVEL.get(keyword)
            if handler is None:
                if keyword in _IGNORED_TOP_LEVEL:
                    continue
                raise StilError(f"{source}:{statement.line}: unsupported STIL block '{keyword}'")
            handler(stil, statement)
        return stil

    def chain(self, name):
        for chain in self.chains:
            if chain.name == name:
                return chain
        return None

    def expand(self, name):
        if name in self.groups:
            return list(self.groups[name])
        if name in self.signals:
            return [name]
        raise StilError(f"{self.source}: unknown signal or group {name}")

    def error(self, statement, message):
        return StilError(f"{self.source}:{statement.line}: {message}")


def _tokenize(text, source):
    tokens = []
    line = 1
    position = 0
    for match in _TOKEN.finditer(text):
        if match.start() != position:
            raise StilError(f"{source}:{line}: cannot read '{text[position:match.start()]}'")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "line_comment", "block_comment", "annotation"):
            if kind == "string":
                value = value[1:-1]
            elif kind == "expr":
                value = value[1:-1]
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("string", "expr") else match.group().count("\n")
    if position != len(text):
        raise StilError(f"{source}:{line}: cannot read '{text[position:position + 20]}'")
    return tokens


def _parse_blocks(tokens, source):
    root = []
    stack = [root]
    words = []
    line = None
    for kind, value, token_line in tokens:
        if kind == "symbol" and value == ";":
            if words:
                stack[-1].append(Statement(words, None, line))
            words = []
        elif kind == "symbol" and value == "{":
            block = []
            stack[-1].append(Statement(words, block, line if words else token_line))
            stack.append(block)
            words = []
        elif kind == "symbol" and value == "}":
            if words:
                stack[-1].append(Statement(words, None, line))
                words = []
            if len(stack) == 1:
                raise StilError(f"{source}:{token_line}: unbalanced '}}'")
            stack.pop()
        else:
            if not words:
                line = token_line
            words.append((kind, value))
    if len(stack) != 1:
        raise StilError(f"{source}: a block is not closed")
    if words:
        raise StilError(f"{source}:{line}: statement without ';'")
    return root


def parse_time(text, where):
    match = re.fullmatch(r"\s*([0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?)\s*([a-z]*)\s*", text)
    if not match or match.group(2) not in _UNITS:
        raise StilError(f"{where}: cannot read the time '{text}'")
    return float(match.group(1)) * _UNITS[match.group(2) or "ns"]


def _signal_list(stil, expression, where):
    names = []
    for part in re.findall(r'"[^"]*"|[^\s+"]+|\+', expression):
        if part == "+":
            continue
        if part.startswith('"'):
            part = part[1:-1]
        if part == "-":
            raise StilError(f"{where}: signal removal in a group is not supported")
        names.append(part)
    return names


def _header(stil, statement):
    for item in statement.block or []:
        if item.keyword == "Title" and len(item.words) > 1:
            stil.title = item.words[1][1]


def _signals(stil, statement):
    for item in statement.block or []:
        if len(item.words) != 2:
            raise stil.error(item, "a signal needs a name and a direction")
        name, direction = item.words[0][1], item.words[1][1]
        if direction not in ("In", "Out", "InOut", "Supply", "Pseudo"):
            raise stil.error(item, f"unknown signal direction {direction}")
        signal = Signal(name, direction)
        for attribute in item.block or []:
            if attribute.keyword == "ScanIn":
                signal.scan_in = True
            elif attribute.keyword == "ScanOut":
                signal.scan_out = True
        if name in stil.signals:
            raise stil.error(item, f"signal {name} is declared twice")
        stil.signals[name] = signal


def _signal_groups(stil, statement):
    for item in statement.block or []:
        if len(item.words) != 3 or item.words[1][1] != "=":
            raise stil.error(item, "a signal group reads NAME = 'SIGNALS'")
        names = _signal_list(stil, item.words[2][1], f"{stil.source}:{item.line}")
        for name in names:
            if name not in stil.signals:
                raise stil.error(item, f"group {item.words[0][1]} names an unknown signal {name}")
        stil.groups[item.words[0][1]] = names


def _timing(stil, statement):
    for item in statement.block or []:
        if item.keyword == "Ann":
            continue
        if item.keyword != "WaveformTable":
            raise stil.error(item, f"unsupported statement '{item.keyword}' in Timing")
        if len(item.words) < 2:
            raise stil.error(item, "a waveform table needs a name")
        table = WaveformTable(item.words[1][1])
        for part in item.block or []:
            if part.keyword == "Period" and len(part.words) == 2:
                table.period = parse_time(part.words[1][1], f"{stil.source}:{part.line}")
            elif part.keyword == "Waveforms":
                for waveform in part.block or []:
                    _waveform(stil, table, waveform)
            elif part.keyword != "Ann":
                raise stil.error(part, f"unsupported statement '{part.keyword}' in WaveformTable {table.name}")
        stil.tables[table.name] = table


def _waveform(stil, table, statement):
    where = f"{stil.source}:{statement.line}"
    if len(statement.words) != 1 or statement.block is None:
        raise StilError(f"{where}: a waveform reads SIGNAL {{ CHARACTERS {{ EVENTS }} }}")
    signals = stil.expand(statement.words[0][1])
    for definition in statement.block:
        if len(definition.words) != 1 or definition.block is None:
            raise StilError(f"{where}: a waveform reads SIGNAL {{ CHARACTERS {{ EVENTS }} }}")
        characters = definition.words[0][1]
        per_character = {character: [] for character in characters}
        for event in definition.block:
            if len(event.words) != 2:
                raise StilError(f"{stil.source}:{event.line}: an event reads 'TIME' EVENT;")
            time = parse_time(event.words[0][1], f"{stil.source}:{event.line}")
            choices = event.words[1][1].split("/")
            if len(choices) == 1:
                choices = choices * len(characters)
            if len(choices) != len(characters):
                raise StilError(f"{stil.source}:{event.line}: {len(choices)} events for {len(characters)} characters")
            for character, choice in zip(characters, choices):
                per_character[character].append((time, choice))
        for signal in signals:
            stil_waveforms = table.waveforms.setdefault(signal, {})
            stil_waveforms.update(per_character)


def _scan_structures(stil, statement):
    for item in statement.block or []:
        if item.keyword != "ScanChain":
            raise stil.error(item, f"unsupported statement '{item.keyword}' in ScanStructures")
        if len(item.words) != 2:
            raise stil.error(item, "a scan chain needs a name")
        chain = ScanChain(item.words[1][1])
        for part in item.block or []:
            keyword = part.keyword
            values = [value for _, value in part.words[1:]]
            if keyword == "ScanLength":
                chain.length = _integer(stil, part, values)
            elif keyword == "ScanIn":
                chain.scan_in = _single(stil, part, values)
            elif keyword == "ScanOut":
                chain.scan_out = _single(stil, part, values)
            elif keyword == "ScanMasterClock":
                chain.master_clock = values
            elif keyword == "ScanInversion":
                chain.inversion = _integer(stil, part, values)
                if chain.inversion not in (0, 1):
                    raise stil.error(part, "ScanInversion must be 0 or 1")
            elif keyword == "ScanCells":
                inverted = False
                for kind, value in part.words[1:]:
                    if kind == "word" and value == "!":
                        inverted = not inverted
                    elif kind == "word" and value.startswith("!"):
                        chain.cells.append((value[1:], not inverted))
                        inverted = False
                    else:
                        chain.cells.append((value, inverted))
                        inverted = False
                if inverted:
                    raise stil.error(part, "ScanCells ends with '!'")
            elif keyword in ("ScanSlaveClock", "ScanEnable"):
                continue
            else:
                raise stil.error(part, f"unsupported statement '{keyword}' in ScanChain {chain.name}")
        if stil.chain(chain.name):
            raise stil.error(item, f"scan chain {chain.name} appears twice")
        stil.chains.append(chain)


def _integer(stil, statement, values):
    if len(values) != 1:
        raise stil.error(statement, f"{statement.keyword} takes one value")
    try:
        return int(values[0])
    except ValueError:
        raise stil.error(statement, f"{statement.keyword} {values[0]} is not a number")


def _single(stil, statement, values):
    if len(values) != 1:
        raise stil.error(statement, f"{statement.keyword} takes one signal")
    return values[0]


def _vector(stil, statement):
    values = {}
    for item in statement.block or []:
        words = [value for _, value in item.words]
        if len(words) == 3 and words[1] == "=":
            name, data = words[0], words[2]
        elif len(words) == 2 and words[0].endswith("="):
            name, data = words[0][:-1], words[1]
        else:
            raise stil.error(item, "a vector entry reads SIGNAL = DATA;")
        signals = stil.expand(name)
        if data == "#" or data == "%":
            for signal in signals:
                values[signal] = data
            continue
        if len(data) == 1:
            data = data * len(signals)
        if len(data) != len(signals):
            raise stil.error(item, f"{name} has {len(signals)} signals and {len(data)} characters")
        for signal, character in zip(signals, data):
            values[signal] = character
    return values


def _procedure(stil, statement, name):
    procedure = Procedure(name)
    for item in statement.block or []:
        keyword = item.keyword
        if keyword in ("W", "WaveformTable"):
            procedure.table = item.words[1][1]
        elif keyword in ("C", "Condition", "V", "Vector"):
            target = procedure.values if procedure.shift is None else procedure.after
            target.update(_vector(stil, item))
            if keyword in ("V", "Vector"):
                procedure.vectors += 1
        elif keyword == "Shift":
            if procedure.shift is not None:
                raise stil.error(item, f"{name} has two Shift blocks")
            procedure.shift = {}
            for vector in item.block or []:
                if vector.keyword not in ("V", "Vector"):
                    raise stil.error(vector, f"unsupported statement '{vector.keyword}' in Shift")
                procedure.shift.update(_vector(stil, vector))
        elif keyword in ("Ann", "F", "Fixed"):
            continue
        else:
            raise stil.error(item, f"unsupported statement '{keyword}' in {name}")
    return procedure


def _procedures(stil, statement):
    for item in statement.block or []:
        if len(item.words) != 1 or item.block is None:
            raise stil.error(item, "a procedure reads NAME { ... }")
        name = item.words[0][1]
        stil.procedures[name] = _procedure(stil, item, name)


def _macros(stil, statement):
    for item in statement.block or []:
        if len(item.words) != 1 or item.block is None:
            raise stil.error(item, "a macro reads NAME { ... }")
        name = item.words[0][1]
        stil.macros[name] = _procedure(stil, item, name)


_TOP_LEVEL = {
    "Header": _header,
    "Signals": _signals,
    "SignalGroups": _signal_groups,
    "Timing": _timing,
    "ScanStructures": _scan_structures,
    "Procedures": _procedures,
    "MacroDefs": _macros,
}

_IGNORED_TOP_LEVEL = {"PatternBurst", "PatternExec", "Pattern", "Ann", "UserKeywords", "Include", "Spec",
                      "Selector", "ClockStructures"}
