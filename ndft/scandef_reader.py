import re

from ndft import NdftError

_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|#[^\n]*|\S+')


class ScandefError(NdftError):
    def __init__(self, message):
        super().__init__(109, message)


class ScanElement:
    __slots__ = ("name", "pin_in", "pin_out", "bits")

    def __init__(self, name):
        self.name = name
        self.pin_in = None
        self.pin_out = None
        self.bits = None


class ScanDefChain:
    def __init__(self, name):
        self.name = name
        self.start = None
        self.stop = None
        self.floating = []
        self.ordered = []
        self.partition = None
        self.max_bits = None
        self.common_in = None
        self.common_out = None

    def elements(self):
        return self.floating + [element for run in self.ordered for element in run]

    def pin_in(self, element):
        return element.pin_in or self.common_in

    def pin_out(self, element):
        return element.pin_out or self.common_out


class ScanDef:
    def __init__(self):
        self.source = None
        self.version = None
        self.divider = "/"
        self.busbits = "[]"
        self.design = None
        self.chains = []

    @classmethod
    def read(cls, path):
        try:
            with open(path, encoding="latin-1") as stream:
                text = stream.read()
        except OSError as error:
            raise ScandefError(f"cannot read SCANDEF file {path}: {error.strerror}")
        return cls.parse(text, path)

    @classmethod
    def parse(cls, text, source="<scandef>"):
        scandef = cls()
        scandef.source = source
        _Reader(scandef, text, source).run()
        return scandef

    def chain(self, name):
        for chain in self.chains:
            if chain.name == name:
                return chain
        return None


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class _Reader:
    def __init__(self, scandef, text, source):
        self.scandef = scandef
        self.source = source
        self.tokens = []
        self.lines = []
        line = 1
        position = 0
        for match in _TOKEN.finditer(text):
            line += text.count("\n", position, match.start())
            position = match.start()
            if not match.group().startswith("#"):
                self.tokens.append(match.group())
                self.lines.append(line)
        self.position = 0

    def error(self, message):
        line = self.lines[min(self.position, len(self.lines) - 1)] if self.lines else 1
        return ScandefError(f"{self.source}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise self.error("unexpected end of file")
        self.position += 1
        return token

    def expect(self, value):
        token = self.take()
        if token != value:
            self.position -= 1
            raise self.error(f"expected '{value}', found '{token}'")

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def run(self):
        scandef = self.scandef
        found = False
        while self.peek() is not None:
            token = self.take()
            if token == "VERSION":
                scandef.version = " ".join(self.statement())
            elif token == "DIVIDERCHAR":
                scandef.divider = self.statement()[0].strip('"')
            elif token == "BUSBITCHARS":
                scandef.busbits = self.statement()[0].strip('"')
            elif token == "DESIGN":
                scandef.design = unescape(self.statement()[0])
            elif token == "SCANCHAINS":
                if found:
                    raise self.error("a second SCANCHAINS section")
                found = True
                self.scan_chains()
            elif token == "END":
                name = self.take()
                if name != "DESIGN":
                    raise self.error(f"END {name} outside its section")
            elif token in ("UNITS", "NAMESCASESENSITIVE", "TECHNOLOGY", "DIEAREA", "HISTORY", "BUSBITCHARS"):
                self.statement()
            elif re.fullmatch(r"[A-Z]+", token) and self.peek() is not None and self.peek().isdigit():
                self.skip_section(token)
            else:
                raise self.error(f"unexpected '{token}'")
        if not found:
            raise ScandefError(f"{self.source}: no SCANCHAINS section")

    def skip_section(self, name):
        while True:
            token = self.take()
            if token == "END" and self.peek() == name:
                self.take()
                return

    def scan_chains(self):
        count = self.take()
        if not count.isdigit():
            raise self.error(f"SCANCHAINS needs a count, found '{count}'")
        self.expect(";")
        while True:
            token = self.take()
            if token == "END":
                self.expect("SCANCHAINS")
                break
            if token != "-":
                raise self.error(f"expected '-' or END SCANCHAINS, found '{token}'")
            self.chain()
        if len(self.scandef.chains) != int(count):
            raise ScandefError(f"{self.source}: SCANCHAINS {count} declares another count than "
                               f"the {len(self.scandef.chains)} chains listed")

    def chain(self):
        chain = ScanDefChain(unescape(self.take()))
        if self.scandef.chain(chain.name):
            raise self.error(f"chain {chain.name} appears twice")
        token = self.take()
        while token != ";":
            if token != "+":
                raise self.error(f"expected '+' in chain {chain.name}, found '{token}'")
            keyword = self.take()
            if keyword in ("START", "STOP"):
                first = self.take()
                if first == "PIN":
                    point = ("PIN", unescape(self.take()), None)
                else:
                    pin = None
                    if self.peek() not in ("+", ";"):
                        pin = unescape(self.take())
                    point = ("INST", unescape(first), pin)
                if getattr(chain, keyword.lower()) is not None:
                    raise self.error(f"chain {chain.name} has two {keyword} points")
                setattr(chain, keyword.lower(), point)
                token = self.take()
            elif keyword in ("FLOATING", "ORDERED"):
                elements, token = self.elements(chain)
                if keyword == "FLOATING":
                    if chain.floating:
                        raise self.error(f"chain {chain.name} has two FLOATING lists")
                    chain.floating = elements
                else:
                    chain.ordered.append(elements)
            elif keyword == "PARTITION":
                chain.partition = unescape(self.take())
                token = self.take()
                if token == "MAXBITS":
                    value = self.take()
                    if not value.isdigit():
                        raise self.error(f"MAXBITS needs a number, found '{value}'")
                    chain.max_bits = int(value)
                    token = self.take()
            elif keyword == "COMMONSCANPINS":
                token = self.take()
                while token == "(":
                    direction, pin = self.pin_pair()
                    if direction == "IN":
                        chain.common_in = pin
                    elif direction == "OUT":
                        chain.common_out = pin
                    else:
                        raise self.error("BITS in COMMONSCANPINS")
                    token = self.take()
            else:
                raise self.error(f"unsupported statement '+ {keyword}' in chain {chain.name}")
        self.scandef.chains.append(chain)

    def pin_pair(self):
        direction = self.take()
        if direction not in ("IN", "OUT", "BITS"):
            raise self.error(f"expected IN, OUT or BITS, found '{direction}'")
        value = unescape(self.take())
        self.expect(")")
        return direction, value

    def elements(self, chain):
        elements = []
        token = self.take()
        while token not in ("+", ";"):
            element = ScanElement(unescape(token))
            token = self.take()
            while token == "(":
                direction, value = self.pin_pair()
                if direction == "IN":
                    element.pin_in = value
                elif direction == "OUT":
                    element.pin_out = value
                elif value.isdigit():
                    element.bits = int(value)
                else:
                    raise self.error(f"BITS needs a number, found '{value}'")
                token = self.take()
            elements.append(element)
        if not elements:
            raise self.error(f"an empty list in chain {chain.name}")
        return elements, token
