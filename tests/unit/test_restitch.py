import bisect
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "cases" / "restitch"))

import dropcase  # noqa: E402
import scanview  # noqa: E402
from conftest import RUNS, ChangeList, Netlist, ScanDef, Stil, trace_chains  # noqa: E402
from dropcase import group_name, plain  # noqa: E402

REPO = Path(__file__).resolve().parents[2]
FOLDER = RUNS / "restitch"
OUTPUTS = ("edits.tcl", "scan.def", "scan.stil", "report.json", "report.txt", "plan.json")
SUMMARY_LINE = re.compile(
    r"ndft: (\d+) flops on (\d+) chains of at most (\d+), (\d+) kept \((\d+\.\d)% on their old chain in order\), "
    r"(\d+) removed, (\d+) new, (\d+) moved, (\d+) runs split, (\d+) lockup latches, (\d+) left off")


# previous chains and what the specification makes of them

class Model:
    """The previous chains as the files give them, matched against the new design by the rules of Netlist drops."""

    def __init__(self, scandef, stil, view, expected):
        self.flops = {plain(name): record for name, record in expected["flops"].items()}
        self.group = {name: group_name(record) for name, record in self.flops.items()}
        self.edge = {name: record["edge"] for name, record in self.flops.items()}
        self.in_design = {plain(record["name"]) for record in view["sequentials"]}
        self.exclusions = {plain(name): record for name, record in expected["exclusions"].items()}
        self.chain_count = view["constraints"]["set_chain_count"]

        # previous chains: the STIL's order cut into the SCANDEF's segments
        self.previous = []
        for c in range(self.chain_count):
            cells = [plain(name) for name in stil.chains[f"chain{c}"]["cells"]]
            segments = []
            start = 0
            s = 0
            while f"chain{c}_seg{s}" in scandef.chains:
                record = scandef.chains[f"chain{c}_seg{s}"]
                size = len(record["floating"]) + len(record["ordered"])
                segments.append({"partition": record["partition"], "flops": cells[start:start + size]})
                start += size
                s += 1
            assert start == len(cells), f"previous chain{c}: the STIL and the SCANDEF differ in length"
            first = scandef.chains[f"chain{c}_seg0"]["start"]
            last = scandef.chains[f"chain{c}_seg{s - 1}"]["stop"]
            self.previous.append({"scan_in": first[-1], "scan_out": last[-1], "segments": segments})

        # matching
        self.kept, self.regrouped, self.removed = {}, {}, {}
        self.runs = []
        self.kept_by_chain = {c: [] for c in range(self.chain_count)}
        self.previous_flops = set()
        for c, chain in enumerate(self.previous):
            for s, segment in enumerate(chain["segments"]):
                group = self.segment_group(segment["flops"])
                segment["group"] = group
                run = []
                for name in segment["flops"]:
                    self.previous_flops.add(name)
                    if name not in self.flops:
                        self.removed[name] = c
                    elif self.group[name] != group:
                        self.regrouped[name] = (c, segment["partition"])
                    else:
                        self.kept[name] = c
                        run.append(name)
                        self.kept_by_chain[c].append(name)
                if run:
                    self.runs.append(run)
        self.new = sorted(set(self.flops) - self.previous_flops)
        self.run_of = {}
        for number, run in enumerate(self.runs):
            for place, name in enumerate(run):
                self.run_of[name] = (number, place)

        # closing over, with the sort of step 1 where a group changed its edge
        self.closed = []
        self.sorted = set()
        for c, chain in enumerate(self.previous):
            segments = []
            for segment in chain["segments"]:
                names = [name for name in segment["flops"] if name in self.kept]
                if not names:
                    continue
                if segments and segments[-1][0] == segment["group"]:
                    segments[-1][1].extend(names)
                else:
                    segments.append((segment["group"], names))
            edges = [self.edge[names[0]] for _, names in segments]
            if "".join(edges) != "".join(sorted(edges)):
                self.sorted.add(c)
                segments.sort(key=lambda item: self.edge[item[1][0]])
            self.closed.append(segments)

        # quotas and tails
        self.count = len(self.flops)
        self.balanced = math.ceil(self.count / self.chain_count)
        self.long_chains = self.count - self.chain_count * (self.balanced - 1)
        ranking = sorted(range(self.chain_count), key=lambda c: (-len(self.kept_by_chain[c]), c))
        self.quota = {c: self.balanced - 1 for c in range(self.chain_count)}
        for c in ranking[:self.long_chains]:
            self.quota[c] = self.balanced
        self.tails = {}
        for c in range(self.chain_count):
            excess = len(self.kept_by_chain[c]) - self.quota[c]
            if excess > 0:
                order = [name for _, names in self.closed[c] for name in names]
                self.tails[c] = order[-excess:]
        self.moved = {name for tail in self.tails.values() for name in tail}

    def segment_group(self, names):
        counts = {}
        first = {}
        for position, name in enumerate(names):
            if name in self.flops:
                group = self.group[name]
                counts[group] = counts.get(group, 0) + 1
                first.setdefault(group, position)
        if not counts:
            return None
        most = max(counts.values())
        return min((group for group, count in counts.items() if count == most), key=lambda group: first[group])

    def removed_reason(self, name):
        if name not in self.in_design:
            return "not_in_design"
        return self.exclusions[name]["reason"]


# one run of the engine

