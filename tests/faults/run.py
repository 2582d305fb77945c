#!/usr/bin/env python3
"""Plants each drawn fault in a copy of the project and runs the check that must catch it."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mutate  # noqa: E402
from mutate import FaultError, NotBuilt  # noqa: E402

ROOT = mutate.ROOT
BUILD = ROOT / "build" / "faults"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PYTHON = sys.executable or "python3"


class Result:
    """What a check gave on one copy: state is ran, crashed or not built; items map a name to
    pass, fail or other."""

    def __init__(self, state, items=None, detail=""):
        self.state = state
        self.items = items or {}
        self.detail = detail

    def passing(self):
        return {name for name, status in self.items.items() if status == "pass"}

    def record(self):
        return {"state": self.state, "items": self.items, "detail": self.detail}


def run_logged(command, cwd, log, timeout, env=None):
    """Runs a command with its output in log; returns the exit status, or None on a time-out."""
    with open(log, "a") as stream:
        stream.write(f"$ {' '.join(command)}\n")
        stream.flush()
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                       env=env or os.environ.copy(), start_new_session=True)
        except OSError as error:
            stream.write(f"cannot start: {error}\n")
            return None
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            stream.write(f"killed after {timeout} s\n")
            return None


# checks

class UnitTests:
    name = "pytest tests/unit"
    timeout = 3600

    def run(self, copy, log, passing, cores):
        outcomes = copy / "build" / "faults-outcomes.json"
        outcomes.parent.mkdir(parents=True, exist_ok=True)
        env = os.environ.copy()
        env.pop("NDFT_CACHE", None)
        env.pop("NDFT_UNIT_ENGINE", None)
        env["FAULTS_OUTCOMES"] = str(outcomes)
        env["PYTHONPATH"] = str(copy / "tests" / "faults")
        env["PYTHONDONTWRITEBYTECODE"] = "1"
        command = [PYTHON, "-m", "pytest", "-q", "-p", "outcomes"]
        # a faulted copy runs only what passed on the clean one, and stops at the first failure
        command += ["tests/unit"] if passing is None else ["-x"] + sorted(passing)
        status = run_logged(command, copy, log, self.timeout, env)
        if status is None:
            return Result("crashed", detail=f"no result within {self.timeout} s")
        if status not in (0, 1) or not outcomes.exists():
            return Result("crashed", detail=f"pytest exit status {status}")
        recorded = json.loads(outcomes.read_text())["outcomes"]
        items = {name: {"passed": "pass", "failed": "fail", "error": "fail"}.get(outcome, "other")
                 for name, outcome in recorded.items()}
        if not items:
            return Result("crashed", detail="pytest ran no test")
        return Result("ran", items)


class Bench:
    name = "tb/cpu bench"
    timeout = 1800
    configs = ("full", "reduced")

    def run(self, copy, log, passing, cores):
        command = ["make", "-k", "-f", "tb/cpu/bench.mk", "tb-cpu", f"TB_CPU_JOBS={cores}", f"FLOW_HOME={FLOW_HOME}"]
        status = run_logged(command, copy, log, self.timeout)
        if status is None:
            return Result("crashed", detail=f"no result within {self.timeout} s")
        missing = [config for config in self.configs if not (copy / "build" / "tb" / config / "bench").exists()]
        if missing:
            return Result("not built", detail=f"no {' or '.join(missing)} bench was built")
        items = {}
        for config in self.configs:
            for path in sorted((copy / "build" / "tb" / config).glob("run.*.log")):
                text = path.read_text(errors="replace")
                name = f"{config}:{path.name[4:-4]}"
                if "BENCH FAIL" in text:
                    items[name] = "fail"
                elif "BENCH PASS" in text and not re.search(r"^%(Error|Fatal)", text, re.M):
                    items[name] = "pass"
                else:
                    items[name] = "other"
        if not items:
            return Result("crashed", detail="the bench left no run log")
        return Result("ran", items)


class FlowToStitch:
    """The block's flow through the stock stitch; a flow that stops on one of the project's own
    guards (FLW-9xx) is a catch, one that stops otherwise does not build. Signoff's early checks then
    judge the stitched database where the block has a signoff configuration."""

    timeout = 5400

    def __init__(self, block, work, signoff=None, database=None, defines=()):
        self.block = block
        self.name = f"{block} flow to stitch"
        self.work = work
        self.signoff = signoff
        self.database = database
        self.defines = [item for define in defines for item in ("-D", define)]

    def run(self, copy, log, passing, cores):
        if self.signoff is not None and not (copy / self.signoff).exists():
            return Result("crashed", detail=f"{self.signoff} is missing")
        command = ["make", "-f", "flow/flow.mk", f"{self.block}-base-stitch", f"FLOW_CORES={cores}",
                   f"FLOW_HOME={FLOW_HOME}"]
        status = run_logged(command, copy, log, self.timeout)
        if status is None:
            return Result("crashed", detail=f"no result within {self.timeout} s")
        if status != 0:
            guards = set()
            texts = [Path(log)] + sorted((copy / "build" / self.work / "logs").rglob("*.log"))
            for path in texts:
                guards.update(re.findall(r"\[ERROR (FLW-0*9\d\d)\]", path.read_text(errors="replace")))
            if guards:
                return Result("ran", {f"flow guard {guard}": "fail" for guard in sorted(guards)} | {"flow": "fail"})
            return Result("not built", detail=f"the flow stopped with status {status} on no guard of its own")
        items = {"flow": "pass"}
        if self.signoff is None:
            return Result("ran", items)
        status = run_logged(["signoff", "run", self.signoff, *self.defines, "--early", self.database], copy, log,
                            self.timeout)
        reports = sorted((copy / "build" / "signoff").glob("*.early/report.json"))
        if status not in (0, 1) or len(reports) != 1:
            return Result("crashed", detail=f"signoff exit status {status}, {len(reports)} early reports")
        report = json.loads(reports[0].read_text())
        for check, record in report["checks"].items():
            entries = record.get("items") or [{"name": "", "status": record.get("status")}]
            for entry in entries:
                name = f"signoff {check}" + (f"/{entry['name']}" if entry["name"] else "")
                items[name] = {"pass": "pass", "fail": "fail"}.get(entry.get("status"), "other")
        return Result("ran", items)


CHECKS = {check.name: check for check in (
    UnitTests(),
    Bench(),
    FlowToStitch("mini", "mini", "signoff/mini.toml", "build/mini/results/asap7/mini/base/3_place.odb"),
    FlowToStitch("cpu-reduced", "cpu/reduced", "signoff/cpu.toml",
                 "build/cpu/reduced/results/asap7/cpu_core/base/3_place.odb", defines=["config=reduced"]),
)}


# copies, all taken from one snapshot so that work going on in the checkout cannot split them

SNAPSHOT = BUILD / "snapshot"
FILES = []


def take_snapshot():
    FILES[:] = mutate.project_files()
    copy_tree(ROOT, SNAPSHOT)


def copy_tree(source, destination):
    if destination.exists():
        shutil.rmtree(destination)
    for name in FILES:
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source / name, target)


def copy_project(destination):
    copy_tree(SNAPSHOT, destination)


def tree_digest():
    digest = hashlib.sha256()
    for name in FILES:
        if name.startswith("tests/faults/"):
            continue
        digest.update(name.encode() + b"\0" + (SNAPSHOT / name).read_bytes() + b"\0")
    return digest.hexdigest()


def slug(text):
    return re.sub(r"[^A-Za-z0-9]+", "-", text).strip("-")


def clean_run(check, cores, fresh):
    """The check on a clean copy, reused while the project's files are unchanged."""
    record = BUILD / "clean" / f"{slug(check.name)}.json"
    tree = tree_digest()
    if record.exists() and not fresh:
        saved = json.loads(record.read_text())
        if saved.get("tree") == tree and saved.get("state") == "ran":
            return Result(saved["state"], saved["items"], saved["detail"])
    copy = BUILD / "clean" / slug(check.name)
    copy_project(copy)
    log = BUILD / "clean" / f"{slug(check.name)}.log"
    log.write_text("")
    result = check.run(copy, log, None, cores)
    record.write_text(json.dumps({"tree": tree, "check": check.name} | result.record(), indent=1))
    return result


