#!/usr/bin/env python3
"""Runs the L2 slice testbench once for each run, judges each log as signoff does, and sums coverage."""

import argparse
import concurrent.futures
import importlib.util
import pathlib
import sys

TIME_LIMIT_S = 40

# the CPU core bench's runner judges logs and reads coverage the same way
_spec = importlib.util.spec_from_file_location("cpu_runs", pathlib.Path(__file__).resolve().parent.parent / "cpu" / "runs.py")
cpu_runs = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(cpu_runs)
cpu_runs.RTL_FOLDERS = ("rtl/l2/", "rtl/cpu/")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--bench", required=True, type=pathlib.Path)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--period", default="1.9", help="slice clock period added last, as signoff adds it")
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--expect-fail", action="store_true", help="every run must fail (planted faults)")
    parser.add_argument("runs", nargs="+")
    options = parser.parse_args()

    if not options.bench.is_file():
        sys.exit(f"no bench at {options.bench}")
    options.folder.mkdir(parents=True, exist_ok=True)
    for old in options.folder.glob("*.dat"):
        old.unlink()
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda name: cpu_runs.run(options.bench.resolve(), options.folder, name, options.coverage,
                                                          options.period), options.runs))

    print(f"{'run':40} {'verdict':10} {'cpu s':>7} {'cycles':>8}")
    for name, outcome, seconds, cycles in results:
        print(f"{name:40} {outcome[:100]:10} {seconds:7.2f} {cycles:>8}")
    total = sum(seconds for _, _, seconds, _ in results)
    print(f"{'total':40} {'':10} {total:7.2f}")
    if options.expect_fail:
        missed = [name for name, outcome, _, _ in results if outcome == "pass"]
        if missed:
            sys.exit("planted faults not caught: " + ", ".join(missed))
        return
    failed = [name for name, outcome, _, _ in results if outcome != "pass"]

    if options.coverage:
        table = cpu_runs.coverage(options.folder)
        if not table:
            sys.exit("no coverage points of the RTL were recorded")
        sums = [sum(column) for column in zip(*table.values())]
        print(f"\n{'module':16} {'lines':>14} {'branches':>14}")
        for module, (line_hit, line_all, branch_hit, branch_all) in [*table.items(), ("all", sums)]:
            print(f"{module:16} {line_hit:5}/{line_all:<5} {100 * line_hit / max(line_all, 1):5.1f}% "
                  f"{branch_hit:5}/{branch_all:<5} {100 * branch_hit / max(branch_all, 1):5.1f}%")
    elif total > TIME_LIMIT_S:
        failed.append(f"total {total:.1f} s over {TIME_LIMIT_S} s")
    if failed:
        sys.exit("failed: " + ", ".join(failed))


if __name__ == "__main__":
    main()
