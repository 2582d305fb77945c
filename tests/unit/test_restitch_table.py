import json
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "flow" / "scripts" / "restitch_table.py"

LABELS = {
    "kept": "flops kept",
    "kept_in_order": "kept flops on their old chain in order",
    "kept_in_order_share": "share in order (%)",
    "runs": "kept runs",
    "runs_split": "runs split",
    "flops_moved": "flops moved between chains",
    "new": "new flops",
    "regrouped": "regrouped flops",
    "removed": "removed flops",
}
COUNTS = ("kept", "kept_in_order", "runs", "runs_split", "flops_moved", "new", "regrouped", "removed")


# restitch reports

def previous_files(folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "scan.def").write_text("VERSION 5.8 ;\nDESIGN cpu ;\nSCANCHAINS 0 ;\nEND SCANCHAINS\nEND DESIGN\n")
    (folder / "scan.stil").write_text("STIL 1.0;\n")
    return folder


def chain_row(chain, previous, kept, removed, moved_out, moved_in, new, quota):
    return {"chain": chain, "previous_length": previous, "kept": kept, "removed": removed, "moved_out": moved_out,
            "moved_in": moved_in, "new": new, "quota": quota, "length": kept - moved_out + moved_in + new}


def report(figures, rows, previous, chain_count, regrouped_moves=()):
    """A restitch report.json whose lists follow from the figures and the table of chains."""
    moved_from = [row["chain"] for row in rows for _ in range(row["moved_out"])]
    moved_to = [row["chain"] for row in rows for _ in range(row["moved_in"])]
    moved = [{"name": f"core_q_reg_{index}", "group": "core_clk_R", "from_chain": source, "to_chain": target}
             for index, (source, target) in enumerate(zip(moved_from, moved_to))]
    regrouped = [{"name": f"bus_q_reg_{index}", "previous_group": "core_clk_R", "group": "bus_clk_F",
                  "from_chain": source, "to_chain": target}
                 for index, (source, target) in enumerate(regrouped_moves)]
    removed = [{"name": f"old_q_reg_{row['chain']}_{index}", "from_chain": row["chain"], "reason": "not_in_design"}
               for row in rows for index in range(row["removed"])]
    new = []
    for row in rows:
        arrivals = sum(1 for _, target in regrouped_moves if target == row["chain"])
        new += [{"name": f"way_q_reg_{row['chain']}_{index}", "group": "core_clk_R", "chain": row["chain"]}
                for index in range(row["new"] - arrivals)]

    flops = figures["kept"] + figures["regrouped"] + figures["new"]
    longest = max(row["length"] for row in rows)
    section = dict(figures)
    section.update({
        "previous": {"scandef": str((previous / "scan.def").resolve()),
                     "stil": str((previous / "scan.stil").resolve()),
                     "flops": sum(row["previous_length"] for row in rows)},
        "chains": rows,
        "moved_flops": moved,
        "regrouped_flops": regrouped,
        "removed_flops": removed,
        "new_flops": new,
    })
    summary = {"command": "restitch", "design": "cpu", "stage": "placed", "input": "0" * 64,
               "N": flops, "C": chain_count, "L": longest, "flops_chained": flops, "flops_left_off": 0,
               "latches_added": 0, "cells_added": 0, "cells_removed": 0, "area_added_um2": 0.0,
               "area_removed_um2": 0.0, "step_seconds": {}}
    return {"summary": summary, "chains": [], "crossings": [], "exclusions": [], "restitch": section,
            "shift_paths": [], "area": {"added": [], "removed": []}}


def added_flops_drop(previous):
    """16 chains of 300 and 160 new flops beside chains 3 and 4 (quota 310)."""
    figures = {"kept": 4800, "removed": 0, "new": 160, "regrouped": 0, "kept_in_order": 4800,
               "kept_in_order_share": 1.0, "runs": 16, "runs_split": 0, "runs_moved": 0,
               "runs_with_insertions": 16, "flops_moved": 0}
    rows = [chain_row(chain, 300, 300, 0, 0, 0, 10, 310) for chain in range(16)]
    return report(figures, rows, previous, 16)


def removed_flops_drop(previous):
    """16 chains of 300, 90 flops removed from chain 7 and 10 new flops (quota 295)."""
    figures = {"kept": 4710, "removed": 90, "new": 10, "regrouped": 0, "kept_in_order": 4635,
               "kept_in_order_share": 0.9841, "runs": 16, "runs_split": 15, "runs_moved": 0,
               "runs_with_insertions": 1, "flops_moved": 75}
    rows = [chain_row(chain, 300, 210, 90, 0, 75, 10, 295) if chain == 7 else
            chain_row(chain, 300, 300, 0, 5, 0, 0, 295) for chain in range(16)]
    return report(figures, rows, previous, 16)