class Outcome:
    def __init__(self, name, view, expected, scandef_path, stil_path, folder):
        self.name = name
        self.view = view
        self.expected = expected
        self.folder = folder
        self.scandef_path = scandef_path
        self.stil_path = stil_path
        self.view_path = dropcase.write_view(folder, view, expected)
        self.out_dir = folder / "out"
        if self.out_dir.exists():
            shutil.rmtree(self.out_dir)
        self.out_dir.mkdir(parents=True)
        self.process = dropcase.run_engine(self.view_path, self.out_dir, scandef_path, stil_path)
        self.model = Model(ScanDef(Path(scandef_path).read_text()), Stil(Path(stil_path).read_text()), view, expected)
        self._cache = {}

    def describe(self):
        return f"ndft plan on {self.name} exited {self.process.returncode}\nstderr:\n{self.process.stderr[-4000:]}"

    def succeeded(self):
        assert self.process.returncode == 0, self.describe()
        for name in OUTPUTS:
            assert (self.out_dir / name).is_file(), f"{name} was not written"

    def _once(self, key, build):
        if key not in self._cache:
            self._cache[key] = build()
        return self._cache[key]

    @property
    def changes(self):
        self.succeeded()
        return self._once("changes", lambda: ChangeList(self.out_dir / "edits.tcl"))

    @property
    def netlist(self):
        def build():
            netlist = Netlist(self.view)
            netlist.apply(self.changes.calls)
            netlist.check_drivers()
            return netlist
        return self._once("netlist", build)

    @property
    def chains(self):
        """The traced chains by previous chain number, found through the scan-in port each must keep."""
        def build():
            traced = {chain["scan_in"]: chain for chain in trace_chains(self.view, self.netlist)}
            chains = []
            for previous in self.model.previous:
                assert previous["scan_in"] in traced, f"no chain starts at {previous['scan_in']}"
                chain = traced[previous["scan_in"]]
                for element in chain["elements"]:
                    element["name"] = plain(element["name"])
                chain["flops"] = [plain(name) for name in chain["flops"]]
                chains.append(chain)
            return chains
        return self._once("chains", build)

    def flops(self, c):
        return self.chains[c]["flops"]

    def segments(self, c):
        segments = [[]]
        for element in self.chains[c]["elements"]:
            if element["kind"] == "latch":
                segments.append([])
            else:
                segments[-1].append(element["name"])
        return segments

    @property
    def chain_of(self):
        return self._once("chain_of", lambda: {name: c for c in range(len(self.chains)) for name in self.flops(c)})

    @property
    def position(self):
        return self._once("position", lambda: {name: index for c in range(len(self.chains))
                                                for index, name in enumerate(self.flops(c))})

    @property
    def scandef(self):
        self.succeeded()
        return self._once("scandef", lambda: ScanDef((self.out_dir / "scan.def").read_text()))

    def member_lists(self, segment):
        """The FLOATING and ORDERED lists of one SCANDEF segment, in the order written."""
        text = (self.out_dir / "scan.def").read_text()
        match = re.search(rf"^\s*- {segment}\s(.*?);", text, re.S | re.M)
        assert match, f"the SCANDEF has no {segment}"
        lists = []
        for option in re.split(r"\s\+\s", " " + match.group(1)):
            words = option.split()
            if words and words[0] in ("FLOATING", "ORDERED"):
                names = re.findall(r"(\S+)\s*\(\s*IN\s+\S+\s*\)\s*\(\s*OUT\s+\S+\s*\)", option)
                lists.append((words[0], [plain(name) for name in names]))
        return lists

    @property
    def stil(self):
        self.succeeded()
        return self._once("stil", lambda: Stil((self.out_dir / "scan.stil").read_text()))

    @property
    def report(self):
        self.succeeded()
        return self._once("report", lambda: json.loads((self.out_dir / "report.json").read_text()))

    @property
    def restitch(self):
        report = self.report
        assert "restitch" in report, "report.json has no restitch section"
        return report["restitch"]

    # figures computed from the traced chains

    def moved(self):
        model = self.model
        return {name for name, c in model.kept.items() if self.chain_of.get(name) != c}

    def kept_in_order(self):
        total = 0
        for c, names in self.model.kept_by_chain.items():
            total += longest_common_subsequence(names, self.flops(c))
        return total

    def run_figures(self):
        split = moved_whole = inserted = 0
        for run in self.model.runs:
            chains = {self.chain_of[name] for name in run}
            home = self.model.kept[run[0]]
            if len(chains) > 1:
                split += 1
            elif chains != {home}:
                moved_whole += 1
            for first, second in zip(run, run[1:]):
                if self.chain_of[first] == self.chain_of[second] and \
                        self.position[second] != self.position[first] + 1:
                    inserted += 1
                    break
        return split, moved_whole, inserted

    def ordered_stretches(self, segment):
        """Stretches of at least two flops of a segment that follow each other in one kept run."""
        stretches = []
        current = []
        for name in segment:
            here = self.model.run_of.get(name)
            if current and here is not None:
                before = self.model.run_of.get(current[-1])
                if before is not None and before[0] == here[0] and here[1] == before[1] + 1:
                    current.append(name)
                    continue
            if len(current) >= 2:
                stretches.append(current)
            current = [name] if here is not None else []
        if len(current) >= 2:
            stretches.append(current)
        return stretches


def longest_common_subsequence(first, second):
    """Of two lists of distinct names, through the longest increasing run of positions."""
    where = {name: index for index, name in enumerate(second)}
    tails = []
    for name in first:
        if name not in where:
            continue
        index = bisect.bisect_left(tails, where[name])
        if index == len(tails):
            tails.append(where[name])
        else:
            tails[index] = where[name]
    return len(tails)


# the cases

def folder_of(name):
    folder = FOLDER / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


def drop_outcome(name):
    drop = dropcase.CASES[name]()
    view, expected = drop.build()
    folder = folder_of(name)
    scandef, stil = drop.write_previous(folder, view)
    return Outcome(name, view, expected, scandef, stil, folder)


def stitched_mixed():
    """The stitch of the mixed case, which gives the previous files of the mixed drops."""
    view, expected = scanview.good_case("mixed")
    folder = folder_of("mixed_stitch")
    view_path = dropcase.write_view(folder, view, expected)
    out_dir = folder / "out"
    out_dir.mkdir()
    process = dropcase.run_engine(view_path, out_dir)
    assert process.returncode == 0, f"the stitch of the mixed case failed:\n{process.stderr[-3000:]}"
    return view, expected, out_dir


def mixed_outcome(name, outcome):
    if name == "second_pass":
        first = outcome("mixed_drop")
        first.succeeded()
        view, expected, source = first.view, first.expected, first.out_dir
    else:
        view, expected, source = stitched_mixed()
        if name == "mixed_drop":
            view, expected = dropcase.mixed_after_drop().build()
    folder = folder_of(name)
    scandef, stil = folder / "previous.def", folder / "previous.stil"
    shutil.copy(source / "scan.def", scandef)
    shutil.copy(source / "scan.stil", stil)
    return Outcome(name, view, expected, scandef, stil, folder)


MIXED = ["mixed_unchanged", "mixed_drop", "second_pass"]
ALL_CASES = list(dropcase.CASES) + MIXED
_OUTCOMES = {}


