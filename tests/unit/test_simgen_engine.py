import io

import pytest

from ndft import simgen

from test_trace_engine import write_netlist


@pytest.mark.parametrize("name", ["mixed", "fr_across_inverted"])
def test_engine_output_shifts(outcome, tmp_path, name):
    result = outcome(name)
    result.succeeded()
    write_netlist(result.view, result.netlist, tmp_path / "stitched.v")
    stdout = io.StringIO()
    stderr = io.StringIO()
    status = simgen.run(str(result.run.path("scan.stil")), str(tmp_path / "stitched.v"), str(tmp_path / "sim"),
                        run_simulation=True, stdout=stdout, stderr=stderr)
    output = stdout.getvalue() + stderr.getvalue()
    assert status == 0, output
    assert f"simgen PASS: {len(result.chains)} chains loaded and unloaded" in output
