import ast
import csv
import hashlib
import io
import re
import subprocess
import tokenize
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests" / "faults" / "faults.csv"
COLUMNS = ["id", "area", "file", "scope", "line", "anchor", "hash", "operator", "target", "replacement",
           "occurrence", "rewritten", "check", "status", "reason", "seed"]
STATUSES = ("drawn", "equivalent", "dropped")

# the trace, simgen and their own readers are the checks, so no fault is planted in them
CHECK_FILES = {"ndft/trace.py", "ndft/simgen.py", "ndft/netlist.py", "ndft/scandef_reader.py", "ndft/stil_reader.py"}

OPERATORS = {
    "python": ["flip_comparison", "off_by_one", "swap_branches", "drop_statement", "invert_boolean"],
    "tcl": ["change_numeric", "swap_name", "drop_command"],
    "make": ["change_numeric", "swap_name", "drop_command"],
    "verilog": ["invert_bit", "swap_operands"],
}


class FaultError(Exception):
    pass


class NotBuilt(FaultError):
    pass


class Site:
    def __init__(self, operator, start, end, target, replacement):
        self.operator = operator
        self.start = start
        self.end = end
        self.target = target
        self.replacement = replacement

    def apply(self, text):
        return text[:self.start] + self.replacement + text[self.end:]


# files and areas

def project_files(root=ROOT):
    listing = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                             cwd=root, capture_output=True, check=True).stdout.decode()
    files = set()
    for name in listing.split("\0"):
        if name and not name.startswith("build/") and (root / name).is_file():
            files.add(name)
    return sorted(files)


def area_of(name):
    if re.fullmatch(r"ndft/[^/]+\.py", name) and name not in CHECK_FILES:
        return "tool"
    if name.startswith("flow/") and name.endswith((".tcl", ".mk", ".sdc")):
        return "flow"
    if re.fullmatch(r"rtl/cpu/[^/]+\.sv", name):
        return "design"
    return None


def language_of(name):
    if name.endswith(".py"):
        return "python"
    if name.endswith((".tcl", ".sdc")):
        return "tcl"
    if name.endswith(".mk"):
        return "make"
    if name.endswith((".sv", ".v")):
        return "verilog"
    raise FaultError(f"{name}: no operators for this kind of file")


def check_for(name):
    area = area_of(name)
    if area == "tool":
        return "pytest tests/unit"
    if area == "design":
        return "tb/cpu bench"
    if area == "flow":
        if name.startswith("flow/cpu/"):
            return "cpu-reduced flow to stitch"
        return "mini flow to stitch"
    raise FaultError(f"{name} is in no area of the draw")


def digest(text):
    return hashlib.sha256(text.strip().encode()).hexdigest()[:12]


# enclosing scope of each line

def python_scopes(text):
    lines = text.count("\n") + 1
    scopes = ["<module>"] * (lines + 2)
    tree = ast.parse(text)

    def visit(node, prefix):
        for child in ast.iter_child_nodes(node):
            if isinstance(child, (ast.FunctionDef, ast.AsyncFunctionDef, ast.ClassDef)):
                name = f"{prefix}.{child.name}" if prefix else child.name
                for number in range(child.lineno, child.end_lineno + 1):
                    scopes[number] = name
                visit(child, name)
            else:
                visit(child, prefix)

    visit(tree, "")
    return scopes


def tcl_scopes(lines):
    scopes = ["<top>"]
    stack = []
    for line in lines:
        code = "" if line.lstrip().startswith("#") else line
        scopes.append(_tcl_scope(stack))
        depth = 0
        for position, char in enumerate(code):
            if char == "\\":
                continue
            if char == "{":
                header = code[:position].strip()
                proc = re.match(r"proc\s+(\S+)", header)
                if proc:
                    stack.append("proc " + proc.group(1))
                elif header and not header.startswith("}"):
                    stack.append(re.sub(r"\s+", " ", header)[:60])
                else:
                    stack.append(None)
                depth += 1
            elif char == "}" and stack:
                stack.pop()
    return scopes


def _tcl_scope(stack):
    for entry in reversed(stack):
        if entry and entry.startswith("proc "):
            return entry
    for entry in reversed(stack):
        if entry:
            return entry
    return "<top>"


def make_scopes(lines):
    scopes = ["<top>"]
    stack = []
    for line in lines:
        stripped = line.strip()
        words = stripped.split()
        first = words[0] if words else ""
        if first in ("endef", "endif") and stack:
            scopes.append(stack[-1])
            stack.pop()
            continue
        if first == "else" and stack:
            stack[-1] = "else of " + stack[-1]
        scopes.append(stack[-1] if stack else "<top>")
        if first == "define" and len(words) > 1:
            stack.append("define " + words[1])
        elif first in ("ifeq", "ifneq", "ifdef", "ifndef"):
            stack.append(stripped)
    return scopes


