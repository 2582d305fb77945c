#!/usr/bin/env python3
"""Content stamp of one flow stage: the settings ORFS gives the stage and the files they name.

The stamp file is rewritten only when its content changes, so make redoes a stage when its inputs change
and never because a checkout gave the sources new dates.
"""

import argparse
import hashlib
import os
import subprocess
import sys
from pathlib import Path

import yaml

# the design config is read through the settings it exports
NOT_HASHED = {"DESIGN_CONFIG"}

# make bookkeeping and settings that change no result
IGNORED = {
    "COMMAND_LINE_ARGS", "ISSUE_VARIABLES", "ISSUE_VARIABLES_NAMES", "UNSET_VARIABLES_NAMES",
    "MAKEFILE_LIST", "MAKEFLAGS", "MAKEOVERRIDES", "MFLAGS", "MAKELEVEL", "SHELL", ".SHELLFLAGS",
    "NUM_CORES", "OPENROAD_ARGS", "OPENROAD_CMD", "OPENROAD_NO_EXIT_CMD", "OPENROAD_GUI_CMD",
    "RESULTS_ODB", "RESULTS_DEF", "RESULTS_GDS", "RESULTS_OAS", "RESULTS_V",
    "TIME_BIN", "TIME_CMD", "TIME_TEST", "STDBUF_CMD", "QT_QPA_PLATFORM",
    "KLAYOUT_CMD", "KLAYOUT_VERSION", "KLAYOUT_ENV_VAR_IN_PATH", "KLAYOUT_ENV_VAR_IN_PATH_VERSION",
    "PRIVATE_DIR", "TCLLIBPATH",
}


def file_digest(path, cache):
    stat = path.stat()
    key = str(path)
    entry = cache.get(key)
    if entry and entry[0] == stat.st_mtime_ns and entry[1] == stat.st_size:
        return entry[2]
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    cache[key] = (stat.st_mtime_ns, stat.st_size, digest.hexdigest())
    return cache[key][2]


# read by detail_route.tcl alone, though variables.yaml gives them no stage
ROUTE_ONLY = {"OR_SEED", "OR_K"}


def other_stage_variables(stage):
    """Names that ORFS erases before this stage, because variables.yaml gives them to other stages only."""
    with open(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "scripts" / "variables.yaml") as handle:
        variables = yaml.safe_load(handle)
    names = set()
    for name, entry in variables.items():
        stages = entry.get("stages") if isinstance(entry, dict) else None
        if stages and "All stages" not in stages and stage not in stages:
            names.add(name)
    if stage != "route":
        names |= ROUTE_ONLY
    return names


def orfs_settings(command):
    result = subprocess.run(command, capture_output=True, check=False)
    if result.returncode != 0:
        sys.stderr.write(result.stderr.decode(errors="replace"))
        raise SystemExit(f"stamp: the ORFS settings could not be read: {' '.join(command)}")
    environment = {}
    for entry in result.stdout.split(b"\0"):
        name, _, value = entry.decode(errors="replace").partition("=")
        if name:
            environment[name] = value
    if "ISSUE_VARIABLES_NAMES" not in environment:
        raise SystemExit("stamp: the ORFS settings lack ISSUE_VARIABLES_NAMES")
    names = set(environment["ISSUE_VARIABLES_NAMES"].split())
    return {name: environment[name] for name in names if name in environment}


def tool_versions():
    lines = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        result = subprocess.run(command, capture_output=True, text=True, check=False)
        if result.returncode != 0:
            raise SystemExit(f"stamp: {command[0]} did not give its version")
        lines.append(result.stdout.strip().splitlines()[-1])
    return lines


def write_atomic(path, text):
    partial = path.with_name(f"{path.name}.{os.getpid()}")
    partial.write_text(text)
    partial.replace(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=Path, help="stamp file")
    parser.add_argument("--stage", help="ORFS stage whose variables count (synth, floorplan, place, cts, grt, route, final)")
    parser.add_argument("--build", type=Path, action="append", default=[],
                        help="build folder: files under it are products that make tracks by date")
    parser.add_argument("--file", type=Path, action="append", default=[], help="further input file")
    parser.add_argument("--value", action="append", default=[], help="further setting, NAME=VALUE")
    parser.add_argument("command", nargs="*", help="make command that prints the ORFS environment")
    arguments = parser.parse_args()

    settings = orfs_settings(arguments.command) if arguments.command else {}
    if arguments.stage:
        for name in other_stage_variables(arguments.stage):
            settings.pop(name, None)
    for name in IGNORED:
        settings.pop(name, None)
    for value in arguments.value:
        name, _, text = value.partition("=")
        settings[name] = text

    builds = [build.resolve() for build in arguments.build]
    cache_path = arguments.out.parent / ".file-digests"
    cache = {}
    if cache_path.exists():
        for line in cache_path.read_text().splitlines():
            key, mtime, size, digest = line.rsplit(" ", 3)
            cache[key] = (int(mtime), int(size), digest)

    lines = [f"tool {version}" for version in tool_versions()]
    files = set()
    for name in sorted(settings):
        lines.append(f"{name}={settings[name]}")
        if name in NOT_HASHED:
            continue
        for token in settings[name].split():
            path = Path(token)
            if path.is_absolute() and path.is_file():
                resolved = path.resolve()
                if not any(resolved.is_relative_to(build) for build in builds):
                    files.add(resolved)
    for path in arguments.file:
        if not path.is_file():
            raise SystemExit(f"stamp: no input file {path}")
        files.add(path.resolve())
    for path in sorted(files):
        lines.append(f"file {path} {file_digest(path, cache)}")

    text = "\n".join(lines) + "\n"
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    write_atomic(cache_path, "".join(f"{key} {entry[0]} {entry[1]} {entry[2]}\n" for key, entry in sorted(cache.items())))
    listing = arguments.out.with_suffix(".inputs")
    digest = hashlib.sha256(text.encode()).hexdigest() + "\n"
    if not arguments.out.exists() or arguments.out.read_text() != digest:
        write_atomic(listing, text)
        write_atomic(arguments.out, digest)
        print(f"stamp: {arguments.out.name} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
