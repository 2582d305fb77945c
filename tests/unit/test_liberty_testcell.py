"""flow/scripts/liberty_testcell.py: several stitches of one work folder write the same copies at once, and each
must end with whole copies and no stray partial file."""
import os
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "scripts" / "liberty_testcell.py"


def kit_seq_libs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        pytest.fail("FLOW_HOME is not set, so the kit's SEQ Liberty files cannot be found")
    libs = sorted((Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM").glob("asap7sc7p5t_SEQ_*_SS_nldm_*.lib*"))
    if not libs:
        pytest.fail(f"no SEQ Liberty file of the asap7 platform under {flow_home}")
    return libs


def test_writers_at_once_all_pass(tmp_path):
    libs = kit_seq_libs()
    out = tmp_path / "liberty"
    for _ in range(3):
        jobs = [subprocess.Popen([sys.executable, str(SCRIPT), "--out", str(out), *map(str, libs)],
                                 stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True) for _ in range(6)]
        results = [(job.wait(), job.stderr.read()) for job in jobs]
        assert all(status == 0 for status, _ in results), [error for _, error in results if error]
    assert not list(out.glob("*partial*"))
    copies = sorted(out.iterdir())
    assert [copy.name for copy in copies] == sorted(lib.name.removesuffix(".gz") for lib in libs)
    texts = {copy.read_text() for copy in copies}
    assert all("test_cell" in text for text in texts)


def test_missing_source_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--out", str(tmp_path), str(tmp_path / "none.lib")],
                            capture_output=True, text=True)
    assert result.returncode == 1 and "no such file" in result.stderr