def verilog_scopes(lines):
    scopes = ["<file>"]
    current = "<file>"
    for line in lines:
        code = line.split("//")[0]
        match = re.match(r"\s*(module|package|interface)\s+(\w+)", code)
        if match:
            current = f"{match.group(1)} {match.group(2)}"
        scopes.append(current)
        if re.match(r"\s*(endmodule|endpackage|endinterface)\b", code):
            current = "<file>"
    return scopes


def scopes_of(name, text):
    language = language_of(name)
    lines = text.split("\n")
    if language == "python":
        return python_scopes(text)
    if language == "tcl":
        return tcl_scopes(lines)
    if language == "make":
        return make_scopes(lines)
    return verilog_scopes(lines)


# python operators

COMPARISONS = {"==": "!=", "!=": "==", "<": ">=", ">=": "<", ">": "<=", "<=": ">"}
SIMPLE_STATEMENTS = (ast.Expr, ast.Assign, ast.AugAssign, ast.AnnAssign, ast.Return, ast.Raise, ast.Delete,
                     ast.Assert, ast.Continue, ast.Break)


def _columns(line, byte_offset):
    return len(line.encode()[:byte_offset].decode())


def python_sites(text):
    """{line number: [Site]} for every operator that applies on one physical line."""
    lines = text.split("\n")
    sites = {}

    def add(number, site):
        sites.setdefault(number, []).append(site)

    tokens = list(tokenize.generate_tokens(io.StringIO(text).readline))
    for index, token in enumerate(tokens):
        (row, col), (end_row, end_col) = token.start, token.end
        if row != end_row:
            continue
        if token.type == tokenize.OP and token.string in COMPARISONS:
            add(row, Site("flip_comparison", col, end_col, token.string, COMPARISONS[token.string]))
        elif token.type == tokenize.NUMBER and re.fullmatch(r"\d+", token.string):
            add(row, Site("off_by_one", col, end_col, token.string, str(int(token.string) + 1)))
        elif token.type == tokenize.NAME and token.string in ("True", "False"):
            add(row, Site("invert_boolean", col, end_col, token.string,
                          "False" if token.string == "True" else "True"))
        elif token.type == tokenize.NAME and token.string == "not":
            following = tokens[index + 1] if index + 1 < len(tokens) else None
            previous = tokens[index - 1] if index else None
            if following is None or following.string == "in" or (previous and previous.string == "is"):
                continue
            if following.start[0] != row:
                continue
            add(row, Site("invert_boolean", col, following.start[1], lines[row - 1][col:following.start[1]], ""))

    tree = ast.parse(text)
    for node in ast.walk(tree):
        if isinstance(node, ast.IfExp) and node.lineno == node.end_lineno:
            line = lines[node.lineno - 1]
            body = ast.get_source_segment(text, node.body)
            orelse = ast.get_source_segment(text, node.orelse)
            test = ast.get_source_segment(text, node.test)
            if body is None or orelse is None or body == orelse:
                continue
            start = _columns(line, node.col_offset)
            end = _columns(line, node.end_col_offset)
            original = line[start:end]
            add(node.lineno, Site("swap_branches", start, end, original, f"{orelse} if {test} else {body}"))
        elif isinstance(node, (ast.If, ast.While)) and node.test.lineno == node.test.end_lineno == node.lineno:
            line = lines[node.lineno - 1]
            start = _columns(line, node.test.col_offset)
            end = _columns(line, node.test.end_col_offset)
            original = line[start:end]
            add(node.lineno, Site("swap_branches", start, end, original, f"not ({original})"))
        if hasattr(node, "body") and isinstance(node.body, list):
            for block in ("body", "orelse", "finalbody"):
                statements = getattr(node, block, None) or []
                for position, statement in enumerate(statements):
                    if not isinstance(statement, SIMPLE_STATEMENTS) or statement.lineno != statement.end_lineno:
                        continue
                    if isinstance(statement, ast.Expr) and isinstance(statement.value, ast.Constant):
                        continue
                    # a bare return closing a function already returns None
                    if (isinstance(statement, ast.Return) and block == "body"
                            and isinstance(node, (ast.FunctionDef, ast.AsyncFunctionDef))
                            and position == len(statements) - 1
                            and (statement.value is None or (isinstance(statement.value, ast.Constant)
                                                             and statement.value.value is None))):
                        continue
                    line = lines[statement.lineno - 1]
                    stripped = line.strip()
                    start = len(line) - len(line.lstrip())
                    if ";" in _code_of_python_line(line) or stripped.endswith(":"):
                        continue
                    add(statement.lineno, Site("drop_statement", start, len(line.rstrip()), stripped, "pass"))
    return sites


