#!/usr/bin/env python3
"""Stability figures of restitched branches side by side, from the restitch section of each stitch report."""
import argparse
import json
import os
import sys
from pathlib import Path

ROWS = [
    ("kept", "flops kept"),
    ("kept_in_order", "kept flops on their old chain in order"),
    ("kept_in_order_share", "share in order (%)"),
    ("runs", "kept runs"),
    ("runs_split", "runs split"),
    ("flops_moved", "flops moved between chains"),
    ("new", "new flops"),
    ("regrouped", "regrouped flops"),
    ("removed", "removed flops"),
]


def fail(message):
    raise SystemExit(f"restitch_table: {message}")


def counts(path, section, flops_to_chain):
    figures = {}
    for key, _ in ROWS:
        value = section.get(key)
        if key == "kept_in_order_share":
            if isinstance(value, bool) or not isinstance(value, (int, float)) or not 0 <= value <= 1:
                fail(f"{path}: kept_in_order_share is not a share: {value!r}")
        elif isinstance(value, bool) or not isinstance(value, int) or value < 0:
            fail(f"{path}: the restitch section has no count {key}")
        figures[key] = value

    if figures["kept_in_order"] > figures["kept"] or figures["runs_split"] > figures["runs"] \
            or figures["flops_moved"] > figures["kept"]:
        fail(f"{path}: the figures do not add up: {figures}")

    # every previous flop is kept, regrouped or removed, and the flops to chain are kept, regrouped or new
    previous = section.get("previous")
    listed = previous.get("flops") if isinstance(previous, dict) else None
    if isinstance(listed, bool) or not isinstance(listed, int):
        fail(f"{path}: the restitch section does not count the previous flops")
    if figures["kept"] + figures["regrouped"] + figures["removed"] != listed:
        fail(f"{path}: the figures do not add up: {figures['kept']} kept, {figures['regrouped']} regrouped and "
             f"{figures['removed']} removed are not the {listed} previous flops")
    if isinstance(flops_to_chain, bool) or not isinstance(flops_to_chain, int):
        fail(f"{path}: the summary has no N")
    if figures["kept"] + figures["regrouped"] + figures["new"] != flops_to_chain:
        fail(f"{path}: the figures do not add up: {figures['kept']} kept, {figures['regrouped']} regrouped and "
             f"{figures['new']} new are not the {flops_to_chain} flops to chain")

    # the tool rounds the share to four places
    if figures["kept"] and figures["kept_in_order_share"] != round(figures["kept_in_order"] / figures["kept"], 4):
        fail(f"{path}: kept_in_order_share {figures['kept_in_order_share']} is not "
             f"{figures['kept_in_order']} / {figures['kept']}")
    return figures


def read(path, previous):
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        fail(f"no restitch report {path}: {error.strerror}")
    except ValueError as error:
        fail(f"{path} is not JSON: {error}")
    if not isinstance(report, dict):
        fail(f"{path} is no ndft report")
    summary = report.get("summary")
    command = summary.get("command") if isinstance(summary, dict) else None
    section = report.get("restitch")
    if command != "restitch" or not isinstance(section, dict):
        fail(f"{path} is the report of {command or 'no command'}, not of a restitch")

    # a report of a restitch from other files than the release's is stale
    if previous is not None:
        files = section.get("previous")
        if not isinstance(files, dict):
            fail(f"{path}: the restitch section does not name its previous files")
        for key, name in (("scandef", "scan.def"), ("stil", "scan.stil")):
            expected = os.path.abspath(previous / name)
            if files.get(key) != expected:
                fail(f"{path}: the restitch read {files.get(key)}, not {expected}")
    return counts(path, section, summary.get("N"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="NAME=REPORT, the report.json of a branch's stitch stage")
    parser.add_argument("--previous", type=Path,
                        help="folder of the scan.def and scan.stil that every restitch must have read")
    arguments = parser.parse_args()

    names, table = [], {}
    for entry in arguments.reports:
        name, _, path = entry.partition("=")
        if not name or not path:
            fail(f"give NAME=REPORT, not {entry}")
        names.append(name)
        table[name] = read(Path(path), arguments.previous)

    print("| figure | " + " | ".join(names) + " |")
    print("|---|" + "---:|" * len(names))
    for key, label in ROWS:
        if key == "kept_in_order_share":
            cells = [f"{100 * table[name][key]:.2f}" for name in names]
        else:
            cells = [f"{table[name][key]:,}" for name in names]
        print(f"| {label} | " + " | ".join(cells) + " |")
    if arguments.previous is not None:
        print()
        print(f"Every branch was restitched from `{os.path.abspath(arguments.previous)}`.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
