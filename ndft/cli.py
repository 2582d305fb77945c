import argparse
import importlib
import json
import os
import shutil
import subprocess
import sys
import tempfile
import time

from ndft import NdftError, __version__

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL_ENTRY = os.path.join(ROOT, "ndft", "tcl", "ndft.tcl")


class Parser(argparse.ArgumentParser):
    # usage errors take the same one-line form as every other error
    def error(self, message):
        raise NdftError(105, f"{self.prog}: {message}")


def _libraries(values):
    paths = []
    for value in values or []:
        paths.extend(value.split())
    return paths


# the engine

OUTPUTS = ("view.json", "edits.tcl", "changes.tcl", "scan.def", "scan.stil", "report.json", "report.txt", "plan.json")


def clear_outputs(out_dir, view):
    for name in OUTPUTS:
        path = os.path.join(out_dir, name)
        if os.path.isfile(path) and not os.path.samefile(path, view):
            os.remove(path)


def run_plan(args):
    from ndft import changes as changes_module
    from ndft import classify, clocks, lockup, plan as plan_module, report as report_module
    from ndft import scandef_writer, stil_writer, validate
    from ndft import view as view_module
    from ndft.liberty import Library

    timings = {}
    started = time.perf_counter()

    def lap(step):
        nonlocal started
        now = time.perf_counter()
        timings[step] = now - started
        started = now

    restitching = args.scandef is not None or args.stil is not None
    if restitching and (args.scandef is None or args.stil is None):
        raise NdftError(105, "plan: --scandef and --stil go together")
    if restitching:
        from ndft import restitch
        restitch.check_out_dir(args.out_dir, args.scandef, args.stil)

    view = view_module.load(args.view)
    paths = []
    for path in view.liberty:
        if not os.path.isabs(path) and not os.path.exists(path):
            path = os.path.join(os.path.dirname(os.path.abspath(args.view)), path)
        paths.append(path)
    library = Library.read(paths)
    lap("read")

    if restitching:
        from ndft.scandef_reader import ScanDef
        from ndft.stil_reader import Stil
        scandef = ScanDef.read(args.scandef)
        stil = Stil.read(args.stil)
        args.command = "restitch"

    validate.check_constraints(view, library)
    analysis = clocks.ClockAnalysis(view, library)
    flops, exclusions = classify.Classifier(view, library, analysis).run()
    validate.check_counts(view, flops)
    classify.check_scan_enable(view, library, flops)
    validate.check_arrivals(view, flops)
    lap("classify")

    if restitching:
        drop = restitch.prepare(view, flops, exclusions, scandef, stil)
        # the previous files have passed, so an earlier run's outputs can go
        clear_outputs(args.out_dir, args.view)
        plan = restitch.build(drop)
    else:
        plan = plan_module.build(view, flops)
    lap("plan")

    lockup.insert_latches(plan, view, library)
    validate.check_plan(plan, exclusions)
    if restitching:
        section = drop.figures(plan, os.path.abspath(args.scandef), os.path.abspath(args.stil))
        drop.check(plan, section)
    changes = changes_module.build(plan, view, library, command=args.command)
    stil_writer.annotate_inversions(plan)
    lap("connect")

    report = report_module.build(plan, exclusions, changes, view, library, args.command, timings)
    if restitching:
        report["restitch"] = section
    os.makedirs(args.out_dir, exist_ok=True)
    staging = tempfile.mkdtemp(prefix=".ndft-plan-", dir=args.out_dir)
    try:
        changes_module.write(changes, os.path.join(staging, "edits.tcl"))
        scandef_writer.write(plan, view.design, os.path.join(staging, "scan.def"))
        stil_writer.write(plan, view, os.path.join(staging, "scan.stil"), analysis.other_clock_ports)
        with open(os.path.join(staging, "plan.json"), "w") as stream:
            json.dump(plan_module.record(plan), stream, indent=1)
            stream.write("\n")
        lap("write")
        report["summary"]["step_seconds"] = {step: round(seconds, 3) for step, seconds in timings.items()}
        report_module.write(report, os.path.join(staging, "report.json"), os.path.join(staging, "report.txt"))
        if restitching:
            with open(os.path.join(staging, "report.txt"), "a") as stream:
                stream.write("\n" + restitch.text(section))
        for name in os.listdir(staging):
            os.replace(os.path.join(staging, name), os.path.join(args.out_dir, name))
    finally:
        shutil.rmtree(staging, ignore_errors=True)
    summary = report["summary"]
    if restitching:
        print(restitch.summary_line(report))
    else:
        print(f"ndft: {summary['N']} flops on {summary['C']} chains of at most {summary['L']}, "
              f"{summary['latches_added']} lockup latches, {summary['flops_left_off']} left off")
    return 0


