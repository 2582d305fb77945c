#!/usr/bin/env python3
"""Draws lines for planted faults and keeps the fault table."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mutate  # noqa: E402
from mutate import FaultError  # noqa: E402

AREAS = ("tool", "flow", "design")


def candidates(area, taken, root=mutate.ROOT):
    """Every line of the area that some operator can rewrite and whose anchor finds it alone."""
    pool = []
    for name in mutate.project_files(root):
        if mutate.area_of(name) != area:
            continue
        text = (root / name).read_text()
        lines = text.split("\n")
        sites = mutate.sites_of(name, text)
        scopes = mutate.scopes_of(name, text)
        counts = {}
        for number, line in enumerate(lines, 1):
            counts.setdefault((line.strip(), scopes[number]), []).append(number)
        for number in sorted(sites):
            anchor = lines[number - 1].strip()
            if len(counts[(anchor, scopes[number])]) != 1 or (name, anchor) in taken:
                continue
            pool.append((name, number, scopes[number], anchor, sites[number]))
    return pool


def occurrence(site, sites):
    same = [other for other in sites if (other.operator, other.target, other.replacement) ==
            (site.operator, site.target, site.replacement)]
    same.sort(key=lambda other: other.start)
    return same.index(site) + 1


def rewritten(line, site):
    return site.apply(line).strip()


def draw_one(area, rng, taken, root=mutate.ROOT):
    pool = candidates(area, taken, root)
    while pool:
        name, number, scope, anchor, sites = pool.pop(rng.randrange(len(pool)))
        text = (root / name).read_text()
        lines = text.split("\n")
        line = lines[number - 1]
        remaining = list(sites)
        while remaining:
            operator = rng.choice(sorted({site.operator for site in remaining}))
            choices = [site for site in remaining if site.operator == operator]
            site = rng.choice(choices)
            remaining.remove(site)
            if mutate.language_of(name) == "python":
                trial = list(lines)
                trial[number - 1] = site.apply(line)
                if not mutate.python_builds("\n".join(trial)):
                    continue
            return {"area": area, "file": name, "scope": scope, "line": str(number), "anchor": anchor,
                    "hash": mutate.digest(anchor), "operator": operator, "target": site.target,
                    "replacement": site.replacement, "occurrence": str(occurrence(site, sites)),
                    "rewritten": rewritten(line, site), "check": mutate.check_for(name), "status": "drawn",
                    "reason": ""}
    raise FaultError(f"no line of the {area} area is left to draw")


def next_id(rows):
    numbers = [int(row["id"][1:]) for row in rows if row["id"][1:].isdigit()]
    return f"F{max(numbers, default=0) + 1:03d}"


def add_rows(rows, counts, seed):
    taken = {(row["file"], row["anchor"]) for row in rows}
    added = []
    for area in AREAS:
        rng = random.Random(f"{seed}:{area}:{len(rows)}")
        for _ in range(counts.get(area, 0)):
            row = draw_one(area, rng, taken)
            row["id"] = next_id(rows)
            row["seed"] = str(seed)
            taken.add((row["file"], row["anchor"]))
            rows.append(row)
            added.append(row)
    return added


def find(rows, fault):
    for row in rows:
        if row["id"] == fault:
            return row
    raise FaultError(f"no fault {fault} in the table")


def show(row):
    print(f"{row['id']} {row['area']:6} {row['file']}:{row['line']} {row['operator']} "
          f"[{row['check']}] {row['status']}")
    print(f"    - {row['anchor']}")
    print(f"    + {row['rewritten']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("draw", help="add rows drawn from each area")
    command.add_argument("--seed", type=int, required=True)
    for area in AREAS:
        command.add_argument(f"--{area}", type=int, default=0, metavar="N", help=f"rows from the {area} area")

    for name, text in (("equivalent", "mark a fault shown to be equivalent and draw another"),
                       ("drop", "mark a fault that does not build, or whose logic is deleted, and draw another")):
        command = commands.add_parser(name, help=text)
        command.add_argument("fault")
        command.add_argument("--reason", required=True)
        command.add_argument("--seed", type=int, required=True)

    command = commands.add_parser("reanchor", help="move a fault to its line's new place or text")
    command.add_argument("fault")
    command.add_argument("--file", help="the line's file, if it was renamed")
    command.add_argument("--line", type=int, required=True)
    command.add_argument("--occurrence", type=int)

    commands.add_parser("list", help="print the table and find every drawn row's line")

    options = parser.parse_args()
    try:
        rows = mutate.read_table()
        if options.command == "draw":
            added = add_rows(rows, {area: getattr(options, area) for area in AREAS}, options.seed)
            mutate.write_table(rows)
            for row in added:
                show(row)
        elif options.command in ("equivalent", "drop"):
            row = find(rows, options.fault)
            if row["status"] != "drawn":
                raise FaultError(f"{row['id']} is already {row['status']}")
            row["status"] = "equivalent" if options.command == "equivalent" else "dropped"
            row["reason"] = options.reason
            added = add_rows(rows, {row["area"]: 1}, options.seed)
            mutate.write_table(rows)
            for new in added:
                show(new)
        elif options.command == "reanchor":
            reanchor(rows, options)
            mutate.write_table(rows)
        else:
            for row in rows:
                show(row)
                if row["status"] == "drawn":
                    index, _ = mutate.locate(row, mutate.ROOT)
                    if str(index + 1) != row["line"]:
                        print(f"    now at line {index + 1}")
                else:
                    print(f"    {row['reason']}")
    except FaultError as error:
        sys.exit(f"draw: {error}")


def reanchor(rows, options):
    """The same fault on the line in its new place: same operator, target and replacement."""
    row = find(rows, options.fault)
    name = options.file or row["file"]
    if mutate.area_of(name) != row["area"]:
        raise FaultError(f"{name} is not in the {row['area']} area")
    text = (mutate.ROOT / name).read_text()
    lines = text.split("\n")
    if not 1 <= options.line <= len(lines):
        raise FaultError(f"{name} has no line {options.line}")
    line = lines[options.line - 1]
    sites = mutate.sites_of(name, text).get(options.line, [])
    same = sorted((site for site in sites if (site.operator, site.target, site.replacement) ==
                   (row["operator"], row["target"], row["replacement"])), key=lambda site: site.start)
    if not same:
        raise FaultError(f"{name}:{options.line} holds no {row['operator']} of {row['target']!r}; "
                         f"if the logic was deleted, drop the fault")
    wanted = options.occurrence or min(int(row["occurrence"]), len(same))
    if not 1 <= wanted <= len(same):
        raise FaultError(f"{name}:{options.line} has {len(same)} such sites")
    site = same[wanted - 1]
    scope = mutate.scopes_of(name, text)[options.line]
    anchor = line.strip()
    if sum(1 for other, other_scope in zip(lines, mutate.scopes_of(name, text)[1:])
           if other.strip() == anchor and other_scope == scope) != 1:
        raise FaultError(f"{name}:{options.line} is not the only line {anchor!r} in {scope}")
    row.update({"file": name, "scope": scope, "line": str(options.line), "anchor": anchor,
                "hash": mutate.digest(anchor), "occurrence": str(wanted), "rewritten": rewritten(line, site),
                "check": row["check"]})
    show(row)


if __name__ == "__main__":
    main()
