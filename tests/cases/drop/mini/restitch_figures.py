#!/usr/bin/env python3
"""The restitch's own figures from its report, failing when no kept flop stayed on its old chain in order."""
import argparse
import json
import os
import sys


def fail(message):
    print(f"restitch figures: FAIL: {message}", flush=True)
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the drop's stitch stage")
    parser.add_argument("--scandef", required=True, help="the previous SCANDEF that the restitch was given")
    parser.add_argument("--out", required=True, help="text copy of the figures")
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            report = json.load(stream)
    except OSError as error:
        return fail(f"cannot read {args.report}: {error.strerror}")
    except ValueError as error:
        return fail(f"{args.report} is not JSON: {error}")

    summary = report.get("summary", {})
    section = report.get("restitch")
    if summary.get("command") != "restitch" or not isinstance(section, dict):
        return fail(f"{args.report} is the report of {summary.get('command', 'no command')}, not of a restitch")
    names = ("kept", "kept_in_order", "removed", "new", "regrouped", "flops_moved", "runs", "runs_split")
    figures = {name: section.get(name) for name in names}
    unread = [name for name, value in figures.items() if not isinstance(value, int) or isinstance(value, bool)]
    if unread or not isinstance(section.get("chains"), list) or not isinstance(section.get("previous"), dict):
        return fail(f"{args.report}: the restitch section lacks {', '.join(unread) or 'its chains or previous files'}")

    previous = section["previous"].get("scandef")
    if previous != os.path.abspath(args.scandef):
        return fail(f"the restitch read {previous}, not {os.path.abspath(args.scandef)}")

    lines = [f"previous SCANDEF {previous}",
             f"{summary.get('N')} flops on {summary.get('C')} chains of at most {summary.get('L')}, "
             f"{summary.get('latches_added')} lockup latches, {summary.get('flops_left_off')} left off"]
    lines += [f"{name.replace('_', ' ')}: {value}" for name, value in figures.items()]
    lines.append("chain previous kept removed moved-out moved-in new length")
    for row in section["chains"]:
        lines.append(" ".join(str(row.get(field)) for field in
                              ("chain", "previous_length", "kept", "removed", "moved_out", "moved_in", "new", "length")))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)

    if figures["kept_in_order"] <= 0:
        return fail("no kept flop is on its old chain in order")
    if figures["kept_in_order"] > figures["kept"]:
        return fail(f"{figures['kept_in_order']} flops in order, but only {figures['kept']} kept")
    print(f"restitch figures: pass ({figures['kept_in_order']} of {figures['kept']} kept flops in order)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