@pytest.fixture(scope="module")
def outcome():
    def get(name):
        if name not in _OUTCOMES:
            _OUTCOMES[name] = mixed_outcome(name, get) if name in MIXED else drop_outcome(name)
        return _OUTCOMES[name]
    return get


# balance and membership

@pytest.mark.parametrize("case", ALL_CASES)
def test_run_writes_every_output(outcome, case):
    outcome(case).succeeded()


@pytest.mark.parametrize("case", ALL_CASES)
def test_every_chain_ends_at_its_quota(outcome, case):
    result = outcome(case)
    model = result.model
    lengths = [len(result.flops(c)) for c in range(model.chain_count)]
    assert set(lengths) <= {model.balanced, model.balanced - 1}, f"lengths {lengths} with L = {model.balanced}"
    assert lengths.count(model.balanced) == model.long_chains, f"lengths {lengths} with L = {model.balanced}"
    assert lengths == [model.quota[c] for c in range(model.chain_count)], \
        "the quota L goes to the chains with the most kept flops, then to the lower chain number"
    summary = result.report["summary"]
    assert (summary["N"], summary["C"], summary["L"]) == (model.count, model.chain_count, model.balanced)


@pytest.mark.parametrize("case", ALL_CASES)
def test_every_chainable_flop_is_on_exactly_one_chain(outcome, case):
    result = outcome(case)
    chained = [name for c in range(len(result.chains)) for name in result.flops(c)]
    assert len(chained) == len(set(chained)), "a flop is on two chains"
    assert set(chained) == set(result.model.flops)
    assert not set(chained) & set(result.model.removed), "a removed flop is still chained"


@pytest.mark.parametrize("case", ALL_CASES)
def test_each_chain_keeps_its_scan_ports(outcome, case):
    result = outcome(case)
    for c, previous in enumerate(result.model.previous):
        assert plain(result.chains[c]["scan_out"]) == plain(previous["scan_out"]), \
            f"chain {c} moved from {previous['scan_out']} to {result.chains[c]['scan_out']}"


# order of the kept flops

@pytest.mark.parametrize("case", ALL_CASES)
def test_kept_runs_keep_their_order_on_every_chain(outcome, case):
    result = outcome(case)
    for run in result.model.runs:
        for c in range(len(result.chains)):
            placed = [name for name in run if result.chain_of[name] == c]
            positions = [result.position[name] for name in placed]
            assert positions == sorted(positions), f"chain {c} holds the run {placed} out of order"


@pytest.mark.parametrize("case", ALL_CASES)
def test_kept_flops_that_stay_keep_their_relative_order(outcome, case):
    result = outcome(case)
    for c, names in result.model.kept_by_chain.items():
        if c in result.model.sorted:
            continue
        staying = [name for name in names if result.chain_of[name] == c]
        new_order = [name for name in result.flops(c) if name in set(staying)]
        assert new_order == staying, f"chain {c}: kept flops reordered"


@pytest.mark.parametrize("case", ALL_CASES)
def test_only_the_excess_moves_and_it_is_each_chains_last_kept_flops(outcome, case):
    result = outcome(case)
    model = result.model
    excess = sum(max(0, len(names) - model.quota[c]) for c, names in model.kept_by_chain.items())
    moved = result.moved()
    assert len(moved) == excess, f"{len(moved)} kept flops changed chains, the excess is {excess}"
    assert moved == model.moved, f"moved {sorted(moved - model.moved)}, kept back {sorted(model.moved - moved)}"


# clock groups and lockup latches

@pytest.mark.parametrize("case", ALL_CASES)
def test_falling_flops_never_follow_rising_ones(outcome, case):
    result = outcome(case)
    for c in range(len(result.chains)):
        edges = "".join(result.model.edge[name] for name in result.flops(c))
        assert edges == "".join(sorted(edges)), f"chain {c} edges {edges}"


@pytest.mark.parametrize("case", ALL_CASES)
def test_lockup_latch_at_every_group_change_and_nowhere_else(outcome, case):
    result = outcome(case)
    model = result.model
    for c, chain in enumerate(result.chains):
        elements = chain["elements"]
        latches = []
        for index, element in enumerate(elements):
            if element["kind"] != "latch":
                continue
            assert 0 < index < len(elements) - 1, f"chain {c}: latch {element['name']} at an end"
            launch, capture = elements[index - 1], elements[index + 1]
            assert launch["kind"] == capture["kind"] == "flop", f"chain {c}: {element['name']} beside a latch"
            latches.append(element["name"])
            assert model.group[launch["name"]] != model.group[capture["name"]], \
                f"chain {c}: {element['name']} inside group {model.group[launch['name']]}"
            hop = model.edge[launch["name"]] + model.edge[capture["name"]]
            assert hop != "RF", f"chain {c}: rising-to-falling hop {launch['name']} to {capture['name']}"
            record = model.flops[launch["name"]]
            transparent_low = hop in ("RR", "FR")
            wanted = scanview.LOW_LATCH if transparent_low != record["inverted"] else scanview.HIGH_LATCH
            instance = result.netlist.instances[element["name"]]
            assert instance["master"] == wanted, f"chain {c}: {element['name']} on hop {hop} is {instance['master']}"
            assert instance["pins"].get("CLK") == record["clock_net"], \
                f"chain {c}: {element['name']} is not clocked from {launch['name']}'s net"
        flops = [element["name"] for element in elements if element["kind"] == "flop"]
        changes = sum(model.group[a] != model.group[b] for a, b in zip(flops, flops[1:]))
        assert len(latches) == changes, f"chain {c}: {changes} group changes, {len(latches)} latches"
        assert latches == [f"ndft_lockup_{c}_{n}" for n in range(len(latches))], f"chain {c}: latches {latches}"


@pytest.mark.parametrize("case", ALL_CASES)
def test_no_chain_gains_a_second_segment_of_a_group(outcome, case):
    result = outcome(case)
    model = result.model
    for c in range(len(result.chains)):
        before = {}
        for group, _ in model.closed[c]:
            before[group] = before.get(group, 0) + 1
        after = {}
        for segment in result.segments(c):
            group = model.group[segment[0]]
            after[group] = after.get(group, 0) + 1
        for group, count in after.items():
            assert count <= max(before.get(group, 0), 1), \
                f"chain {c} holds {count} segments of {group}, {before.get(group, 0)} after closing over"