# commands run inside openroad

def _tcl_word(value):
    text = str(value)
    return "{" + text + "}" if "{" not in text and "}" not in text else '"' + text + '"'


def _tcl_list(values):
    return "{" + " ".join(_tcl_word(value) for value in values) + "}"


def _read_design_line(args):
    line = f"ndft::read_design -db {_tcl_word(args.db)}"
    libraries = _libraries(getattr(args, "lib", None))
    if libraries:
        line += f" -lib {_tcl_list(libraries)}"
    if getattr(args, "sdc", None):
        line += f" -sdc {_tcl_word(args.sdc)}"
    return line


def run_openroad(body, out_db=None, name="ndft"):
    """Runs a Tcl body inside openroad; the output database is written only when every step passes."""
    openroad = os.environ.get("NDFT_OPENROAD") or shutil.which("openroad")
    if not openroad:
        raise NdftError(111, "openroad is not on PATH")
    partial = None
    lines = [f"source {_tcl_word(TCL_ENTRY)}", "ndft::cli {"]
    lines += ["  " + line for line in body]
    if out_db:
        partial = f"{out_db}.partial"
        lines.append(f"  write_db {_tcl_word(partial)}")
    lines += ["}", "exit 0"]

    handle, script = tempfile.mkstemp(prefix=f"ndft-{name}-", suffix=".tcl")
    with os.fdopen(handle, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    environment = dict(os.environ, NDFT_PYTHON=sys.executable)
    try:
        process = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", script],
                                 stderr=subprocess.PIPE, text=True, env=environment)
    finally:
        os.unlink(script)

    error_line = None
    for line in process.stderr.splitlines():
        if line.startswith("ndft: error NDFT-"):
            error_line = line
        else:
            print(line, file=sys.stderr)
    if process.returncode != 0 or error_line:
        if partial and os.path.exists(partial):
            os.unlink(partial)
        if error_line:
            print(error_line, file=sys.stderr)
            return 2
        if process.returncode == 1 and not out_db:
            return 1
        raise NdftError(111, f"openroad exited with status {process.returncode}")
    if partial:
        if not os.path.exists(partial):
            raise NdftError(111, f"openroad wrote no database {partial}")
        os.replace(partial, out_db)
    return 0


def run_stitch(args):
    body = [_read_design_line(args),
            f"ndft::stitch -constraints {_tcl_word(os.path.abspath(args.constraints))} "
            f"-out_dir {_tcl_word(os.path.abspath(args.out_dir))}"]
    return run_openroad(body, os.path.abspath(args.out_db), name="stitch")


def run_restitch(args):
    body = [_read_design_line(args),
            f"ndft::restitch -constraints {_tcl_word(os.path.abspath(args.constraints))} "
            f"-scandef {_tcl_word(os.path.abspath(args.scandef))} -stil {_tcl_word(os.path.abspath(args.stil))} "
            f"-out_dir {_tcl_word(os.path.abspath(args.out_dir))}"]
    return run_openroad(body, os.path.abspath(args.out_db), name="restitch")


def _platform_file(value, name, option):
    if value:
        path = value
    elif os.environ.get("PLATFORM_DIR"):
        path = os.path.join(os.environ["PLATFORM_DIR"], name)
    else:
        raise NdftError(105, f"{option} is needed, or PLATFORM_DIR for its {name}")
    if not os.path.isfile(path):
        raise NdftError(109, f"cannot read {path}")
    return os.path.abspath(path)


