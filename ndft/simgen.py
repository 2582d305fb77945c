import glob
import os
import random
import re
import subprocess
import sys

from ndft import NdftError
from ndft.netlist import Netlist, verilog_name
from ndft.stil_reader import Stil

TESTBENCH = "ndft_simgen_tb"
_LEVELS = {"D": 0, "U": 1, "0": 0, "1": 1}
_STROBES = {"L", "H", "T"}
_FLAVOURS = ("R", "L", "SL")
_PRIMITIVE = re.compile(r"\bprimitive\s+\w+.*?\bendprimitive\b", re.S)
_PRIMITIVE_INSTANCE = re.compile(r"^(\s*)(altos_\w+)\s*\(", re.M)

# The clock tree has no delay in the models, so a flop behind one more buffer than its neighbour would
# take the neighbour's new bit if flops updated at once, as the primitives do in Verilator. These
# modules update at the nonblocking step, after every clock net has settled. The x rows of the tables
# cannot occur with two-state values, and their checkers are tied off.
_SEQUENTIAL = {
    "altos_dff": "module altos_dff (output reg q, input v, input clk, input d, input xcr);\n"
                 "  always @(posedge clk) q <= d;\nendmodule\n",
    "altos_dff_err": "module altos_dff_err (output q, input clk, input d);\n  assign q = 1'b0;\nendmodule\n",
    "altos_dff_sr_0": "module altos_dff_sr_0 (output reg q, input v, input clk, input d, input s, input r, "
                      "input xcr);\n"
                      "  always @(posedge clk or posedge s or posedge r)\n"
                      "    if (r) q <= 1'b0;\n    else if (s) q <= 1'b1;\n    else q <= d;\nendmodule\n",
    "altos_dff_sr_err": "module altos_dff_sr_err (output q, input clk, input d, input s, input r);\n"
                        "  assign q = 1'b0;\nendmodule\n",
    "altos_latch": "module altos_latch (output reg q, input v, input clk, input d);\n"
                   "  always_latch if (clk) q = d;\nendmodule\n",
}


class SimgenError(NdftError):
    def __init__(self, message):
        super().__init__(109, message)


def platform_models(cell_models=None):
    folder = cell_models
    if folder is None:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise SimgenError("FLOW_HOME is not set, so the platform's cell models cannot be found")
        folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    # the Liberate files come first, so that a later file that only repeats their modules is left out
    files = sorted(glob.glob(os.path.join(folder, "*.v")),
                   key=lambda path: (not os.path.basename(path).startswith("asap7sc7p5t_"), path))
    if not files:
        raise SimgenError(f"no cell models in {folder}")
    return files


_MODULE = re.compile(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)\s*(?:#\s*\([^;]*?\))?\s*\((.*?)\)\s*;(.*?)\bendmodule",
                     re.S)


def _module_outputs(body):
    outputs = []
    for match in re.finditer(r"\boutput\b\s*(?:reg|wire|logic)?\s*(\[[^\]]*\])?\s*([^;]*);", body):
        for name in match.group(2).split(","):
            name = name.strip()
            if name:
                outputs.append(name)
    return outputs


class CellModels:

    def __init__(self, files):
        self.outputs = {}
        texts = []
        defined = set()
        for path in files:
            with open(path, encoding="latin-1") as stream:
                text = stream.read()
            names = {match.group(1): _module_outputs(match.group(3)) for match in _MODULE.finditer(text)}
            fresh = [name for name in names if name not in defined]
            if not fresh:
                continue
            repeated = [name for name in names if name in defined]
            if repeated:
                raise SimgenError(f"{path} defines {', '.join(repeated)} again, beside new modules")
            defined.update(names)
            self.outputs.update(names)
            texts.append(text)
        self.text = "\n".join(texts)

    def flavour_of(self, master):
        match = re.fullmatch(r"(.*)_ASAP7_75t_(R|L|SL)", master)
        if not match:
            return None
        return match.group(1), match.group(2)

    def has(self, master):
        found = self.flavour_of(master)
        return found is not None and f"{found[0]}_ASAP7_75t_R" in self.outputs

    def output_pins(self, master):
        found = self.flavour_of(master)
        if found is None:
            return []
        return self.outputs.get(f"{found[0]}_ASAP7_75t_R", [])

    def write(self, folder, flavours):
        os.makedirs(folder, exist_ok=True)
        text = _PRIMITIVE.sub("", self.text)
        count = [0]

        def name_instance(match):
            count[0] += 1
            return f"{match.group(1)}{match.group(2)} u_{match.group(2)}_{count[0]} ("

        text = _PRIMITIVE_INSTANCE.sub(name_instance, text)
        used = set(re.findall(r"\b(altos_\w+) u_altos_", text))
        missing = used - set(_SEQUENTIAL)
        if missing:
            raise SimgenError(f"the cell models use primitives without a Verilator model: {', '.join(sorted(missing))}")
        paths = [os.path.join(folder, "asap7_primitives.v")]
        _write_if_changed(paths[0], "// written by ndft simgen in place of the cell models' primitives\n" +
                          "".join(_SEQUENTIAL[name] for name in sorted(used)))
        for flavour in _FLAVOURS:
            if flavour not in flavours:
                continue
            copy = text if flavour == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            path = os.path.join(folder, f"asap7_stdcell_{flavour}.v")
            _write_if_changed(path, f"// copied from the platform's RVT models by ndft simgen\n{copy}")
            paths.append(path)
        return paths


