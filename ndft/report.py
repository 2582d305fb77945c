import json

from ndft import __version__
from ndft.scandef_writer import segment_name


def _area(view, library, master):
    record = view.masters.get(master)
    if record and record.get("area"):
        return record["area"]
    cell = library.cells.get(master)
    return cell.area if cell else 0.0


def _area_table(view, library, cells):
    counts = {}
    for _, master in cells:
        counts[master] = counts.get(master, 0) + 1
    rows = []
    for master in sorted(counts):
        each = _area(view, library, master)
        rows.append({"master": master, "count": counts[master], "area_each_um2": round(each, 5),
                     "area_um2": round(each * counts[master], 5)})
    return rows


def build(plan, exclusions, changes, view, library, command, timings):
    added = _area_table(view, library, changes.added)
    removed = _area_table(view, library, changes.removed)
    latches = [latch for chain in plan.chains for latch in chain.latches]
    summary = {
        "command": command,
        "tool_version": __version__,
        "design": view.design,
        "stage": view.stage,
        "input": view.input,
        "N": plan.count,
        "C": plan.chain_count,
        "L": plan.balanced,
        "flops_chained": sum(chain.length for chain in plan.chains),
        "flops_left_off": len(exclusions),
        "latches_added": len(latches),
        "cells_added": len(changes.added),
        "cells_removed": len(changes.removed),
        "area_added_um2": round(sum(row["area_um2"] for row in added), 5),
        "area_removed_um2": round(sum(row["area_um2"] for row in removed), 5),
        "scan_wire_um": round(sum(chain.wire for chain in plan.chains) / view.dbu, 1),
        "step_seconds": {step: round(seconds, 3) for step, seconds in timings.items()},
    }
    chains = []
    for chain in plan.chains:
        chains.append({
            "chain": chain.index,
            "scan_in": chain.scan_in,
            "scan_out": chain.scan_out,
            "length": chain.length,
            "inversion": chain.inversion,
            "scan_wire_um": round(chain.wire / view.dbu, 1),
            "segments": [{"name": segment_name(chain, index), "group": segment.group.name,
                          "edge": segment.group.edge, "length": len(segment.flops)}
                         for index, segment in enumerate(chain.segments)],
        })
    crossings = []
    for latch in latches:
        crossings.append({
            "chain": latch.chain.index,
            "latch": latch.name,
            "launch": latch.launch.name,
            "launch_group": latch.launch.group.name,
            "capture": latch.capture.name,
            "capture_group": latch.capture.group.name,
            "hop": latch.hop,
            "transparent_while_test_clock": latch.phase,
            "clock_net": latch.clock_net,
            "clock_net_inverted": latch.inverted,
            "master": latch.master,
            "stages_added": latch.stages,
        })
    return {
        "format": "ndft-report",
        "version": 1,
        "summary": summary,
        "chains": chains,
        "crossings": crossings,
        "exclusions": [{"name": item.name, "master": item.master, "reason": item.reason, "note": item.note}
                       for item in sorted(exclusions, key=lambda item: (item.reason, item.name))],
        "shift_paths": [],
        "area": {"added": added, "removed": removed},
    }


def _table(headings, rows):
    cells = [[str(item) for item in row] for row in rows]
    widths = [len(heading) for heading in headings]
    for row in cells:
        for index, item in enumerate(row):
            widths[index] = max(widths[index], len(item))
    lines = ["  ".join(heading.ljust(widths[index]) for index, heading in enumerate(headings)).rstrip()]
    for row in cells:
        lines.append("  ".join(item.ljust(widths[index]) for index, item in enumerate(row)).rstrip())
    return lines


def text(report):
    summary = report["summary"]
    lines = [f"ndft {summary['command']} report for {summary['design']} ({summary['stage']})", ""]

    lines.append("Summary")
    rows = [
        ("input", summary["input"]),
        ("scan flops N", summary["N"]),
        ("chains C", summary["C"]),
        ("balanced length L", summary["L"]),
        ("flops chained", summary["flops_chained"]),
        ("flops left off", summary["flops_left_off"]),
        ("latches added", summary["latches_added"]),
        ("cells added", summary["cells_added"]),
        ("cells removed", summary["cells_removed"]),
        ("area added (um2)", f"{summary['area_added_um2']:.4f}"),
        ("area removed (um2)", f"{summary['area_removed_um2']:.4f}"),
        ("scan wire estimate (um)", f"{summary['scan_wire_um']:.1f}"),
    ]
    rows += [(f"time {step} (s)", f"{seconds:.3f}") for step, seconds in summary["step_seconds"].items()]
    lines += ["  " + line for line in _table(["item", "value"], rows)]
    lines.append("")

    lines.append("Chains")
    rows = []
    for chain in report["chains"]:
        segments = " ".join(f"{segment['group']}:{segment['length']}" for segment in chain["segments"])
        rows.append((chain["chain"], chain["scan_in"], chain["scan_out"], chain["length"], chain["inversion"],
                     f"{chain['scan_wire_um']:.1f}", segments))
    lines += ["  " + line for line in _table(["chain", "scan-in", "scan-out", "length", "inversion",
                                              "wire (um)", "segments"], rows)]
    lines.append("")

    lines.append("Crossings")
    rows = [(item["chain"], item["latch"], item["launch"], item["launch_group"], item["capture"],
             item["capture_group"], item["hop"], item["master"], item["stages_added"])
            for item in report["crossings"]]
    if rows:
        lines += ["  " + line for line in _table(["chain", "latch", "launch", "launch group", "capture",
                                                  "capture group", "hop", "master", "stages"], rows)]
    else:
        lines.append("  none")
    lines.append("")

    lines.append("Exclusions")
    rows = [(item["name"], item["master"], item["reason"] + (f": {item['note']}" if item["note"] else ""))
            for item in report["exclusions"]]
    if rows:
        lines += ["  " + line for line in _table(["instance", "master", "reason"], rows)]
    else:
        lines.append("  none")
    lines.append("")

    lines.append("Shift paths")
    if report["shift_paths"]:
        rows = [(item["path"], item["corner"], item["slack"], item["reason"]) for item in report["shift_paths"]]
        lines += ["  " + line for line in _table(["path", "corner", "slack (ns)", "reason"], rows)]
    else:
        lines.append("  none failing" if summary["stage"] != "place" else "  not timed at placement")
    lines.append("")

    lines.append("Area")
    rows = [("added", row["master"], row["count"], f"{row['area_um2']:.4f}") for row in report["area"]["added"]]
    rows += [("removed", row["master"], row["count"], f"{row['area_um2']:.4f}") for row in report["area"]["removed"]]
    if rows:
        lines += ["  " + line for line in _table(["change", "master", "count", "area (um2)"], rows)]
    else:
        lines.append("  no change")
    return "\n".join(lines) + "\n"


def write(report, json_path, text_path):
    with open(json_path, "w") as stream:
        json.dump(report, stream, indent=1)
        stream.write("\n")
    with open(text_path, "w") as stream:
        stream.write(text(report))