def run_clock_tree_pass(args):
    """reorder and fix-hold: both corners with signoff's 5% derate, which the SDC may refine."""
    slow = _libraries(args.lib)
    fast = _libraries(args.lib_fast)
    passes = getattr(args, "passes", 3)
    if not 1 <= passes <= 3:
        raise NdftError(105, "--passes must be between 1 and 3")
    eco = getattr(args, "eco", False)
    func_margin = getattr(args, "func_hold_margin", None)
    if func_margin is not None and not eco:
        raise NdftError(105, "--func-hold-margin needs --eco, since functional hold is timed after routing only")
    if func_margin is not None and not 0 <= func_margin < 1:
        raise NdftError(105, f"--func-hold-margin {func_margin} is not a margin in ns between 0 and 1")
    constraints = _tcl_word(os.path.abspath(args.constraints))
    out_dir = _tcl_word(os.path.abspath(args.out_dir))
    sdc = f" -sdc {_tcl_word(os.path.abspath(args.sdc))}" if args.sdc else ""
    # the SDC reads the tree's latencies for its port budgets once the tree is built
    body = ["set ::clock_tree_built 1"]
    derate = ["set_timing_derate -early 0.95", "set_timing_derate -late 1.05"]
    if eco:
        rules = _platform_file(args.rcx_rules, "rcx_patterns.rules", "--rcx-rules")
        if not args.route_script:
            raise NdftError(105, "--eco needs --route-script, which sets the routing layers as the flow did")
        if not os.path.isfile(args.route_script):
            raise NdftError(109, f"cannot read {args.route_script}")
        body.append(f"ndft::read_design -db {_tcl_word(os.path.abspath(args.db))} -lib {_tcl_list(slow)}")
        body.append(f"set_thread_count {args.threads}")
        body.append(f"source {_tcl_word(os.path.abspath(args.route_script))}")
        functional = f" -func_hold_margin {func_margin!r}" if func_margin is not None else ""
        body.append(f"ndft::fix_hold_eco -constraints {constraints} -out_dir {out_dir} -slow {_tcl_list(slow)} "
                    f"-fast {_tcl_list(fast)} -rcx_rules {_tcl_word(rules)} -rounds {passes}{sdc}{functional}")
    else:
        rc_script = _platform_file(args.rc_script, "setRC.tcl", "--rc-script")
        body.append(f"ndft::read_design -db {_tcl_word(os.path.abspath(args.db))} -slow {_tcl_list(slow)} "
                    f"-fast {_tcl_list(fast)}{sdc}")
        body += derate
        body.append(f"source {_tcl_word(rc_script)}")
        if args.command == "reorder":
            body.append(f"ndft::reorder -constraints {constraints} -scandef "
                        f"{_tcl_word(os.path.abspath(args.scandef))} -out_dir {out_dir}")
        else:
            body.append(f"ndft::fix_hold -constraints {constraints} -out_dir {out_dir} -passes {passes}")
    return run_openroad(body, os.path.abspath(args.out_db), name=args.command)


def run_replay(args):
    body = [_read_design_line(args), f"ndft::replay -changes {_tcl_word(os.path.abspath(args.changes))}"]
    return run_openroad(body, os.path.abspath(args.out_db), name="replay")


def run_dbdiff(args):
    for path in (args.first, args.second):
        if not os.path.isfile(path):
            raise NdftError(109, f"cannot read database {path}")
    body = [f"set differences [ndft::dbdiff {_tcl_word(os.path.abspath(args.first))} "
            f"{_tcl_word(os.path.abspath(args.second))}]",
            "if {[llength $differences] > 0} { puts \"[llength $differences] differences\"; exit 1 }",
            "puts \"no differences\""]
    return run_openroad(body, name="dbdiff")


# pure Python commands of their own modules

def _module(name):
    try:
        return importlib.import_module(name)
    except ModuleNotFoundError as error:
        if error.name != name:
            raise
        raise NdftError(111, f"{name} is not installed")


def run_trace(args):
    trace = _module("ndft.trace")
    return trace.run(args.netlist, args.lib, args.constraints, args.scandef, args.stil, top=args.top,
                     report=args.report)


def run_simgen(args):
    simgen = _module("ndft.simgen")
    return simgen.run(args.stil, args.netlist, args.out_dir, top=args.top, seed=args.seed,
                      run_simulation=args.run, models=args.models, cell_models=args.cell_models, jobs=args.jobs)


def run_func_paths(args):
    funcpaths = _module("ndft.funcpaths")
    return funcpaths.run(args.netlist, args.lib, args.constraints, args.out, top=args.top, report=args.report)