def _write_if_changed(path, text):
    try:
        with open(path) as stream:
            if stream.read() == text:
                return
    except OSError:
        pass
    temporary = f"{path}.tmp"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, path)


def _find_models(folder, masters):
    found = {}
    if not folder or not os.path.isdir(folder):
        return found
    for path in sorted(glob.glob(os.path.join(folder, "*.v")) + glob.glob(os.path.join(folder, "*.sv"))):
        with open(path, encoding="latin-1") as stream:
            text = stream.read()
        for match in re.finditer(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)", text):
            if match.group(1) in masters and match.group(1) not in found:
                found[match.group(1)] = path
    return found


def _black_box(master, instances):
    widths = {}
    for instance in instances:
        for pin in instance.pins:
            match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
            if match:
                base, index = match.group(1), int(match.group(2))
                widths[base] = max(widths.get(base, 0), index + 1)
            else:
                widths.setdefault(pin, 0)
    ports = sorted(widths)
    lines = [f"module {master} ({', '.join(verilog_name(port) for port in ports)});"]
    for port in ports:
        width = f"[{widths[port] - 1}:0] " if widths[port] else ""
        lines.append(f"  input {width}{verilog_name(port)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class Shift:

    def __init__(self, stil, procedure):
        table = stil.tables.get(procedure.table)
        if table is None:
            raise SimgenError(f"load_unload uses waveform table {procedure.table}, which the STIL does not define")
        if table.period is None:
            raise SimgenError(f"waveform table {table.name} has no Period")
        self.table = table
        self.period = table.period
        self.scan_in = [name for name, value in procedure.shift.items() if value == "#"
                        and stil.signals[name].direction == "In"]
        self.scan_out = [name for name, value in procedure.shift.items() if value == "#"
                         and stil.signals[name].direction == "Out"]
        self.pulses = {name: value for name, value in procedure.shift.items() if value != "#"}

        self.data_time = None
        for name in self.scan_in:
            times = {self.input_events(name, character)[0][0] for character in "01"}
            if len(times) != 1:
                raise SimgenError(f"scan input {name} changes at different times for 0 and 1")
            time = times.pop()
            if self.data_time is not None and time != self.data_time:
                raise SimgenError("the scan inputs change at different times")
            self.data_time = time
        self.strobe_time = None
        for name in self.scan_out:
            times = set()
            for character in "LH":
                events = [time for time, event in table.events(name, character) if event in _STROBES]
                if len(events) != 1:
                    raise SimgenError(f"scan output {name} needs one strobe for '{character}'")
                times.add(events[0])
            if len(times) != 1 or (self.strobe_time is not None and times != {self.strobe_time}):
                raise SimgenError("the scan outputs are strobed at different times")
            self.strobe_time = times.pop()
        self.clock_events = []
        for name, character in self.pulses.items():
            if stil.signals[name].direction != "In":
                raise SimgenError(f"the Shift block sets output {name} to '{character}'")
            for time, level in self.input_events(name, character):
                self.clock_events.append((time, name, level))
        edges = [time for time, _, _ in self.clock_events if time > 0]
        if not edges:
            raise SimgenError("the Shift block pulses no clock")
        first_edge = min(edges)
        if self.data_time is None or self.strobe_time is None:
            raise SimgenError("the Shift block shifts no scan input or no scan output")
        # the expected values assume data and strobe ahead of the first clock edge of the cycle
        if not self.data_time < first_edge or not self.strobe_time < first_edge:
            raise SimgenError(f"scan data at {self.data_time:g} ns and strobe at {self.strobe_time:g} ns must come "
                              f"before the first clock edge at {first_edge:g} ns")
        if max(time for time, _, _ in self.clock_events) >= self.period:
            raise SimgenError("a clock event falls outside the shift period")

    def input_events(self, name, character):
        return _input_events(self.table, name, character)


def _input_events(table, name, character):
    events = []
    for time, event in table.events(name, character):
        if event not in _LEVELS:
            raise SimgenError(f"input {name} has event '{event}' in waveform '{character}', "
                              f"only D and U are supported")
        events.append((time, _LEVELS[event]))
    if not events:
        raise SimgenError(f"input {name} has no event in waveform '{character}'")
    return events


class ChainPlan:
    def __init__(self, chain, index):
        self.chain = chain
        self.index = index
        self.length = chain.length
        self.cells = chain.cells
        self.total = chain.inversion
        marks = [int(inverted) for _, inverted in chain.cells]
        self.prefix = []
        parity = 0
        for mark in marks:
            parity ^= mark
            self.prefix.append(parity)
        self.tail = chain.inversion ^ parity

    def plan(self, rng, cycles):
        length = self.length
        self.load_in = [rng.randint(0, 1) for _ in range(cycles)]
        self.unload_in = [rng.randint(0, 1) for _ in range(cycles)]
        self.cell_values = [self.load_in[cycles - 1 - position] ^ self.prefix[position] for position in range(length)]
        self.final_values = [self.unload_in[cycles - 1 - position] ^ self.prefix[position]
                             for position in range(length)]
        self.load_out = []
        self.load_mask = []
        self.unload_out = []
        self.unload_mask = []
        for cycle in range(cycles):
            if cycle >= length:
                self.load_out.append(self.load_in[cycle - length] ^ self.total)
                self.load_mask.append(1)
                self.unload_out.append(self.unload_in[cycle - length] ^ self.total)
            else:
                self.load_out.append(0)
                self.load_mask.append(0)
                position = length - 1 - cycle
                after = self.prefix[length - 1] ^ self.prefix[position]
                self.unload_out.append(self.cell_values[position] ^ after ^ self.tail)
            self.unload_mask.append(1)


def _bits(values):
    return "".join(str(value) for value in values)


def _signal_ref(netlist, name):
    port = netlist.port_by_name.get(name)
    if port is None:
        raise SimgenError(f"STIL signal {name} is not a port of {netlist.top}")
    if port.index is None:
        return verilog_name(port.base)
    return f"{verilog_name(port.base)}[{port.index}]"


class Testbench:
    def __init__(self, stil, netlist, seed, cell_models):
        self.stil = stil
        self.netlist = netlist
        self.models = cell_models
        self.rng = random.Random(seed)

        load_unload = stil.procedures.get("load_unload")
        if load_unload is None or load_unload.shift is None:
            raise SimgenError("the STIL has no load_unload procedure with a Shift block")
        self.load_unload = load_unload
        self.shift = Shift(stil, load_unload)
        self.setup = stil.macros.get("test_setup")
        if self.setup is None:
            raise SimgenError("the STIL has no test_setup macro")
        if not stil.chains:
            raise SimgenError("the STIL has no scan chains")

        self.chains = []
        for index, chain in enumerate(stil.chains):
            where = f"STIL chain {chain.name}"
            if chain.length is None or chain.length != len(chain.cells) or chain.length == 0:
                raise SimgenError(f"{where}: ScanLength {chain.length} with {len(chain.cells)} ScanCells")
            if chain.inversion is None:
                raise SimgenError(f"{where}: no ScanInversion")
            if chain.scan_in not in self.shift.scan_in or chain.scan_out not in self.shift.scan_out:
                raise SimgenError(f"{where}: its scan ports are not shifted by load_unload")
            for name, _ in chain.cells:
                if name not in netlist.instances:
                    raise SimgenError(f"{where}: cell {name} is not an instance of {netlist.top}")
            self.chains.append(ChainPlan(chain, index))
        self.cycles = max(plan.length for plan in self.chains)
        for plan in self.chains:
            plan.plan(self.rng, self.cycles)

    def cell_reference(self, name):
        instance = self.netlist.instances[name]
        outputs = self.models.output_pins(instance.master)
        if len(outputs) != 1:
            return None
        path = ".".join(verilog_name(part) for part in instance.path)
        return f"dut.{path}.{outputs[0]}"

    def text(self):
        lines = ["// generated by ndft simgen from the STIL and the netlist", "`timescale 1ns/1ps", "",
                 f"module {TESTBENCH};"]
        for part in (self.ports, self.patterns, self.free_inputs, self.held_values, self.shift_cycle,
                     self.check_cells, self.sequence):
            lines.extend(part())
            lines.append("")
        lines[-1] = "endmodule"
        return "\n".join(lines) + "\n"

    def ports(self):
        netlist = self.netlist
        lines = []
        for base, (direction, width) in netlist.buses.items():
            range_text = f"[{width[0]}:{width[1]}] " if width else ""
            kind = "logic" if direction == "input" else "wire"
            lines.append(f"  {kind} {range_text}{verilog_name(base)};")
        connections = ", ".join(f".{verilog_name(base)}({verilog_name(base)})" for base in netlist.buses)
        lines.append(f"  {verilog_name(netlist.top)} dut ({connections});")
        return lines

    def patterns(self):
        count = len(self.chains)
        lines = [f"  localparam int CYCLES = {self.cycles};"]
        for plan in self.chains:
            c = plan.index
            for label, values in (("LOAD_SI", plan.load_in), ("UNLOAD_SI", plan.unload_in),
                                  ("LOAD_SO", plan.load_out), ("LOAD_MASK", plan.load_mask),
                                  ("UNLOAD_SO", plan.unload_out), ("UNLOAD_MASK", plan.unload_mask)):
                lines.append(f"  localparam logic [0:CYCLES-1] {label}_{c} = {self.cycles}'b{_bits(values)};")
        for name in ("strobes", "misses", "cells_checked", "cells_wrong"):
            lines.append(f"  int {name} [{count}];")
        return lines

    def free_inputs(self):
        # inputs that the STIL never sets take random values every cycle
        shift = self.shift
        held = set(self.setup.values) | set(self.load_unload.values) | set(shift.pulses) | set(shift.scan_in)
        self.free = [port.name for port in self.netlist.ports if port.direction == "input" and port.name not in held]
        lines = ["  task automatic drive_free_inputs();"]
        lines += [f"    {_signal_ref(self.netlist, name)} = 1'($urandom);" for name in self.free]
        lines.append("  endtask")
        return lines

    def held_values(self):
        stil = self.stil
        lines = ["  task automatic apply_values(input int phase);"]
        for phase, procedure in enumerate((self.setup, self.load_unload)):
            table = stil.tables.get(procedure.table) if procedure.table else self.shift.table
            if table is None:
                raise SimgenError(f"{procedure.name} uses waveform table {procedure.table}, which is not defined")
            lines.append(f"    if (phase == {phase}) begin")
            for name, character in sorted(procedure.values.items()):
                if stil.signals[name].direction != "In" or character in ("#", "%"):
                    continue
                level = _input_events(table, name, character)[-1][1]
                lines.append(f"      {_signal_ref(self.netlist, name)} = 1'b{level};")
            lines.append("    end")
        lines.append("  endtask")
        return lines

    def shift_cycle(self):
        shift = self.shift
        netlist = self.netlist
        events = [(shift.data_time, 0, "data"), (shift.strobe_time, 1, "strobe")]
        events += [(time, 2, (name, level)) for time, name, level in shift.clock_events]
        events.sort(key=lambda item: (item[0], item[1]))
        lines = ["  task automatic shift_cycle(input int phase, input int cycle);",
                 "    string step = phase == 0 ? \"load\" : \"unload\";"]
        now = 0.0
        for time, _, action in events:
            if time > now:
                lines.append(f"    #{time - now:g};")
                now = time
            if action == "data":
                lines.append("    drive_free_inputs();")
                for plan in self.chains:
                    c = plan.index
                    lines.append(f"    {_signal_ref(netlist, plan.chain.scan_in)} = "
                                 f"phase == 0 ? LOAD_SI_{c}[cycle] : UNLOAD_SI_{c}[cycle];")
            elif action == "strobe":
                for plan in self.chains:
                    c = plan.index
                    signal = _signal_ref(netlist, plan.chain.scan_out)
                    expected = f"(phase == 0 ? LOAD_SO_{c}[cycle] : UNLOAD_SO_{c}[cycle])"
                    label = (f"{_escape(plan.chain.name)}: %s cycle %0d {_escape(plan.chain.scan_out)} is %b, "
                             f"expected %b")
                    lines.append(f"    if (phase == 0 ? LOAD_MASK_{c}[cycle] : UNLOAD_MASK_{c}[cycle]) begin")
                    lines.append(f"      strobes[{c}]++;")
                    lines.append(f"      if ({signal} !== {expected}) begin")
                    lines.append(f"        misses[{c}]++;")
                    lines.append(f"        if (misses[{c}] <= 5) $display(\"{label}\", step, cycle, {signal}, "
                                 f"{expected});")
                    lines.append("      end")
                    lines.append("    end")
            else:
                name, level = action
                lines.append(f"    {_signal_ref(netlist, name)} = 1'b{level};")
        if shift.period > now:
            lines.append(f"    #{shift.period - now:g};")
        lines.append("  endtask")
        return lines

    def check_cells(self):
        # both patterns are read back from the cells, so that a wrong order or mark is seen whatever the data
        self.unchecked_cells = 0
        lines = ["  task automatic check_cells(input int phase);",
                 "    string step = phase == 0 ? \"load\" : \"unload\";"]
        for plan in self.chains:
            c = plan.index
            for position, (name, _) in enumerate(plan.cells):
                reference = self.cell_reference(name)
                if reference is None:
                    self.unchecked_cells += 1
                    continue
                expected = f"(phase == 0 ? 1'b{plan.cell_values[position]} : 1'b{plan.final_values[position]})"
                label = (f"{_escape(plan.chain.name)}: cell {position} {_escape(name)} holds %b after the %s, "
                         f"expected %b")
                lines.append(f"    cells_checked[{c}]++;")
                lines.append(f"    if ({reference} !== {expected}) begin")
                lines.append(f"      cells_wrong[{c}]++;")
                lines.append(f"      if (cells_wrong[{c}] <= 5) $display(\"{label}\", {reference}, step, {expected});")
                lines.append("    end")
        lines.append("  endtask")
        return lines

    def sequence(self):
        count = len(self.chains)
        lines = ["  initial begin", "    int failed;", "    failed = 0;", "    drive_free_inputs();",
                 "    apply_values(0);", f"    #{self.shift.period:g};", "    apply_values(1);",
                 "    for (int cycle = 0; cycle < CYCLES; cycle++) shift_cycle(0, cycle);", "    check_cells(0);",
                 "    for (int cycle = 0; cycle < CYCLES; cycle++) shift_cycle(1, cycle);", "    check_cells(1);"]
        for plan in self.chains:
            c = plan.index
            label = f"{_escape(plan.chain.name)}: length {plan.length}, "
            lines.append(f"    $display(\"{label}%0d strobes, %0d mismatches, %0d cell values checked, %0d wrong\", "
                         f"strobes[{c}], misses[{c}], cells_checked[{c}], cells_wrong[{c}]);")
            lines.append(f"    if (misses[{c}] != 0 || cells_wrong[{c}] != 0 || strobes[{c}] != "
                         f"{2 * self.cycles - plan.length}) failed++;")
        lines.append(f"    if (failed == 0) $display(\"simgen PASS: {count} chains loaded and unloaded\");")
        lines.append(f"    else $display(\"simgen FAIL: %0d of {count} chains\", failed);")
        lines.append("    $finish;")
        lines.append("  end")
        return lines


def _escape(text):
    return text.replace("\\", "\\\\").replace('"', '\\"').replace("%", "%%")


def generate(stil_path, netlist_path, out_dir, top=None, seed=1, models=None, cell_models=None, jobs=2):
    stil = Stil.read(stil_path)
    netlist = Netlist.read(netlist_path, top=top)
    cells = CellModels(platform_models(cell_models))
    bench = Testbench(stil, netlist, seed, cells)

    out_dir = os.path.abspath(out_dir)
    os.makedirs(out_dir, exist_ok=True)
    masters = {}
    for instance in netlist.instances.values():
        masters.setdefault(instance.master, []).append(instance)
    flavours = {cells.flavour_of(master)[1] for master in masters if cells.has(master)}
    sources = [os.path.join(out_dir, "tb.sv"), os.path.abspath(netlist_path)]
    sources += cells.write(os.path.join(out_dir, "models"), flavours)

    others = sorted(master for master in masters if not cells.has(master))
    unknown = [master for master in others if cells.flavour_of(master) is not None]
    if unknown:
        raise SimgenError(f"the platform has no cell model for {', '.join(unknown)}")
    found = _find_models(models, set(others))
    black_boxes = []
    for master in others:
        if master in found:
            if found[master] not in sources:
                sources.append(os.path.abspath(found[master]))
            continue
        path = os.path.join(out_dir, "models", f"{master}_black_box.v")
        _write_if_changed(path, "// black box written by ndft simgen\n" + _black_box(master, masters[master]))
        sources.append(path)
        black_boxes.append(master)

    _write_if_changed(os.path.join(out_dir, "tb.sv"), bench.text())
    # the C++ of a flat netlist builds several times faster unoptimized, and the run is short either way
    flags = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
             "--x-assign unique", "--x-initial unique", "--timescale 1ns/1ps", f"--top-module {TESTBENCH}",
             "--MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0'"]
    makefile = [
        "# generated by ndft simgen",
        "VERILATOR ?= verilator",
        f"JOBS ?= {jobs}",
        f"SEED ?= {seed}",
        "SOURCES = " + " \\\n  ".join(sources),
        "",
        f"obj_dir/V{TESTBENCH}: $(SOURCES)",
        f"\t$(VERILATOR) {' '.join(flags)} -j $(JOBS) --build-jobs $(JOBS) -Mdir obj_dir $(SOURCES) > build.log 2>&1"
        f" || (tail -20 build.log; exit 1)",
        "",
        f"run: obj_dir/V{TESTBENCH}",
        f"\t./obj_dir/V{TESTBENCH} +verilator+seed+$(SEED) +verilator+rand+reset+2 > sim.log 2>&1; "
        "status=$$?; cat sim.log; exit $$status",
        "",
        ".PHONY: run",
    ]
    _write_if_changed(os.path.join(out_dir, "Makefile"), "\n".join(makefile) + "\n")
    return {
        "chains": len(bench.chains),
        "cycles": bench.cycles,
        "free_inputs": bench.free,
        "black_boxes": black_boxes,
        "models": [found[master] for master in others if master in found],
        "unchecked_cells": bench.unchecked_cells,
        "out_dir": out_dir,
    }