def small_drop(previous):
    """3 chains of 22, 18 and 10 flops with every figure different."""
    figures = {"kept": 40, "removed": 9, "new": 8, "regrouped": 1, "kept_in_order": 36,
               "kept_in_order_share": 0.9, "runs": 6, "runs_split": 2, "runs_moved": 0,
               "runs_with_insertions": 1, "flops_moved": 3}
    rows = [chain_row(0, 22, 19, 2, 2, 0, 0, 17),
            chain_row(1, 18, 17, 1, 1, 0, 0, 16),
            chain_row(2, 10, 4, 6, 0, 3, 9, 16)]
    return report(figures, rows, previous, 3, regrouped_moves=[(0, 2)])


def regrouped_drop(previous):
    """2 chains of 2 flops whose 4 flops all changed group, and 2 new flops."""
    figures = {"kept": 0, "removed": 0, "new": 2, "regrouped": 4, "kept_in_order": 0,
               "kept_in_order_share": 0.0, "runs": 0, "runs_split": 0, "runs_moved": 0,
               "runs_with_insertions": 0, "flops_moved": 0}
    rows = [chain_row(0, 2, 0, 0, 0, 0, 3, 3), chain_row(1, 2, 0, 0, 0, 0, 3, 3)]
    return report(figures, rows, previous, 2, regrouped_moves=[(0, 0), (0, 1), (1, 0), (1, 1)])


def write(path, content):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(content if isinstance(content, str) else json.dumps(content, indent=1))
    return path


def run(*arguments, cwd=None):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True,
                          cwd=cwd or REPO, timeout=60)


def expect_failure(process, *fragments):
    output = process.stdout + process.stderr
    assert process.returncode != 0, f"exit 0\n{output}"
    assert "Traceback" not in output, f"a crash instead of a message\n{output}"
    assert process.stderr.strip(), "no message on standard error"
    for fragment in fragments:
        assert str(fragment) in output, f"the message does not name {fragment!r}\n{output}"


def table(process):
    assert process.returncode == 0, f"exit {process.returncode}\n{process.stdout}\n{process.stderr}"
    lines = [line for line in process.stdout.splitlines() if line.startswith("|")]
    assert len(lines) == 2 + len(LABELS), f"not a table of {len(LABELS)} figures\n{process.stdout}"
    return lines


@pytest.fixture
def previous(tmp_path):
    return previous_files(tmp_path / "previous")


@pytest.fixture
def branches(tmp_path, previous):
    """The two branches of the release table: ndft after the added flops, ndft-seed2 after the removed ones."""
    return {"ndft": write(tmp_path / "ndft" / "stitch" / "report.json", added_flops_drop(previous)),
            "ndft-seed2": write(tmp_path / "ndft-seed2" / "stitch" / "report.json", removed_flops_drop(previous))}


def arguments(branches):
    return [f"{name}={path}" for name, path in branches.items()]


def broken(tmp_path, previous, change, build=removed_flops_drop):
    """ndft-seed2's report with one change to its restitch section, after a good ndft report."""
    content = build(previous)
    change(content["restitch"])
    good = write(tmp_path / "ndft" / "stitch" / "report.json", added_flops_drop(previous))
    path = write(tmp_path / "ndft-seed2" / "stitch" / "report.json", content)
    return path, [f"ndft={good}", f"ndft-seed2={path}"]


# good tables

EXPECTED_ROWS = [
    "| figure | ndft | ndft-seed2 |",
    "|---|---:|---:|",
    "| flops kept | 4,800 | 4,710 |",
    "| kept flops on their old chain in order | 4,800 | 4,635 |",
    "| share in order (%) | 100.00 | 98.41 |",
    "| kept runs | 16 | 16 |",
    "| runs split | 0 | 15 |",
    "| flops moved between chains | 0 | 75 |",
    "| new flops | 160 | 10 |",
    "| regrouped flops | 0 | 0 |",
    "| removed flops | 0 | 90 |",
]


def test_two_branches(branches):
    process = run(*arguments(branches))
    assert table(process) == EXPECTED_ROWS
    assert "restitched from" not in process.stdout


def test_two_branches_from_previous_files(branches, previous):
    process = run("--previous", previous, *arguments(branches))
    assert table(process) == EXPECTED_ROWS
    assert process.stdout.rstrip().splitlines()[-1] == \
        f"Every branch was restitched from `{previous.resolve()}`."