def build_parser():
    parser = Parser(prog="ndft", description="Scan chain stitching for placed ASAP7 blocks.")
    parser.add_argument("--version", action="version", version=f"ndft {__version__}")
    commands = parser.add_subparsers(dest="command", metavar="command", parser_class=Parser)
    commands.required = True

    plan = commands.add_parser("plan", help="plan chains from a scan view (the engine behind stitch)")
    plan.add_argument("--view", required=True)
    plan.add_argument("--out-dir", required=True)
    plan.add_argument("--command", default="stitch", dest="plan_command")
    plan.add_argument("--scandef", help="the previous SCANDEF, for a restitch")
    plan.add_argument("--stil", help="the previous STIL, for a restitch")
    plan.set_defaults(handler=run_plan)

    stitch = commands.add_parser("stitch", help="stitch scan chains into a placed database")
    for option in ("--db", "--constraints", "--out-dir", "--out-db"):
        stitch.add_argument(option, required=True)
    stitch.add_argument("--lib", action="append", required=True)
    stitch.set_defaults(handler=run_stitch)

    restitch = commands.add_parser("restitch", help="stitch a new netlist from the previous chains")
    for option in ("--db", "--constraints", "--scandef", "--stil", "--out-dir", "--out-db"):
        restitch.add_argument(option, required=True)
    restitch.add_argument("--lib", action="append", required=True)
    restitch.set_defaults(handler=run_restitch)

    for name, text in (("reorder", "reorder chains against clock latencies after CTS"),
                       ("fix-hold", "repair shift-mode hold")):
        later = commands.add_parser(name, help=text)
        for option in ("--db", "--constraints", "--out-dir", "--out-db"):
            later.add_argument(option, required=True)
        later.add_argument("--lib", action="append", required=True, help="Liberty of the slow corner")
        later.add_argument("--lib-fast", action="append", required=True, help="Liberty of the fast corner")
        later.add_argument("--sdc")
        later.add_argument("--rc-script", help="layer and wire RC for estimates before routing "
                                               "(default: setRC.tcl of $PLATFORM_DIR)")
        later.set_defaults(handler=run_clock_tree_pass)
    commands.choices["reorder"].add_argument("--scandef", required=True)
    fix_hold = commands.choices["fix-hold"]
    fix_hold.add_argument("--eco", action="store_true", help="after routing, with extracted parasitics")
    fix_hold.add_argument("--rcx-rules", help="extraction rules for --eco "
                                              "(default: rcx_patterns.rules of $PLATFORM_DIR)")
    fix_hold.add_argument("--route-script", help="Tcl that sets up routing for --eco, such as the routing layers")
    fix_hold.add_argument("--threads", type=int, default=1, help="threads for legalization and routing")
    fix_hold.add_argument("--passes", type=int, default=3, help="passes, or rounds with --eco (at most 3)")
    fix_hold.add_argument("--func-hold-margin", type=float, metavar="NS",
                          help="with --eco, also restore functional hold slack to this margin (ns)")

    replay = commands.add_parser("replay", help="apply a change list to a database")
    for option in ("--db", "--changes", "--out-db"):
        replay.add_argument(option, required=True)
    replay.add_argument("--lib", action="append")
    replay.set_defaults(handler=run_replay)

    dbdiff = commands.add_parser("dbdiff", help="compare two databases")
    dbdiff.add_argument("first")
    dbdiff.add_argument("second")
    dbdiff.set_defaults(handler=run_dbdiff)

    trace = commands.add_parser("trace", help="trace the chains of a netlist against the SCANDEF and STIL")
    for option in ("--netlist", "--constraints", "--scandef", "--stil"):
        trace.add_argument(option, required=True)
    trace.add_argument("--report")
    trace.add_argument("--top")
    trace.add_argument("--lib", action="append", required=True)
    trace.set_defaults(handler=run_trace)

    simgen = commands.add_parser("simgen", help="write a testbench that loads and unloads every chain")
    for option in ("--stil", "--netlist", "--out-dir"):
        simgen.add_argument(option, required=True)
    simgen.add_argument("--top")
    simgen.add_argument("--seed", type=int, default=1)
    simgen.add_argument("--run", action="store_true", help="build and run the testbench with Verilator")
    simgen.add_argument("--models", help="folder of simulation models for the macros")
    simgen.add_argument("--cell-models", help="folder of the platform's cell models")
    simgen.add_argument("--jobs", type=int, default=2)
    simgen.set_defaults(handler=run_simgen)

    func_paths = commands.add_parser("func-paths", help="prove the scan inputs to be false paths in functional mode")
    for option in ("--netlist", "--constraints", "--out"):
        func_paths.add_argument(option, required=True)
    func_paths.add_argument("--report")
    func_paths.add_argument("--top")
    func_paths.add_argument("--lib", action="append", required=True)
    func_paths.set_defaults(handler=run_func_paths)
    return parser


def main(argv=None):
    try:
        args = build_parser().parse_args(argv)
        if args.command == "plan":
            args.command = args.plan_command
        if hasattr(args, "lib") and args.lib is not None:
            args.lib = _libraries(args.lib)
        if getattr(args, "lib_fast", None) is not None:
            args.lib_fast = _libraries(args.lib_fast)
        return args.handler(args)
    except NdftError as error:
        print(error.line(), file=sys.stderr)
        return 2
