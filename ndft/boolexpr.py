import re

from ndft import NdftError

_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_.\[\]]*)|([01])\b|(.))")


class ExprError(NdftError):
    def __init__(self, message):
        super().__init__(109, message)


def parse(text):
    tokens = _tokenize(text)
    parser = _Parser(text, tokens)
    node = parser.parse_or()
    if parser.position != len(tokens):
        raise ExprError(f"unexpected '{tokens[parser.position][1]}' in function \"{text}\"")
    return Expr(text, node)


def _tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = _TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        name, constant, symbol = match.groups()
        if name is not None:
            tokens.append(("name", name))
        elif constant is not None:
            tokens.append(("const", int(constant)))
        elif symbol is not None and not symbol.isspace():
            if symbol not in "!'^*&+|()":
                raise ExprError(f"bad character '{symbol}' in function \"{text}\"")
            tokens.append(("op", symbol))
        position = match.end()
    return tokens


class _Parser:
    # precedence from high to low: inversion, xor, and, or
    def __init__(self, text, tokens):
        self.text = text
        self.tokens = tokens
        self.position = 0

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif not (kind in ("name", "const") or (kind == "op" and value in "(!")):
                break
            # juxtaposed operands are an implicit and
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else ("and", *factors)

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == ("op", "^"):
            self.take()
            node = ("xor", node, self.parse_unary())
        return node

    def parse_unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return ("not", self.parse_unary())
        node = self.parse_primary()
        while self.peek() == ("op", "'"):
            self.take()
            node = ("not", node)
        return node

    def parse_primary(self):
        kind, value = self.take()
        if kind == "name":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = self.parse_or()
            if self.take() != ("op", ")"):
                raise ExprError(f"missing ')' in function \"{self.text}\"")
            return node
        if kind is None:
            raise ExprError(f"function \"{self.text}\" ends early")
        raise ExprError(f"unexpected '{value}' in function \"{self.text}\"")


def _collect_variables(node, found):
    if node[0] == "var":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            _collect_variables(child, found)
    return found


class Expr:
    """A Liberty function, evaluated as a truth table over its free variables."""

    def __init__(self, text, node):
        self.text = text
        self.node = node
        self.variables = tuple(_collect_variables(node, []))

    def __repr__(self):
        return f"Expr({self.text!r})"

    def _table(self, constants):
        # each free variable is a column of the truth table packed into an int
        constants = constants or {}
        free = [name for name in self.variables if _known(constants.get(name)) is None]
        rows = 1 << len(free)
        full = (1 << rows) - 1
        columns = {}
        for index, name in enumerate(free):
            block = 1 << index
            pattern = 0
            for row in range(rows):
                if row & block:
                    pattern |= 1 << row
            columns[name] = pattern
        for name in self.variables:
            if name not in columns:
                columns[name] = full if _known(constants[name]) else 0
        return _evaluate(self.node, columns, full), free, full

    def eval(self, values):
        missing = [name for name in self.variables if _known(values.get(name)) is None]
        if missing:
            raise ExprError(f"function \"{self.text}\" needs a value for {', '.join(missing)}")
        table, _, _ = self._table(values)
        return table & 1

    def eval_x(self, values):
        """Three-valued evaluation: unknown or missing inputs give "X" unless they do not matter."""
        table, _, full = self._table(values)
        if table == 0:
            return 0
        if table == full:
            return 1
        return "X"

    def support(self, constants=None):
        table, free, _ = self._table(constants)
        return [name for index, name in enumerate(free) if _cofactors(table, index, len(free))[2]]

    def depends_on(self, pin, constants=None):
        return self.unate(pin, constants) != "none"

    def unate(self, pin, constants=None):
        table, free, _ = self._table(constants)
        if pin not in free:
            return "none"
        low, high, differs = _cofactors(table, free.index(pin), len(free))
        if not differs:
            return "none"
        if low & ~high == 0:
            return "positive"
        if high & ~low == 0:
            return "negative"
        return "non"


def _known(value):
    if value in (0, 1, True, False):
        return int(value)
    if value in ("0", "1"):
        return int(value)
    return None


def _cofactors(table, index, count):
    rows = 1 << count
    block = 1 << index
    low = high = 0
    bit = 0
    for row in range(rows):
        if row & block:
            continue
        if table >> row & 1:
            low |= 1 << bit
        if table >> (row | block) & 1:
            high |= 1 << bit
        bit += 1
    return low, high, low != high


def _evaluate(node, columns, full):
    kind = node[0]
    if kind == "var":
        return columns[node[1]]
    if kind == "const":
        return full if node[1] else 0
    if kind == "not":
        return full & ~_evaluate(node[1], columns, full)
    values = [_evaluate(child, columns, full) for child in node[1:]]
    result = values[0]
    for value in values[1:]:
        if kind == "and":
            result &= value
        elif kind == "or":
            result |= value
        else:
            result ^= value
    return result
