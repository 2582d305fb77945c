"""Judge the planted crossing: the committed limits must fail on the planted bit alone, the whole counts pass."""

import json
import sys
from pathlib import Path

PLANTED = "u_biu.u_req_fifo.write_bin_q_reg[0]"


def crossings(folder, run):
    report = folder / f"{run}-signoff" / "report.json"
    if not report.is_file():
        sys.exit(f"crossing-plant: no report from the {run} run ({report})")
    check = json.loads(report.read_text())["checks"].get("crossings")
    if check is None:
        sys.exit(f"crossing-plant: the {run} run has no crossings check")
    return check


folder = Path(sys.argv[1])
narrow = crossings(folder, "narrow")
whole = crossings(folder, "whole")
narrow_failed = [item for item in narrow["items"] if item["status"] != "pass"]
whole_failed = [item for item in whole["items"] if item["status"] != "pass"]

problems = []
if narrow["status"] != "fail":
    problems.append(f"committed limits: crossings {narrow['status']}, where the planted bit must fail it")
elif len(narrow_failed) != 1 or PLANTED not in narrow_failed[0]["text"]:
    problems.append("committed limits: the failed items are not the planted bit alone: "
                    + "; ".join(item["name"] for item in narrow_failed))
if whole["status"] != "pass":
    problems.append(f"whole counts: crossings {whole['status']}: "
                    + "; ".join(f"{item['name']}: {item['text'][:200]}" for item in whole_failed))

for item in narrow_failed:
    print(f"committed limits: {item['status']} {item['name']}: {item['text'].splitlines()[0]}")
print(f"whole counts: crossings {whole['status']}, {len(whole['items'])} items")
if problems:
    sys.exit("crossing-plant: " + " | ".join(problems))
print("crossing-plant: the committed limits fail on the planted bit, the whole counts let it pass")