def _code_of_python_line(line):
    try:
        tokens = list(tokenize.generate_tokens(io.StringIO(line.strip() + "\n").readline))
    except (tokenize.TokenError, IndentationError, SyntaxError):
        return line
    return "".join(token.string for token in tokens if token.type == tokenize.OP)


def python_builds(text):
    try:
        compile(text, "<fault>", "exec")
    except SyntaxError:
        return False
    return True


# tcl and make operators

NAME_FAMILIES = [
    ["core_clk", "bus_clk", "test_clk"],
    ["core_rst_n", "bus_rst_n"],
    ["scan_en", "test_mode"],
    ["SI", "SE", "D"],
    ["Q", "QN"],
    ["DFFHQN", "DFFLQN"],
    ["DFFHQ", "DFFLQ"],
    ["SDFH", "SDFL"],
    ["DLL", "DHL"],
    ["TIELO", "TIEHI"],
    ["BUF", "INV"],
]
_CELL_STEMS = {"DFFHQN", "DFFLQN", "DFFHQ", "DFFLQ", "SDFH", "SDFL", "DLL", "DHL", "TIELO", "TIEHI", "BUF", "INV"}
_CONTROL_WORDS = {"proc", "if", "elseif", "else", "foreach", "for", "while", "switch", "namespace", "catch",
                  "}", "{", "default"}
_NUMBER = re.compile(r"(?<![\w.$(\[/:%-])(\d+\.\d+|\d+)(?![\w.\[%:])")


def _quoted_spans(code):
    spans = []
    start = None
    escaped = False
    for position, char in enumerate(code):
        if escaped:
            escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char == '"':
            if start is None:
                start = position
            else:
                spans.append((start, position + 1))
                start = None
    return spans


def _inside(position, spans):
    return any(start <= position < end for start, end in spans)


def _scaled(text, double):
    if "." in text:
        decimals = len(text.split(".")[1])
        value = float(text) * (2 if double else 0.5)
        result = f"{value:.{decimals}f}"
        if float(result) == float(text):
            result = f"{value:.{decimals + 1}f}"
        return result
    value = int(text)
    if value == 0:
        return "1"
    result = value * 2 if double or value == 1 else value // 2
    return str(result)


def _name_sites(code, spans, language):
    sites = []
    for family in NAME_FAMILIES:
        for index, name in enumerate(family):
            if name in _CELL_STEMS:
                pattern = rf"(?<![\w$]){name}(?=x\d|\*)"
            else:
                pattern = rf"(?<![\w$:.\-]){name}(?![\w(])"
            for match in re.finditer(pattern, code):
                if _inside(match.start(), spans):
                    continue
                replacement = family[(index + 1) % len(family)]
                sites.append(Site("swap_name", match.start(), match.end(), name, replacement))
    return sites


def tcl_sites(text):
    lines = text.split("\n")
    sites = {}
    continued = False
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        previous_continued = continued
        continued = line.rstrip().endswith("\\")
        if not stripped or stripped.startswith("#"):
            continue
        code = line
        spans = _quoted_spans(code)
        found = []
        if not re.search(r"\b(regexp|regsub|utl::(error|warn|info)|format)\b", code):
            for match in _NUMBER.finditer(code):
                if not _inside(match.start(), spans):
                    found.append(("change_numeric", match))
        for match_kind, match in found:
            for double in (True, False):
                replacement = _scaled(match.group(1), double)
                if replacement != match.group(1):
                    found_site = Site(match_kind, match.start(1), match.end(1), match.group(1), replacement)
                    sites.setdefault(number, []).append(found_site)
        for site in _name_sites(code, spans, "tcl"):
            sites.setdefault(number, []).append(site)
        first = stripped.split()[0]
        balanced = (code.count("{") == code.count("}") and code.count("[") == code.count("]"))
        if (balanced and not previous_continued and not continued and first not in _CONTROL_WORDS
                and not stripped.startswith("}")):
            start = len(line) - len(line.lstrip())
            sites.setdefault(number, []).append(Site("drop_command", start, len(line.rstrip()), stripped, ""))
    return sites


