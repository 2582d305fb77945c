import json
import shutil
import subprocess
import sys
from pathlib import Path

import holdcase

REPO = holdcase.REPO
BUILD = REPO / "build" / "unit-ct" / "eco-tolerance"
TOLERANCE = 0.0005


def runs_folder(prefix):
    return holdcase.runs_folder(prefix, BUILD)


def environment():
    return holdcase.environment(BUILD)


def run_module(arguments, out_dir):
    process = subprocess.run([sys.executable, "-m", "ndft.holdfix"] + [str(item) for item in arguments], cwd=REPO,
                             env=environment(), capture_output=True, text=True, timeout=holdcase.TIMEOUT)
    return holdcase.Step(process, out_dir)


class ChoiceRun:
    """One choice step of fix-hold, before routing or as an ECO round, and the report over it."""

    def __init__(self, folder, data, eco):
        self.folder = Path(folder)
        if self.folder.exists():
            shutil.rmtree(self.folder)
        self.out_dir = self.folder / "out"
        self.out_dir.mkdir(parents=True)
        self.eco = eco
        self.data = data
        self.timing_path = self.folder / "timing_1.json"
        self.timing_path.write_text(json.dumps(data, indent=1) + "\n")
        arguments = ["choose", "--timing", self.timing_path, "--pass", 1, "--out-dir", self.out_dir]
        self.choose = run_module(arguments + (["--eco"] if eco else []), self.out_dir)

    @property
    def edits_path(self):
        return self.out_dir / "edits_1.tcl"

    @property
    def choice(self):
        path = self.out_dir / "choice_1.json"
        assert path.is_file(), f"choice_1.json was not written\n{self.choose.describe()}"
        return json.loads(path.read_text())

    def report(self, final_data, steps=None):
        final_path = self.folder / "timing_final.json"
        final_path.write_text(json.dumps(final_data, indent=1) + "\n")
        edits = sum(1 for line in self.edits_path.read_text().splitlines() if line.strip() and line[0] != "#")
        # an ECO round is given as round:edits:timing:placement:routing:violations
        if steps is None:
            steps = f"1:{edits}:2.0:1.0:30.0:0" if self.eco else f"1:{edits}:0.5"
        steps = ["--eco", "--steps", steps] if self.eco else ["--steps", steps]
        return run_module(["report", "--final", final_path, "--out-dir", self.out_dir] + steps, self.out_dir)