# SCANDEF and STIL

@pytest.mark.parametrize("case", ALL_CASES)
def test_scandef_segments_follow_the_chains(outcome, case):
    result = outcome(case)
    model = result.model
    scandef = result.scandef
    names = set()
    for c, previous in enumerate(model.previous):
        segments = result.segments(c)
        for s, segment in enumerate(segments):
            name = f"chain{c}_seg{s}"
            assert name in scandef.chains, f"the SCANDEF has no {name}"
            record = scandef.chains[name]
            names.add(name)
            listed = [member["name"] for member in record["floating"] + record["ordered"]]
            assert sorted(listed) == sorted(segment), f"{name} lists {listed}, the chain holds {segment}"
            assert record["partition"] == model.group[segment[0]], f"{name} partition {record['partition']}"
            assert record["maxbits"] == len(segment)
            start = ("PIN", plain(previous["scan_in"])) if s == 0 else (f"ndft_lockup_{c}_{s - 1}", "Q")
            stop = ("PIN", plain(previous["scan_out"])) if s == len(segments) - 1 else (f"ndft_lockup_{c}_{s}", "D")
            assert record["start"] == start and record["stop"] == stop, f"{name}: {record['start']} {record['stop']}"
    assert set(scandef.chains) == names


@pytest.mark.parametrize("case", ALL_CASES)
def test_scandef_writes_kept_stretches_as_ordered_lists(outcome, case):
    result = outcome(case)
    for c in range(len(result.chains)):
        for s, segment in enumerate(result.segments(c)):
            lists = result.member_lists(f"chain{c}_seg{s}")
            keywords = [keyword for keyword, _ in lists]
            assert keywords == sorted(keywords, key=lambda word: word == "ORDERED"), \
                f"chain{c}_seg{s}: ORDERED lists must follow the FLOATING list"
            wanted = result.ordered_stretches(segment)
            ordered = [names for keyword, names in lists if keyword == "ORDERED"]
            assert sorted(ordered) == sorted(wanted), f"chain{c}_seg{s}: ORDERED {ordered}, kept stretches {wanted}"
            in_stretches = {name for stretch in wanted for name in stretch}
            floating = [name for keyword, names in lists if keyword == "FLOATING" for name in names]
            assert sorted(floating) == sorted(name for name in segment if name not in in_stretches)


@pytest.mark.parametrize("case", ALL_CASES)
def test_stil_lists_every_chain_in_shift_order(outcome, case):
    result = outcome(case)
    for c, previous in enumerate(result.model.previous):
        chain = result.stil.chains.get(f"chain{c}")
        assert chain is not None, f"the STIL has no chain{c}"
        assert [plain(name) for name in chain["cells"]] == result.flops(c), f"chain{c} ScanCells differ"
        assert int(chain["ScanLength"][0]) == len(result.flops(c))
        assert plain(chain["ScanIn"][0]) == plain(previous["scan_in"])
        assert plain(chain["ScanOut"][0]) == plain(previous["scan_out"])


# report

@pytest.mark.parametrize("case", ALL_CASES)
def test_report_counts_follow_the_matching(outcome, case):
    result = outcome(case)
    model = result.model
    section = result.restitch
    assert (section["kept"], section["removed"], section["new"], section["regrouped"]) == \
        (len(model.kept), len(model.removed), len(model.new), len(model.regrouped))
    previous = section["previous"]
    assert previous["flops"] == len(model.previous_flops)
    assert Path(previous["scandef"]).name == Path(result.scandef_path).name
    assert Path(previous["stil"]).name == Path(result.stil_path).name


@pytest.mark.parametrize("case", ALL_CASES)
def test_report_stability_figures(outcome, case):
    result = outcome(case)
    section = result.restitch
    kept_in_order = result.kept_in_order()
    split, moved_whole, inserted = result.run_figures()
    assert section["kept_in_order"] == kept_in_order
    assert section["kept_in_order_share"] == round(kept_in_order / len(result.model.kept), 4)
    assert section["runs"] == len(result.model.runs)
    assert section["runs_split"] == split
    assert section["runs_moved"] == moved_whole
    assert section["runs_with_insertions"] == inserted
    assert section["flops_moved"] == len(result.moved())


@pytest.mark.parametrize("case", ALL_CASES)
def test_report_lists_every_moved_flop(outcome, case):
    result = outcome(case)
    model = result.model
    wanted = sorted((name, model.group[name], model.kept[name], result.chain_of[name]) for name in result.moved())
    listed = sorted((plain(item["name"]), item["group"], item["from_chain"], item["to_chain"])
                    for item in result.restitch["moved_flops"])
    assert listed == wanted


@pytest.mark.parametrize("case", ALL_CASES)
def test_report_lists_removed_regrouped_and_new_flops(outcome, case):
    result = outcome(case)
    model = result.model
    section = result.restitch
    removed = sorted((plain(item["name"]), item["from_chain"], item["reason"]) for item in section["removed_flops"])
    assert removed == sorted((name, c, model.removed_reason(name)) for name, c in model.removed.items())
    regrouped = sorted((plain(item["name"]), item["previous_group"], item["group"], item["from_chain"],
                        item["to_chain"]) for item in section["regrouped_flops"])
    assert regrouped == sorted((name, partition, model.group[name], c, result.chain_of[name])
                               for name, (c, partition) in model.regrouped.items())
    new = sorted((plain(item["name"]), item["group"], item["chain"]) for item in section["new_flops"])
    assert new == sorted((name, model.group[name], result.chain_of[name]) for name in model.new)


@pytest.mark.parametrize("case", ALL_CASES)
def test_report_chain_table(outcome, case):
    result = outcome(case)
    model = result.model
    table = {item["chain"]: item for item in result.restitch["chains"]}
    assert sorted(table) == list(range(model.chain_count))
    for c, previous in enumerate(model.previous):
        flops = result.flops(c)
        wanted = {
            "previous_length": sum(len(segment["flops"]) for segment in previous["segments"]),
            "kept": len(model.kept_by_chain[c]),
            "removed": sum(1 for home in model.removed.values() if home == c),
            "moved_out": sum(1 for name in model.kept_by_chain[c] if result.chain_of[name] != c),
            "moved_in": sum(1 for name in flops if name in model.kept and model.kept[name] != c),
            "new": sum(1 for name in flops if name not in model.kept),
            "quota": model.quota[c],
            "length": len(flops),
        }
        found = {key: table[c].get(key) for key in wanted}
        assert found == wanted, f"chain {c}"