def fault_run(row, clean, cores):
    """One fault: (caught, text)."""
    check = CHECKS[row["check"]]
    clean = clean.result()
    if clean.state != "ran":
        return False, f"the check {clean.state} on a clean copy: {clean.detail}"
    passing = clean.passing()
    if not passing:
        return False, "nothing of the check passes on a clean copy"

    copy = BUILD / row["id"]
    log = BUILD / f"{row['id']}.log"
    copy_project(copy)
    log.write_text(f"{row['id']}: {row['file']} {row['operator']}\n- {row['anchor']}\n+ {row['rewritten']}\n")
    try:
        line = mutate.plant(row, copy)
    except NotBuilt as error:
        return False, f"does not build ({error}); drop it and draw another"
    except FaultError as error:
        return False, f"cannot be planted: {error}"
    where = f"{row['file']}:{line} {row['operator']}"

    result = check.run(copy, log, passing, cores)
    if result.state == "not built":
        return False, f"{where}: does not build ({result.detail}); drop it and draw another"
    if result.state != "ran":
        return False, f"{where}: the check {result.state} ({result.detail}), which is no catch"
    caught = sorted(name for name in passing if result.items.get(name) == "fail")
    if caught:
        if len(caught) > 1:
            return True, f"{where}: {caught[0]} and {len(caught) - 1} more fail"
        return True, f"{where}: {caught[0]} fails"
    still = sum(1 for name in passing if result.items.get(name) == "pass")
    return False, f"{where}: missed, {still} of {len(passing)} items still pass"