def run(stil, netlist, out_dir, top=None, seed=1, run_simulation=False, models=None, cell_models=None, jobs=2,
        stdout=None, stderr=None):
    """Writes the testbench and, with run_simulation, builds and runs it; returns the exit status."""
    stdout = stdout or sys.stdout
    stderr = stderr or sys.stderr
    if models is None:
        models = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "models")
    try:
        summary = generate(stil, netlist, out_dir, top=top, seed=seed, models=models, cell_models=cell_models,
                           jobs=jobs)
    except NdftError as error:
        print(error.line(), file=stderr)
        return 2
    print(f"simgen: {summary['chains']} chains, {summary['cycles']} shift cycles a pattern, seed {seed}, "
          f"testbench in {out_dir}", file=stdout)
    for master in summary["black_boxes"]:
        print(f"simgen: {master} is a black box (no model in {models})", file=stdout)
    for path in summary["models"]:
        print(f"simgen: model {path}", file=stdout)
    if summary["free_inputs"]:
        print(f"simgen: {len(summary['free_inputs'])} inputs the STIL leaves free take random values every cycle",
              file=stdout)
    if summary["unchecked_cells"]:
        print(f"simgen: {summary['unchecked_cells']} cells have no single output in their model and are checked "
              f"only at the scan outputs", file=stdout)
    if not run_simulation:
        return 0

    process = subprocess.run(["make", "-C", out_dir, "run"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True)
    output = process.stdout
    stdout.write(output)
    verdicts = [line for line in output.splitlines() if line.startswith("simgen PASS") or
                line.startswith("simgen FAIL")]
    if process.returncode != 0 or not verdicts:
        print(f"simgen FAIL: the testbench did not build or run to its end (make exited {process.returncode})",
              file=stdout)
        return 1
    return 0 if verdicts[-1].startswith("simgen PASS") else 1