@pytest.mark.parametrize("case", ALL_CASES)
def test_report_text_names_every_moved_regrouped_and_removed_flop(outcome, case):
    result = outcome(case)
    result.succeeded()
    text = (result.out_dir / "report.txt").read_text()
    assert re.search(r"^Restitch\b", text, re.M), "report.txt has no Restitch section"
    lines = [plain(line) for line in text.splitlines()]
    model = result.model
    for name in sorted(result.moved() | set(model.regrouped) | set(model.removed)):
        assert any(re.search(rf"(^|\s){re.escape(name)}(\s|$)", line) for line in lines), \
            f"report.txt has no line for {name}"


@pytest.mark.parametrize("case", ALL_CASES)
def test_summary_line_gives_the_figures(outcome, case):
    result = outcome(case)
    model = result.model
    section = result.restitch
    summary = result.report["summary"]
    match = SUMMARY_LINE.search(" ".join(result.process.stdout.split()))
    assert match, f"no summary line in: {result.process.stdout!r}"
    figures = [int(value) if index != 4 else float(value) for index, value in enumerate(match.groups())]
    share = section["kept_in_order"] / len(model.kept) * 100
    # the specification's line says "<new> new"; the regrouped flops are placed as new ones, so either count is
    # read as the line's figure
    assert figures[6] in (len(model.new), len(model.new) + len(model.regrouped))
    assert abs(figures[4] - share) <= 0.05 + 1e-9
    assert figures[:4] + figures[5:6] + figures[7:] == [
        model.count, model.chain_count, model.balanced, len(model.kept), len(model.removed),
        section["flops_moved"], section["runs_split"], summary["latches_added"], summary["flops_left_off"]]


@pytest.mark.parametrize("case", ALL_CASES)
def test_change_list_header_names_restitch(outcome, case):
    result = outcome(case)
    header = result.changes.header
    assert any(line.startswith("# command: restitch") for line in header), header
    fingerprint = result.view["input"]
    assert any(line.split()[-1].removeprefix("sha256:") == fingerprint.removeprefix("sha256:")
               for line in header if line.startswith("# input ")), header


# the cases of the specification and the design review

def test_review_row_12_keeps_every_run_and_balances(outcome):
    result = outcome("review_row_12")
    model = result.model
    assert (model.count, model.balanced) == (4960, 310)
    assert [len(result.flops(c)) for c in range(16)] == [310] * 16
    for c in range(16):
        kept = [name for name in result.flops(c) if name in model.kept]
        assert kept == model.kept_by_chain[c], f"chain {c}: a kept flop moved or changed order"
        assert len(result.flops(c)) - len(kept) == 10, f"chain {c} took {len(result.flops(c)) - len(kept)} new flops"
    section = result.restitch
    assert (section["flops_moved"], section["runs_split"], section["runs_moved"]) == (0, 0, 0)
    assert (section["kept_in_order"], section["kept_in_order_share"]) == (4800, 1.0)


def test_chain_7_takes_five_flops_from_each_other_chain(outcome):
    result = outcome("chain_7_shrinks")
    model = result.model
    assert (model.count, model.balanced) == (4720, 295)
    section = result.restitch
    assert (section["kept"], section["removed"], section["new"]) == (4710, 90, 10)
    assert (section["flops_moved"], section["runs_split"], section["runs_moved"]) == (75, 15, 0)
    assert (section["kept_in_order"], section["kept_in_order_share"]) == (4635, 0.9841)
    chain_7 = result.flops(7)
    for c in range(16):
        if c == 7:
            continue
        tail = model.kept_by_chain[c][-5:]
        assert result.flops(c) == model.kept_by_chain[c][:-5], f"chain {c} does not end at its 295th kept flop"
        placed = [name for name in chain_7 if name in set(tail)]
        assert placed == tail, f"chain {c}'s last 5 flops are not on chain 7 in order: {placed}"
    assert [name for name in chain_7 if name in model.kept and model.kept[name] == 7] == model.kept_by_chain[7]
    assert sorted(name for name in chain_7 if name in model.new) == model.new


def test_falling_tail_starts_a_segment_ahead_of_rising_flops(outcome):
    result = outcome("falling_tail")
    model = result.model
    falling = ["u_bus.fall_reg[5]", "u_bus.fall_reg[6]"]
    lane = model.kept_by_chain[5]
    assert result.segments(5) == [falling, lane]
    elements = result.chains[5]["elements"]
    latch = elements[2]
    assert latch["kind"] == "latch" and result.netlist.instances[latch["name"]]["master"] == scanview.LOW_LATCH
    assert result.segments(2) == [model.kept_by_chain[2][:5], model.kept_by_chain[2][5:10]]
    assert result.restitch["flops_moved"] == 2 and result.restitch["runs_split"] == 1


def test_closing_over_joins_neighbours_and_merges_segments(outcome):
    result = outcome("closing")
    a = [f"u_alu.a_reg[{k}]" for k in (0, 1, 3, 4, 5)]
    c = [f"u_alu.c_reg[{k}]" for k in (0, 2, 3)]
    assert result.segments(0) == [a + c + ["u_alu.n_reg[0]"]]
    f = [f"u_biu.f_reg[{k}]" for k in (0, 1, 3)]
    d = [f"u_alu.d_reg[{k}]" for k in (0, 1, 2, 4, 5)]
    assert result.segments(1) == [f, ["u_biu.f_reg[2]"], d]
    assert sorted(result.member_lists("chain0_seg0")) == [("FLOATING", ["u_alu.n_reg[0]"]), ("ORDERED", a),
                                                          ("ORDERED", c)]
    reasons = {plain(item["name"]): item["reason"] for item in result.restitch["removed_flops"]}
    assert reasons == {"u_alu.a_reg[2]": "not_in_design", "u_biu.b_reg[0]": "not_in_design",
                       "u_biu.b_reg[1]": "not_in_design", "u_alu.c_reg[1]": "excluded",
                       "u_alu.d_reg[3]": "dont_touch"}
    assert [(plain(item["name"]), item["previous_group"], item["group"]) for item in
            result.restitch["regrouped_flops"]] == \
        [("u_biu.f_reg[2]", "test_clk_u_bus_mux_F", "test_clk_u_core_mux_F")]


