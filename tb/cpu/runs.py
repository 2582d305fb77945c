#!/usr/bin/env python3
"""Runs the CPU core testbench once for each run, judges each log as signoff does, and sums coverage."""

import argparse
import collections
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

TIME_LIMIT_S = 40
RTL_FOLDERS = ("rtl/cpu/",)


def verdict(output, code):
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, 1, flags=re.M)[0]
    lines = [line.strip() for line in body.split("\n")
             if line.strip() and not re.match(r"FIGURE |- (Verilator|S i m|.*: Verilog )", line)]
    if "BENCH FAIL" in output:
        return "fail: " + next((line for line in lines if re.search(r"error|fail|mismatch|expect", line, re.I)), "BENCH FAIL")
    stop = re.search(r"%(?:Error|Fatal).*", output)
    if stop or code:
        return f"fail: {stop[0] if stop else f'exit status {code}'}"
    if lines[-1:] != ["BENCH PASS"]:
        return f"fail: last line {lines[-1]!r}" if lines else "fail: no verdict"
    return "pass"


def run(bench, folder, name, coverage, period):
    args = ["+" + word for word in name.split("+")]
    if coverage:
        args.append(f"+verilator+coverage+file+{folder}/{name}.dat")
    log = folder / f"run.{name}.log"
    start = time.time()
    done = subprocess.run(["prlimit", "--fsize=50000000", str(bench), "+verilator+seed+1", *args, f"+period_ns={period}"],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace", timeout=600)
    log.write_text(done.stdout)
    cpu = re.search(r"^- Verilator: cpu ([\d.]+) s", done.stdout[-2000:], re.M)
    cycles = re.findall(r"^FIGURE cycles (\d+)", done.stdout, re.M)
    return name, verdict(done.stdout, done.returncode), float(cpu[1]) if cpu else time.time() - start, cycles[-1] if cycles else ""


def coverage(folder):
    """{module: [lines hit, lines, branches hit, branches]} from every run's data."""
    points = collections.Counter()
    for data in sorted(folder.glob("*.dat")):
        for key, count in re.findall(r"^C '(.*)' (\d+)$", data.read_text(errors="replace"), re.M):
            points[key] += int(count)
    lines, branches = collections.defaultdict(dict), collections.defaultdict(dict)
    for key, count in points.items():
        fields = dict(field.split("\2", 1) for field in key.split("\1")[1:])
        if fields.get("t") not in ("line", "branch") or not fields["f"].startswith(RTL_FOLDERS):
            continue
        module = re.sub(r"_+_(?:[A-Z]|pi\d).*|_$", "", fields["page"].partition("/")[2])
        spans = [[int(end) for end in span.split("-")] for span in fields.get("S", "").split(",") if span]
        for number in (at for span in spans for at in range(span[0], span[-1] + 1)):
            place = (fields["f"], number)
            lines[module][place] = lines[module].get(place, False) or count > 0
        if fields["o"] != "block":
            place = (fields["f"], fields["l"], fields["n"], fields["o"])
            branches[module][place] = branches[module].get(place, False) or count > 0
    with open(folder / "uncovered.txt", "w") as listing:
        for module in sorted(lines):
            for (file, number), hit in sorted(lines[module].items()):
                if not hit:
                    listing.write(f"{file}:{number}\t{module}\tline\n")
            for (file, number, column, what), hit in sorted(branches[module].items()):
                if not hit:
                    listing.write(f"{file}:{number}\t{module}\t{what}\n")
    return {module: [sum(lines[module].values()), len(lines[module]),
                     sum(branches[module].values()), len(branches[module])] for module in sorted(lines)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--bench", required=True, type=pathlib.Path)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--period", default="1.0", help="core clock period added last, as signoff adds it")
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("runs", nargs="+")
    options = parser.parse_args()

    options.folder.mkdir(parents=True, exist_ok=True)
    for old in options.folder.glob("*.dat"):
        old.unlink()
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda name: run(options.bench.resolve(), options.folder, name, options.coverage, options.period),
                                options.runs))

    print(f"{'run':40} {'verdict':10} {'cpu s':>7} {'cycles':>8}")
    for name, outcome, seconds, cycles in results:
        print(f"{name:40} {outcome[:60]:10} {seconds:7.2f} {cycles:>8}")
    total = sum(seconds for _, _, seconds, _ in results)
    print(f"{'total':40} {'':10} {total:7.2f}")
    failed = [name for name, outcome, _, _ in results if outcome != "pass"]

    if options.coverage:
        table = coverage(options.folder)
        if not table:
            sys.exit("no coverage points of the RTL were recorded")
        sums = [sum(column) for column in zip(*table.values())]
        print(f"\n{'module':16} {'lines':>14} {'branches':>14}")
        for module, (line_hit, line_all, branch_hit, branch_all) in [*table.items(), ("all", sums)]:
            print(f"{module:16} {line_hit:5}/{line_all:<5} {100 * line_hit / max(line_all, 1):3.0f}% "
                  f"{branch_hit:5}/{branch_all:<5} {100 * branch_hit / max(branch_all, 1):3.0f}%")
    elif total > TIME_LIMIT_S:
        failed.append(f"total {total:.1f} s over {TIME_LIMIT_S} s")
    if failed:
        sys.exit("failed: " + ", ".join(failed))


if __name__ == "__main__":
    main()
