import io
import re

import pytest
import scanview

from ndft import trace


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_netlist(view, netlist, path):
    """A structural Verilog netlist of the view's cells and sequentials after the change list."""
    buses = {}
    for port in view["ports"]:
        match = re.fullmatch(r"(.*)\[(\d+)\]", port["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (port["name"], None)
        buses.setdefault(base, [port["direction"], []])[1].append(index)
    references = {}
    for port in view["ports"]:
        match = re.fullmatch(r"(.*)\[(\d+)\]", port["name"])
        reference = f"{verilog_name(match.group(1))}[{match.group(2)}]" if match else verilog_name(port["name"])
        if port.get("net"):
            references[port["net"]] = reference

    def net(name):
        return references.get(name, verilog_name(name))

    lines = [f"module {view['design']} ({', '.join(verilog_name(base) for base in buses)});"]
    for base, (direction, indices) in buses.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices != [None] else ""
        lines.append(f"  {direction} {width}{verilog_name(base)};")
    nets = {name for instance in netlist.instances.values() for name in instance["pins"].values() if name}
    for name in sorted(nets - set(references)):
        lines.append(f"  wire {verilog_name(name)};")
    for name, instance in sorted(netlist.instances.items()):
        if instance["master"] is None:
            continue
        pins = ", ".join(f".{pin}({net(name)})" for pin, name in sorted(instance["pins"].items()) if name)
        lines.append(f"  {instance['master']} {verilog_name(name)} ({pins});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_constraints(view, path):
    constraints = view["constraints"]
    ports = constraints["set_scan_ports"]
    clock = constraints["set_test_clock"]
    mode = constraints["set_test_mode"]
    lines = [f"ndft::set_chain_count {constraints['set_chain_count']}",
             f"ndft::set_shift_period {constraints['set_shift_period']}",
             f"ndft::set_scan_ports -scan_in {{{ports['scan_in']}}} -scan_out {{{ports['scan_out']}}} "
             f"-scan_enable {ports['scan_enable']}",
             f"ndft::set_test_clock -port {clock['port']} -waveform {{{' '.join(map(str, clock['waveform']))}}}",
             f"ndft::set_test_mode -port {mode['port']} -value {mode['value']}"]
    setup = constraints.get("set_test_setup") or {}
    if setup:
        lines.append(f"ndft::set_test_setup {{{' '.join(f'{port} {value}' for port, value in setup.items())}}}")
    if constraints.get("set_clock_gate_test_pin"):
        lines.append(f"ndft::set_clock_gate_test_pin {constraints['set_clock_gate_test_pin']}")
    for cell in constraints.get("set_scan_cell", []):
        lines.append(f"ndft::set_scan_cell -masters {{{cell['masters']}}} -scan_in {cell['scan_in']} "
                     f"-scan_enable {cell['scan_enable']} -output {cell['output']}")
    path.write_text("\n".join(lines) + "\n")


def trace_engine_case(outcome, folder, name, edit=None):
    result = outcome(name)
    result.succeeded()
    write_netlist(result.view, result.netlist, folder / "stitched.v")
    if edit:
        text = (folder / "stitched.v").read_text()
        assert text.count(edit[0]) == 1, f"the edit '{edit[0]}' does not apply once"
        (folder / "stitched.v").write_text(text.replace(*edit))
    write_constraints(result.view, folder / "constraints.tcl")
    stdout = io.StringIO()
    stderr = io.StringIO()
    status = trace.run(str(folder / "stitched.v"), result.view["liberty"], str(folder / "constraints.tcl"),
                       str(result.run.path("scan.def")), str(result.run.path("scan.stil")),
                       report=str(folder / "trace.txt"), stdout=stdout, stderr=stderr)
    return status, stdout.getvalue() + stderr.getvalue()


# every good case of the engine, stitched by the engine and written out as a netlist, must trace clean
@pytest.mark.parametrize("name", list(scanview.GOOD_CASES))
def test_engine_output_traces_clean(outcome, tmp_path, name):
    status, output = trace_engine_case(outcome, tmp_path, name)
    assert status == 0, output


def test_engine_output_with_a_wrong_latch(outcome, tmp_path):
    status, output = trace_engine_case(outcome, tmp_path, "fr_same_branch_inverted",
                                       ("DHLx1_ASAP7_75t_R ndft_lockup_0_0", "DLLx1_ASAP7_75t_R ndft_lockup_0_0"))
    assert status == 1
    assert "latch ndft_lockup_0_0 (DLLx1_ASAP7_75t_R) at the crossing from" in output