def test_quota_l_goes_to_the_chains_with_most_kept_flops(outcome):
    result = outcome("quota_tie")
    table = {item["chain"]: item["quota"] for item in result.restitch["chains"]}
    assert table == {0: 7, 1: 6, 2: 7, 3: 6}
    assert result.moved() == {"u_core.q3_reg[6]"} and result.chain_of["u_core.q3_reg[6]"] == 1


def test_ties_go_to_the_lower_chain_and_the_place_nearer_the_scan_in(outcome):
    result = outcome("ties")
    assert result.flops(0) == ["u_core.z0_reg[0]", "u_core.z0_reg[1]", "u_core.z2_reg[6]", "u_core.z0_reg[2]",
                               "u_core.z0_reg[3]", "u_core.z0_reg[4]"]
    assert result.chain_of["u_core.spare_reg[0]"] == 1


def test_chains_give_up_their_tails_in_chain_order(outcome):
    result = outcome("tail_order")
    assert (result.chain_of["u_core.o0_reg[5]"], result.chain_of["u_core.o1_reg[5]"]) == (2, 3)


def test_tail_goes_whole_to_a_chain_with_room_for_it(outcome):
    result = outcome("whole_room")
    tail = [f"u_core.w0_reg[{k}]" for k in (10, 11, 12)]
    assert result.flops(2) == [f"u_core.w2_reg[{k}]" for k in range(7)] + tail, \
        "the tail belongs as one block at the cheapest place of chain 2, its end"


def test_chain_with_most_room_takes_the_front_of_a_tail(outcome):
    result = outcome("most_room")
    front = [f"u_core.m0_reg[{k}]" for k in (10, 11, 12)]
    assert result.flops(1) == [f"u_core.m1_reg[{k}]" for k in range(7)] + front
    assert result.flops(3) == [f"u_core.m3_reg[{k}]" for k in range(9)] + ["u_core.m0_reg[13]"], \
        "the rest goes to the cheaper chain with room for it"


def test_tail_is_cut_into_pieces_of_one_group(outcome):
    result = outcome("tail_pieces")
    assert result.segments(0) == [[f"u_core.c_reg[{k}]" for k in range(7)]]
    assert result.segments(1) == [[f"u_core.k_reg[{k}]" for k in range(6)] + ["u_core.c_reg[7]"]]
    assert result.segments(2) == [[f"u_biu.x_reg[{k}]" for k in range(3)] + [f"u_biu.b_reg[{k}]" for k in range(4)]]
    assert (result.restitch["runs_split"], result.restitch["runs_moved"]) == (1, 1)


def test_group_that_changed_edge_is_sorted_ahead(outcome):
    result = outcome("edge_change")
    bus = [f"u_biu.e_reg[{k}]" for k in range(3)]
    core = [f"u_core.e_reg[{k}]" for k in range(5)]
    assert result.segments(0) == [bus, core]
    assert result.restitch["kept"] == 16 and result.restitch["flops_moved"] == 0
    assert result.restitch["kept_in_order"] == 13


def test_new_flops_take_the_cheapest_place_in_their_own_group(outcome):
    result = outcome("new_positions")
    bus = [f"u_biu.b_reg[{k}]" for k in range(5)] + ["u_biu.n_reg[0]"]
    core = ["u_core.k_reg[0]", "u_core.k_reg[1]", "u_core.n_reg[0]", "u_core.k_reg[2]", "u_core.k_reg[3]",
            "u_core.k_reg[4]", "u_core.n_reg[1]"]
    assert result.segments(0) == [bus, core]
    assert result.restitch["runs_with_insertions"] == 1


def test_new_flop_joins_its_group_on_another_chain_before_starting_a_segment(outcome):
    result = outcome("group_elsewhere")
    for c, prefix in ((0, "u_core"), (1, "u_biu")):
        segments = result.segments(c)
        assert len(segments) == 1 and sorted(segments[0]) == sorted(f"{prefix}.h_reg[{k}]" for k in range(6)), \
            f"chain {c}: {segments}"


def test_a_stretch_of_new_flops_is_ordered_as_a_path(outcome):
    result = outcome("new_stretch")
    fill = [f"u_core.fill_reg[{k}]" for k in (1, 3, 0, 4, 2)]
    kept = [f"u_core.k_reg[{k}]" for k in range(6)]
    assert result.flops(0) == kept[:3] + fill + kept[3:]


def test_new_group_starts_segments_ahead_of_rising_flops(outcome):
    result = outcome("new_segment")
    assert result.segments(0) == [["u_biu.v_reg[0]"], [f"u_core.s_reg[{k}]" for k in range(6)]]
    assert result.segments(1) == [["u_core.t_reg[0]"], ["u_biu.v_reg[1]"], [f"u_core.u_reg[{k}]" for k in range(5)]]


def test_escaped_names_match_their_plain_form(outcome):
    result = outcome("escaped")
    section = result.restitch
    assert (section["kept"], section["removed"], section["new"], section["flops_moved"]) == (10, 0, 0, 0)


def test_unchanged_netlist_gives_the_stitch_chains_back(outcome):
    result = outcome("mixed_unchanged")
    stitch = Stil(Path(result.stil_path).read_text())
    for c in range(len(result.chains)):
        assert result.flops(c) == [plain(name) for name in stitch.chains[f"chain{c}"]["cells"]]
    section = result.restitch
    assert (section["removed"], section["new"], section["flops_moved"], section["kept_in_order_share"]) == \
        (0, 0, 0, 1.0)


def test_second_pass_keeps_the_first_pass_chains(outcome):
    first = outcome("mixed_drop")
    second = outcome("second_pass")
    for c in range(len(first.chains)):
        assert second.flops(c) == first.flops(c), f"chain {c} changed on a second pass over the same design"
    assert second.restitch["kept_in_order_share"] == 1.0 and second.restitch["flops_moved"] == 0


# previous files that do not fit

def base_drop():
    return dropcase.case_new_positions()


def fewer_chains(drop):
    drop.previous = drop.previous[:1]


def listed_twice(drop):
    drop.previous[1]["segments"][0]["flops"].insert(0, "u_core.k_reg[0]")


def ordered_gap(drop):
    drop.previous[0]["segments"][1]["ordered"] = [["u_core.k_reg[0]", "u_core.k_reg[2]"]]