def make_sites(text):
    lines = text.split("\n")
    sites = {}
    continued = False
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        previous_continued = continued
        continued = line.rstrip().endswith("\\")
        if not stripped or stripped.startswith("#"):
            continue
        code = line.split(" #")[0] if not line.startswith("\t") else line
        spans = _quoted_spans(code)
        for match in _NUMBER.finditer(code):
            if _inside(match.start(), spans) or code[max(match.start() - 2, 0):match.start()] == "$(":
                continue
            for double in (True, False):
                replacement = _scaled(match.group(1), double)
                if replacement != match.group(1):
                    sites.setdefault(number, []).append(
                        Site("change_numeric", match.start(1), match.end(1), match.group(1), replacement))
        for site in _name_sites(code, spans, "make"):
            sites.setdefault(number, []).append(site)
        assignment = re.match(r"(export\s+|override\s+)?[A-Za-z_][\w.-]*\s*(\?=|:=|\+=|=)", stripped)
        if (assignment or stripped.startswith(("include ", "-include "))) and not previous_continued and not continued:
            start = len(line) - len(line.lstrip())
            sites.setdefault(number, []).append(Site("drop_command", start, len(line.rstrip()), stripped, ""))
    return sites


# verilog operators

_OPERAND = (r"(?:\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+|\d+|"
            r"[A-Za-z_][\w$]*(?:::[A-Za-z_]\w*)?(?:\.[A-Za-z_]\w*|\[[^\[\]]*\])*)")
_BINARY = re.compile(rf"(?<![\w$.\]'*/%)])({_OPERAND})(\s*)(<<<|>>>|<<|>>|>=|<(?![<=])|>(?![>=])|-(?![>\-=:]))"
                     rf"(\s*)({_OPERAND})(?![\w$(\[.'*/%])")
_TERNARY = re.compile(rf"\?(\s*)({_OPERAND})(\s*):(\s*)({_OPERAND})(?=\s*[;),}}])")
_LITERAL = re.compile(r"(?<![\w'])(\d+)?'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)(?![\w])")
_FILL = re.compile(r"(?<![\w'])'([01])(?![\w'])")
_DECLARATION = re.compile(r"\s*(input|output|inout|logic|wire|reg|bit|int|parameter|localparam|typedef)\b")


def _flip_literal(base, digits):
    plain = digits.replace("_", "")
    if base in "bB":
        last = len(digits) - 1
        while digits[last] == "_":
            last -= 1
        return digits[:last] + ("1" if digits[last] == "0" else "0") + digits[last + 1:]
    radix = {"o": 8, "d": 10, "h": 16}[base.lower()]
    value = int(plain, radix) ^ 1
    text = {8: f"{value:o}", 10: f"{value:d}", 16: f"{value:x}"}[radix]
    if plain.isupper():
        text = text.upper()
    return text.rjust(len(plain), "0")


def _verilog_code(lines):
    """Each line with comments blanked out, so that positions still match the source."""
    codes = []
    in_block = False
    for line in lines:
        code = list(line)
        position = 0
        while position < len(line):
            if in_block:
                end = line.find("*/", position)
                stop = len(line) if end < 0 else end + 2
                for blank in range(position, stop):
                    code[blank] = " "
                in_block = end < 0
                position = stop
                continue
            if line.startswith("//", position):
                for blank in range(position, len(line)):
                    code[blank] = " "
                break
            if line.startswith("/*", position):
                in_block = True
                continue
            if line[position] == '"':
                end = line.find('"', position + 1)
                stop = len(line) if end < 0 else end + 1
                for blank in range(position, stop):
                    code[blank] = " "
                position = stop
                continue
            position += 1
        codes.append("".join(code))
    return codes


def verilog_sites(text):
    lines = text.split("\n")
    sites = {}
    for number, code in enumerate(_verilog_code(lines), 1):
        if not code.strip() or code.lstrip().startswith("`"):
            continue
        found = []
        for match in _LITERAL.finditer(code):
            flipped = _flip_literal(match.group(3), match.group(4))
            original = match.group(0)
            replacement = original[:match.start(4) - match.start()] + flipped
            found.append(Site("invert_bit", match.start(), match.end(), original, replacement))
        for match in _FILL.finditer(code):
            found.append(Site("invert_bit", match.start(), match.end(), match.group(0),
                              "'1" if match.group(1) == "0" else "'0"))
        for match in re.finditer(r"(?<![\^!=<>])([!~])(?![=&|^~])(?=\s*[\w(\[{])", code):
            found.append(Site("invert_bit", match.start(), match.end(), match.group(1), ""))
        declaration = _DECLARATION.match(code)
        for match in _BINARY.finditer(code):
            left, operator, right = match.group(1), match.group(3), match.group(5)
            if left == right:
                continue
            if declaration and code[:match.start()].count("[") > code[:match.start()].count("]"):
                continue
            original = match.group(0)
            found.append(Site("swap_operands", match.start(), match.end(), original,
                              f"{right}{match.group(2)}{operator}{match.group(4)}{left}"))
        for match in _TERNARY.finditer(code):
            first, second = match.group(2), match.group(5)
            if first == second:
                continue
            original = match.group(0)
            found.append(Site("swap_operands", match.start(), match.end(), original,
                              f"?{match.group(1)}{second}{match.group(3)}:{match.group(4)}{first}"))
        if found:
            sites[number] = found
    return sites