def table_committed():
    path = str(mutate.TABLE.relative_to(ROOT))
    tracked = subprocess.run(["git", "cat-file", "-e", f"HEAD:{path}"], cwd=ROOT, capture_output=True)
    if tracked.returncode != 0:
        return False
    return subprocess.run(["git", "diff", "--quiet", "HEAD", "--", path], cwd=ROOT).returncode == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("faults", nargs="*", help="fault ids (default: every drawn row)")
    parser.add_argument("--jobs", type=int, default=2, help="checks run at once, one core each")
    parser.add_argument("--fresh", action="store_true", help="rerun the clean checks even if the files are unchanged")
    parser.add_argument("--draft", action="store_true", help="run a table that is not committed yet")
    options = parser.parse_args()

    try:
        rows = mutate.read_table()
    except FaultError as error:
        sys.exit(f"faults: {error}")
    if not options.draft and not table_committed():
        sys.exit(f"faults: {mutate.TABLE.relative_to(ROOT)} is not as last committed; "
                 "the table is committed before it is run (--draft runs it anyway)")
    if options.faults:
        unknown = set(options.faults) - {row["id"] for row in rows}
        if unknown:
            sys.exit(f"faults: no fault {', '.join(sorted(unknown))} in the table")
        rows = [row for row in rows if row["id"] in options.faults]
    drawn = [row for row in rows if row["status"] == "drawn"]
    for row in rows:
        if row["status"] != "drawn":
            print(f"{row['id']} {row['status']:8} not run: {row['reason']}")
    if not drawn:
        sys.exit("faults: no drawn fault to run")

    BUILD.mkdir(parents=True, exist_ok=True)
    take_snapshot()
    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max(options.jobs, 1)) as pool:
        # clean runs go first in the queue, so a fault waiting for its clean result never blocks one
        cleans = {}
        for name in sorted({row["check"] for row in drawn}):
            if name in CHECKS:
                cleans[name] = pool.submit(clean_run, CHECKS[name], 1, options.fresh)
        futures = []
        for row in drawn:
            if row["check"] not in CHECKS:
                futures.append((row, None))
            else:
                futures.append((row, pool.submit(fault_run, row, cleans[row["check"]], 1)))
        for row, future in futures:
            if future is None:
                caught, text = False, f"no check named {row['check']!r} exists yet"
            else:
                try:
                    caught, text = future.result()
                except Exception as error:  # a broken check is a failed fault, never a pass
                    caught, text = False, f"run.py failed: {error!r}"
            passed += caught
            failed += not caught
            print(f"{row['id']} {'caught' if caught else 'FAILED':6} [{row['check']}] {text}", flush=True)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