def ordered_reversed(drop):
    drop.previous[0]["segments"][1]["ordered"] = [["u_core.k_reg[1]", "u_core.k_reg[0]"]]


def other_port(drop):
    drop.previous[1]["scan_in"] = "in_data"


def renamed_flops(drop):
    for chain in drop.previous:
        for segment in chain["segments"]:
            segment["flops"] = [f"old_{name}" for name in segment["flops"]]


def tool_latch(drop):
    drop.builder.latch("ndft_lockup_0_0", "DLLx1", drop.clocks["bus"])


def swap_cells(text):
    first, second = '!"u_biu.b_reg[4]"', '!"u_core.k_reg[0]"'
    return text.replace(f"{first}\n            {second}", f"{second}\n            {first}")


def drop_stil_chain(text):
    return re.sub(r"    ScanChain chain1 \{.*?\n    \}\n", "", text, flags=re.S)


# name: (change to the drop, change to the SCANDEF text, change to the STIL text, code, names in the message)
BAD_FILES = {
    "no_flop_matches": (renamed_flops, None, None, "NDFT-105", []),
    "other_design": (None, lambda text: text.replace("DESIGN new_positions ;", "DESIGN l2_slice ;"), None,
                     "NDFT-105", []),
    "other_chain_count": (fewer_chains, None, None, "NDFT-105", []),
    "segment_gap": (None, lambda text: text.replace("- chain0_seg1", "- chain0_seg2"), None, "NDFT-105",
                    ["chain0"]),
    "segment_name": (None, lambda text: text.replace("- chain1_seg0", "- scan_part_1"), None, "NDFT-105",
                     ["scan_part_1"]),
    "stil_lacks_chain": (None, None, drop_stil_chain, "NDFT-105", ["chain1"]),
    "stil_scan_in": (None, None, lambda text: text.replace('ScanIn "scan_in[0]";', 'ScanIn "scan_in[1]";'),
                     "NDFT-105", ["chain0"]),
    "stil_scan_out": (None, None, lambda text: text.replace('ScanOut "scan_out[1]";', 'ScanOut "scan_out[0]";'),
                      "NDFT-105", ["chain1"]),
    "cells_across_segments": (None, None, swap_cells, "NDFT-105", ["chain0"]),
    "flop_listed_twice": (listed_twice, None, None, "NDFT-105", ["u_core.k_reg[0]"]),
    "ordered_not_consecutive": (ordered_gap, None, None, "NDFT-105", []),
    "ordered_out_of_order": (ordered_reversed, None, None, "NDFT-105", []),
    "port_not_a_scan_port": (other_port, None, None, "NDFT-105", ["in_data"]),
    "design_holds_tool_cells": (tool_latch, None, None, "NDFT-105", []),
    "scandef_unreadable": (None, lambda text: text.replace("SCANCHAINS", "SCANCHAINS (", 1)[:200], None,
                           "NDFT-109", []),
}
FILE_CHECKS = set(BAD_FILES) - {"design_holds_tool_cells", "scandef_unreadable"}


@pytest.fixture(scope="module")
def base_accepted():
    """The files that each bad case changes are accepted as they are, so each failure is the change's."""
    drop = base_drop()
    view, expected = drop.build()
    folder = folder_of("bad_none")
    scandef, stil = drop.write_previous(folder, view)
    view_path = dropcase.write_view(folder, view, expected)
    out_dir = folder / "out"
    out_dir.mkdir()
    process = dropcase.run_engine(view_path, out_dir, scandef, stil)
    assert process.returncode == 0, f"the unchanged files are refused:\n{process.stderr[-2000:]}"


@pytest.mark.parametrize("name", list(BAD_FILES))
def test_previous_files_that_do_not_fit_stop_the_run(base_accepted, name):
    change_drop, change_scandef, change_stil, code, names = BAD_FILES[name]
    drop = base_drop()
    if change_drop:
        change_drop(drop)
    view, expected = drop.build()
    folder = folder_of(f"bad_{name}")
    scandef, stil = drop.write_previous(folder, view)
    for path, change in ((scandef, change_scandef), (stil, change_stil)):
        if change:
            text = path.read_text()
            assert change(text) != text, f"the change of {name} does not apply to {path.name}"
            path.write_text(change(text))
    view_path = dropcase.write_view(folder, view, expected)
    out_dir = folder / "out"
    out_dir.mkdir()
    process = dropcase.run_engine(view_path, out_dir, scandef, stil)
    errors = [line for line in process.stderr.splitlines() if line.startswith("ndft: error NDFT-")]
    assert process.returncode == 2, f"exit {process.returncode}\n{process.stderr[-2000:]}"
    assert len(errors) == 1 and errors[0].startswith(f"ndft: error {code}: "), process.stderr[-2000:]
    assert not (out_dir / "edits.tcl").exists(), "a change list was written"
    if name in FILE_CHECKS:
        assert "previous.def" in errors[0] or "previous.stil" in errors[0], f"the message names no file: {errors[0]}"
    for item in names:
        chain = re.fullmatch(r"chain(\d+)", item)
        pattern = rf"\bchain ?{chain.group(1)}\b" if chain else re.escape(plain(item))
        assert re.search(pattern, plain(errors[0])), f"the message does not name {item}: {errors[0]}"


def test_missing_stil_is_an_unreadable_input(base_accepted):
    drop = base_drop()
    view, expected = drop.build()
    folder = folder_of("bad_missing_stil")
    scandef, _stil = drop.write_previous(folder, view)
    view_path = dropcase.write_view(folder, view, expected)
    out_dir = folder / "out"
    out_dir.mkdir()
    process = dropcase.run_engine(view_path, out_dir, scandef, folder / "absent.stil")
    assert process.returncode == 2
    assert any(line.startswith("ndft: error NDFT-109: ") for line in process.stderr.splitlines()), process.stderr
    assert not (out_dir / "edits.tcl").exists()


# the command in openroad, on a database

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
NLDM = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
TCL_CASES = REPO / "tests" / "cases" / "tcl"
ENTRY = REPO / "ndft" / "tcl" / "ndft.tcl"
LIBERTY = [NLDM / f"asap7sc7p5t_{group}_RVT_FF_nldm_{date}" for group, date in
           (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))]
OPENROAD_TIMEOUT = 600