def test_previous_folder_named_relative(tmp_path, branches):
    process = run("--previous", "previous", *arguments(branches), cwd=tmp_path)
    assert table(process) == EXPECTED_ROWS


def test_branch_order_is_the_command_line_order(branches):
    process = run(*reversed(arguments(branches)))
    lines = table(process)
    assert lines[0] == "| figure | ndft-seed2 | ndft |"
    assert lines[2] == "| flops kept | 4,710 | 4,800 |"


def test_every_figure_on_its_own_row(tmp_path, previous):
    path = write(tmp_path / "small" / "report.json", small_drop(previous))
    process = run("--previous", previous, f"small={path}")
    assert table(process)[2:] == [
        "| flops kept | 40 |",
        "| kept flops on their old chain in order | 36 |",
        "| share in order (%) | 90.00 |",
        "| kept runs | 6 |",
        "| runs split | 2 |",
        "| flops moved between chains | 3 |",
        "| new flops | 8 |",
        "| regrouped flops | 1 |",
        "| removed flops | 9 |",
    ]


# previous files

@pytest.mark.parametrize("keys", [("scandef",), ("stil",), ("scandef", "stil")])
def test_previous_other_files(tmp_path, previous, keys):
    other = previous_files(tmp_path / "other")

    def change(section):
        for key in keys:
            section["previous"][key] = str(other / ("scan.def" if key == "scandef" else "scan.stil"))

    path, reports = broken(tmp_path, previous, change)
    process = run("--previous", previous, *reports)
    expect_failure(process, path, other)
    assert "|" not in process.stdout


def test_previous_files_of_a_branch_not_named(tmp_path, previous):
    path, reports = broken(tmp_path, previous, lambda section: section.pop("previous"))
    expect_failure(run("--previous", previous, *reports), path, "previous")


def test_previous_folder_without_the_files_read(tmp_path, branches):
    other = previous_files(tmp_path / "other")
    expect_failure(run("--previous", other, *arguments(branches)), other / "scan.def")


# reports of another kind

def test_stitch_report(tmp_path, previous, branches):
    content = json.loads(branches["ndft-seed2"].read_text())
    content["summary"]["command"] = "stitch"
    del content["restitch"]
    path = write(tmp_path / "stitch" / "report.json", content)
    expect_failure(run(f"ndft={branches['ndft']}", f"ndft-seed2={path}"), path, "not of a restitch")


def test_stitch_report_with_a_restitch_section(tmp_path, branches):
    content = json.loads(branches["ndft-seed2"].read_text())
    content["summary"]["command"] = "stitch"
    path = write(tmp_path / "stitch" / "report.json", content)
    expect_failure(run(f"ndft-seed2={path}"), path, "not of a restitch")


def test_restitch_report_without_its_section(tmp_path, branches):
    content = json.loads(branches["ndft-seed2"].read_text())
    del content["restitch"]
    path = write(tmp_path / "restitch" / "report.json", content)
    expect_failure(run(f"ndft-seed2={path}"), path, "restitch")


def test_restitch_section_not_an_object(tmp_path, branches):
    content = json.loads(branches["ndft-seed2"].read_text())
    content["restitch"] = [content["restitch"]]
    path = write(tmp_path / "restitch" / "report.json", content)
    expect_failure(run(f"ndft-seed2={path}"), path, "restitch")


def test_report_without_summary(tmp_path, branches):
    content = json.loads(branches["ndft-seed2"].read_text())
    del content["summary"]
    path = write(tmp_path / "restitch" / "report.json", content)
    expect_failure(run(f"ndft-seed2={path}"), path)


# unreadable reports

def test_missing_report(tmp_path, branches):
    missing = tmp_path / "ndft-seed3" / "stitch" / "report.json"
    process = run(*arguments(branches), f"ndft-seed3={missing}")
    expect_failure(process, missing)
    assert "|" not in process.stdout


def test_report_is_a_folder(tmp_path, branches):
    folder = tmp_path / "ndft-seed3" / "stitch"
    folder.mkdir(parents=True)
    expect_failure(run(*arguments(branches), f"ndft-seed3={folder}"), folder)


@pytest.mark.parametrize("text", ["", "{\"summary\": {\"command\": \"restitch\"},", "kept 4710\n"])
def test_report_not_json(tmp_path, branches, text):
    path = write(tmp_path / "ndft-seed3" / "stitch" / "report.json", text)
    expect_failure(run(*arguments(branches), f"ndft-seed3={path}"), path, "JSON")


