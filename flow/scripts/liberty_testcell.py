#!/usr/bin/env python3
"""Write run-time copies of the asap7 SEQ Liberty files in which every SDFH and SDFL cell has a test_cell group.

OpenROAD's stitcher takes only cells whose Liberty describes their scan function, and the kit's files do not.
"""

import argparse
import gzip
import re
import sys
import tempfile
from pathlib import Path

SCAN_CELL = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_[A-Z]+$")
CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
PIN_HEADER = re.compile(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
FLOP_GROUP = re.compile(r'\bff\s*\([^)]*\)\s*\{([^}]*)\}')
CLOCKED_ON = re.compile(r'clocked_on\s*:\s*"([^"]*)"')
SCAN_PINS = {"CLK", "D", "SE", "SI", "QN"}

TEST_CELL = """    test_cell () {{
      pin (CLK) {{
        direction : input;
      }}
      pin (D) {{
        direction : input;
      }}
      pin (SE) {{
        direction : input;
        signal_type : test_scan_enable;
      }}
      pin (SI) {{
        direction : input;
        signal_type : test_scan_in;
      }}
      ff (IQ, IQN) {{
        clocked_on : "{clock}";
        next_state : "D";
      }}
      pin (QN) {{
        direction : output;
        function : "IQN";
        signal_type : test_scan_out_inverted;
      }}
    }}
"""


class LibertyError(Exception):
    pass


def read_text(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data.decode("utf-8")


def group_end(lines, start):
    """Index of the line that closes the group opened on lines[start], skipping comments and strings."""
    depth = 0
    in_comment = False
    for index in range(start, len(lines)):
        line = lines[index]
        position = 0
        in_string = False
        while position < len(line):
            if in_comment:
                close = line.find("*/", position)
                if close < 0:
                    break
                in_comment = False
                position = close + 2
                continue
            character = line[position]
            if in_string:
                if character == '"':
                    in_string = False
            elif line.startswith("/*", position):
                in_comment = True
                position += 2
                continue
            elif character == '"':
                in_string = True
            elif character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    return index
            position += 1
    raise LibertyError(f"group opened on line {start + 1} is never closed")


def add_test_cells(text, source):
    lines = text.splitlines(keepends=True)
    output = []
    cells = []
    index = 0
    while index < len(lines):
        match = CELL_HEADER.match(lines[index])
        if not match or not SCAN_CELL.match(match.group(1)):
            output.append(lines[index])
            index += 1
            continue

        name = match.group(1)
        end = group_end(lines, index)
        body = "".join(lines[index:end + 1])
        if "test_cell" in body:
            raise LibertyError(f"{source}: {name} already has a test_cell group")
        missing = SCAN_PINS - set(PIN_HEADER.findall(body))
        if missing:
            raise LibertyError(f"{source}: {name} lacks the pins {' '.join(sorted(missing))}")
        flops = FLOP_GROUP.findall(body)
        if len(flops) != 1:
            raise LibertyError(f"{source}: {name} has {len(flops)} ff groups, expected one")
        clock = CLOCKED_ON.search(flops[0])
        expected = "CLK" if name.startswith("SDFH") else "!CLK"
        if not clock or clock.group(1).replace(" ", "") != expected:
            found = clock.group(1) if clock else "nothing"
            raise LibertyError(f"{source}: {name} is clocked on {found}, expected {expected}")

        output.append(lines[index])
        output.append(TEST_CELL.format(clock=expected))
        output.extend(lines[index + 1:end + 1])
        cells.append(name)
        index = end + 1

    if not cells:
        raise LibertyError(f"{source}: no SDFH or SDFL cell found")
    return "".join(output), cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=Path, help="folder for the copies")
    parser.add_argument("liberty", nargs="+", type=Path, help="SEQ Liberty files of the kit")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    try:
        for source in arguments.liberty:
            if not source.is_file():
                raise LibertyError(f"{source}: no such file")
            text, cells = add_test_cells(read_text(source), source)
            target = arguments.out / source.name.removesuffix(".gz")
            # the stitches of one work folder's branches can write the same copy at once, so each writer
            # fills a partial file of its own and renames it over the copy, which a reader sees whole
            with tempfile.NamedTemporaryFile("w", dir=arguments.out, prefix=target.name + ".",
                                             suffix=".partial", delete=False) as partial:
                partial.write(f"/* generated by flow/scripts/liberty_testcell.py from {source.name} */\n" + text)
            Path(partial.name).chmod(0o644)
            Path(partial.name).replace(target)
            print(f"{target}: test_cell in {len(cells)} cells")
    except LibertyError as error:
        print(f"liberty_testcell: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