def openroad():
    path = shutil.which("openroad")
    assert path, "openroad is not on PATH"
    return path


def ndft(*arguments, cwd):
    environment = dict(os.environ, PYTHONPATH=str(REPO) + os.pathsep + os.environ.get("PYTHONPATH", ""))
    return subprocess.run([sys.executable, str(REPO / "bin" / "ndft")] + [str(item) for item in arguments],
                          cwd=cwd, env=environment, capture_output=True, text=True, timeout=OPENROAD_TIMEOUT)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


@pytest.fixture(scope="module")
def tiny(tmp_path_factory):
    """The tiny block placed without a stitch, and the files of its stitch as the previous run."""
    assert (FLOW_HOME / "platforms" / "asap7").is_dir(), f"no asap7 platform under {FLOW_HOME}"
    folder = tmp_path_factory.mktemp("restitch_tiny")
    database = folder / "tiny.odb"
    process = subprocess.run([openroad(), "-no_init", "-no_splash", "-exit", str(TCL_CASES / "build_tiny.tcl")],
                             cwd=folder, capture_output=True, text=True, timeout=OPENROAD_TIMEOUT,
                             env=dict(os.environ, NDFT_TINY_DB=str(database), FLOW_HOME=str(FLOW_HOME)))
    assert process.returncode == 0 and database.is_file(), process.stderr[-3000:]
    libraries = [item for path in LIBERTY for item in ("--lib", path)]
    stitch = ndft("stitch", "--db", database, *libraries, "--constraints", TCL_CASES / "tiny_constraints.tcl",
                  "--out-dir", folder / "stitch", "--out-db", folder / "stitched.odb", cwd=folder)
    assert stitch.returncode == 0, stitch.stderr[-3000:]
    return folder, database, libraries


def restitch(tiny, scandef, stil, out_dir, out_db):
    folder, database, libraries = tiny
    return ndft("restitch", "--db", database, *libraries, "--constraints", TCL_CASES / "tiny_constraints.tcl",
                "--scandef", scandef, "--stil", stil, "--out-dir", out_dir, "--out-db", out_db, cwd=folder)


def test_restitch_command_writes_a_database_that_replays(tiny):
    folder, database, libraries = tiny
    before = digest(database)
    run = restitch(tiny, folder / "stitch" / "scan.def", folder / "stitch" / "scan.stil", folder / "again",
                   folder / "again.odb")
    assert run.returncode == 0, run.stderr[-3000:]
    assert (folder / "again.odb").is_file() and digest(database) == before
    for name in ("view.json", "changes.tcl", "scan.def", "scan.stil", "report.txt", "report.json"):
        assert (folder / "again" / name).is_file(), f"{name} was not written"
    lines = (folder / "again" / "changes.tcl").read_text().splitlines()
    stitch_view = json.loads((folder / "stitch" / "view.json").read_text())
    assert lines[1].startswith("# command: restitch"), lines[:3]
    assert lines[2] == f"# input {stitch_view['input']}", "the header must give the fingerprint of the new database"
    previous = Stil((folder / "stitch" / "scan.stil").read_text())
    again = Stil((folder / "again" / "scan.stil").read_text())
    assert {name: chain["cells"] for name, chain in again.chains.items()} == \
        {name: chain["cells"] for name, chain in previous.chains.items()}
    replay = ndft("replay", "--db", database, *libraries, "--changes", folder / "again" / "changes.tcl",
                  "--out-db", folder / "replayed.odb", cwd=folder)
    assert replay.returncode == 0, replay.stderr[-3000:]
    compare = ndft("dbdiff", folder / "again.odb", folder / "replayed.odb", cwd=folder)
    assert compare.returncode == 0, compare.stdout[-2000:] + compare.stderr[-2000:]


def test_files_of_another_block_leave_the_database_untouched(tiny):
    folder, database, libraries = tiny
    bad = folder / "bad"
    bad.mkdir(exist_ok=True)
    for suffix in ("def", "stil"):
        text = (folder / "stitch" / f"scan.{suffix}").read_text()
        (bad / f"other.{suffix}").write_text(re.sub(r"\b([rfg][0-9])\b", r"old_\1", text))
    out_dir = folder / "bad_out"
    out_dir.mkdir(exist_ok=True)
    shutil.copy(folder / "stitch" / "changes.tcl", out_dir / "changes.tcl")
    before = digest(database)
    run = restitch(tiny, bad / "other.def", bad / "other.stil", out_dir, folder / "bad.odb")
    assert run.returncode == 2, run.stderr[-3000:]
    errors = [line for line in run.stderr.splitlines() if line.startswith("ndft: error NDFT-")]
    assert errors and errors[-1].startswith("ndft: error NDFT-105: "), run.stderr[-3000:]
    assert not (folder / "bad.odb").exists(), "a database was written"
    assert digest(database) == before
    # the previous files are checked before the outputs of an earlier run are deleted, so a refused run leaves them
    assert (out_dir / "changes.tcl").is_file(), "the earlier run's change list was deleted"

    script = folder / "untouched.tcl"
    script.write_text(f"""source {{{ENTRY}}}
ndft::read_design -db {{{database}}} -lib {{{' '.join(str(path) for path in LIBERTY)}}}
set before [ndft::canonical_dump]
set status [catch {{ndft::restitch -constraints {{{TCL_CASES / 'tiny_constraints.tcl'}}} \
    -scandef {{{bad / 'other.def'}}} -stil {{{bad / 'other.stil'}}} -out_dir {{{folder / 'tcl_out'}}}}} message]
puts "@@ status $status"
puts "@@ message $message"
puts "@@ same [expr {{[ndft::canonical_dump] eq $before}}]"
exit 0
""")
    process = subprocess.run([openroad(), "-no_init", "-no_splash", "-exit", str(script)], cwd=folder,
                             capture_output=True, text=True, timeout=OPENROAD_TIMEOUT,
                             env=dict(os.environ, NDFT_PYTHON=sys.executable))
    results = dict(line[3:].split(" ", 1) for line in process.stdout.splitlines() if line.startswith("@@ "))
    assert results.get("status") == "1", process.stdout[-2000:] + process.stderr[-2000:]
    assert results["message"].startswith("ndft: error NDFT-105: "), results["message"]
    assert results["same"] == "1", "ndft::restitch changed the design"