def sites_of(name, text):
    language = language_of(name)
    if language == "python":
        found = python_sites(text)
    elif language == "tcl":
        found = tcl_sites(text)
    elif language == "make":
        found = make_sites(text)
    else:
        found = verilog_sites(text)
    unique = {}
    for number, sites in found.items():
        seen = {}
        for site in sites:
            seen.setdefault((site.operator, site.start, site.end, site.replacement), site)
        unique[number] = sorted(seen.values(), key=lambda site: (site.start, site.operator, site.replacement))
    return unique


def line_sites(name, line, operator):
    """The sites of one operator on a single line, read on its own (for re-anchoring)."""
    language = language_of(name)
    if language == "python":
        indent = line[:len(line) - len(line.lstrip())]
        body = line.strip()
        text = body + "\n" if not body.endswith(":") else body + " pass\n"
        try:
            found = python_sites(text)
        except SyntaxError:
            raise FaultError(f"{name}: the line {body!r} cannot be read on its own")
        shifted = []
        for site in found.get(1, []):
            if site.operator == operator and site.end <= len(body):
                shifted.append(Site(operator, site.start + len(indent), site.end + len(indent), site.target,
                                    site.replacement))
        return shifted
    return [site for site in sites_of(name, line).get(1, []) if site.operator == operator]


# the table

def read_table(path=TABLE):
    if not path.exists():
        return []
    with path.open(newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != COLUMNS:
            raise FaultError(f"{path}: the columns are {reader.fieldnames}, not {COLUMNS}")
        rows = list(reader)
    seen = set()
    for row in rows:
        if row["id"] in seen:
            raise FaultError(f"{path}: fault {row['id']} is listed twice")
        seen.add(row["id"])
        if row["status"] not in STATUSES:
            raise FaultError(f"{path}: fault {row['id']} has the status {row['status']!r}")
        if row["status"] != "drawn" and not row["reason"]:
            raise FaultError(f"{path}: fault {row['id']} is {row['status']} without a reason")
        if digest(row["anchor"]) != row["hash"]:
            raise FaultError(f"{path}: the anchor of {row['id']} does not match its hash")
    return rows


def write_table(rows, path=TABLE):
    with path.open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({column: row.get(column, "") for column in COLUMNS})


# finding a fault's line again

def locate(row, root):
    """The 0-based index of the row's line in its file under root; exactly one line must match."""
    path = Path(root) / row["file"]
    if not path.is_file():
        raise FaultError(f"{row['id']}: {row['file']} is missing")
    text = path.read_text()
    lines = text.split("\n")
    found = [index for index, line in enumerate(lines) if line.strip() == row["anchor"]]
    matches = found
    if len(found) > 1:
        scopes = scopes_of(row["file"], text)
        matches = [index for index in found if scopes[index + 1] == row["scope"]]
    if len(matches) != 1:
        if not found:
            where = "not found"
        else:
            where = f"found {len(found)} times, {len(matches)} of them in {row['scope']}"
        raise FaultError(f"{row['id']}: anchor {row['anchor']!r} in {row['file']} is {where}; "
                         f"move the fault to its line with draw.py reanchor")
    return matches[0], lines


def plant(row, root):
    """Rewrites the row's line in the copy under root; returns the line number."""
    index, lines = locate(row, root)
    line = lines[index]
    indent = line[:len(line) - len(line.lstrip())]
    lines[index] = (indent + row["rewritten"]) if row["rewritten"] else ""
    if lines[index] == line:
        raise FaultError(f"{row['id']}: the rewritten line equals the original")
    text = "\n".join(lines)
    path = Path(root) / row["file"]
    if language_of(row["file"]) == "python" and not python_builds(text):
        raise NotBuilt(f"{row['id']}: {row['file']} does not compile with the fault")
    path.write_text(text)
    return index + 1