def test_report_not_an_object(tmp_path, branches):
    path = write(tmp_path / "ndft-seed3" / "stitch" / "report.json", [1, 2, 3])
    expect_failure(run(*arguments(branches), f"ndft-seed3={path}"), path)


# counts

@pytest.mark.parametrize("key", list(LABELS))
def test_missing_count(tmp_path, previous, key):
    path, reports = broken(tmp_path, previous, lambda section: section.pop(key))
    process = run(*reports)
    expect_failure(process, path, key)
    assert "|" not in process.stdout


@pytest.mark.parametrize("key", COUNTS)
@pytest.mark.parametrize("value", [-1, 4.5, "10", None, True], ids=["negative", "fraction", "text", "null", "bool"])
def test_count_not_a_count(tmp_path, previous, key, value):
    path, reports = broken(tmp_path, previous, lambda section: section.update({key: value}))
    expect_failure(run(*reports), path, key)


def test_kept_in_order_above_kept(tmp_path, previous):
    def change(section):
        section["kept_in_order"] = 4711
        section["kept_in_order_share"] = 1.0

    path, reports = broken(tmp_path, previous, change)
    expect_failure(run(*reports), path, "add up")


def test_runs_split_above_runs(tmp_path, previous):
    path, reports = broken(tmp_path, previous, lambda section: section.update({"runs_split": 17}))
    expect_failure(run(*reports), path, "add up")


def test_flops_moved_above_kept(tmp_path, previous):
    path, reports = broken(tmp_path, previous, lambda section: section.update({"flops_moved": 4711}))
    expect_failure(run(*reports), path, "add up")


def test_previous_flops_not_kept_removed_or_regrouped(tmp_path, previous):
    # every flop of the previous files is kept, regrouped or removed
    path, reports = broken(tmp_path, previous, lambda section: section.update({"removed": 80}))
    expect_failure(run(*reports), path, "add up")


def test_new_flops_not_the_rest_of_n(tmp_path, previous):
    # the N flops to chain are the kept, the regrouped and the new flops
    path, reports = broken(tmp_path, previous, lambda section: section.update({"new": 12}))
    expect_failure(run(*reports), path, "add up")


# share in order

@pytest.mark.parametrize("share", [0.95, 0.9840, 0.9842, 1.0])
def test_share_not_kept_in_order_over_kept(tmp_path, previous, share):
    # 4,635 / 4,710 is 0.98408, so 0.9841 to four places
    path, reports = broken(tmp_path, previous, lambda section: section.update({"kept_in_order_share": share}))
    expect_failure(run(*reports), path, "kept_in_order_share")


def test_share_of_the_small_drop(tmp_path, previous):
    path, reports = broken(tmp_path, previous, lambda section: section.update({"kept_in_order_share": 0.8}),
                           build=small_drop)
    expect_failure(run(*reports), path, "kept_in_order_share")


@pytest.mark.parametrize("share", [-0.0159, 1.0159, 98.41, "0.9841", None],
                         ids=["negative", "above-one", "percent", "text", "null"])
def test_share_outside_zero_to_one(tmp_path, previous, share):
    path, reports = broken(tmp_path, previous, lambda section: section.update({"kept_in_order_share": share}))
    expect_failure(run(*reports), path, "kept_in_order_share")


def test_nothing_kept(tmp_path, previous):
    path = write(tmp_path / "regrouped" / "report.json", regrouped_drop(previous))
    lines = table(run("--previous", previous, f"regrouped={path}"))
    assert lines[2:6] == ["| flops kept | 0 |", "| kept flops on their old chain in order | 0 |",
                          "| share in order (%) | 0.00 |", "| kept runs | 0 |"]


@pytest.mark.parametrize("share", [-0.5, 1.5])
def test_share_outside_zero_to_one_with_nothing_kept(tmp_path, previous, share):
    # with no kept flop the share has no ratio to be compared with, so only its range is left
    path, reports = broken(tmp_path, previous, lambda section: section.update({"kept_in_order_share": share}),
                           build=regrouped_drop)
    expect_failure(run(*reports), path, "kept_in_order_share")


# command line

@pytest.mark.parametrize("form", ["{path}", "={path}", "ndft-seed3="])
def test_argument_without_name(branches, form):
    entry = form.format(path=branches["ndft-seed2"])
    process = run(f"ndft={branches['ndft']}", entry)
    expect_failure(process, "NAME=REPORT")
    assert "|" not in process.stdout


def test_no_report(previous):
    expect_failure(run("--previous", previous))
