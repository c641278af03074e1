#!/usr/bin/env python3
# =============================================================================
# handoff.py : sign-off extracts and manifest of a level's hand-off
# =============================================================================

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

MODES = ("func", "shift")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
ROWS = 30

VIEWS = (
    (r"{level}\.gds", "layout, GDS", "-"),
    (r"{level}\.lef", "abstract, LEF", "-"),
    (r"{level}_(slow|typical|fast)\.lib", "timing model, Liberty", "{0}"),
    (r"{level}\.v", "routed netlist, Verilog", "-"),
    (r"{level}\.spef", "parasitics, SPEF", "every corner"),
    (r"{level}_(func|shift)\.sdc", "constraints, SDC", "{0}"),
    (r"{level}_spares\.csv", "spare cells: name, cell, place, cluster, tie, used or free", "-"),
    (r"{level}_masks\.csv", "layers compared with the previous release, masks to make again", "-"),
    (r"{level}_metal_map\.csv", "map of a metal-only change onto spare cells", "-"),
    (r"{level}_pins\.map", "pin map: each signal pin's layer and box, as placed", "-"),
)


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc_time(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def git(*arguments):
    # No optional locks, so that reading a tree never rewrites its index
    result = subprocess.run(["git", "--no-optional-locks", *arguments],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def read_lines(path):
    if not os.path.isfile(path):
        raise HandoffError(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def trim(lines):
    while lines and not lines[-1].strip():
        lines = lines[:-1]
    return lines


def clip(lines, limit):
    lines = trim(lines)
    if len(lines) <= limit:
        return lines
    return lines[:limit] + [f"... {len(lines) - limit} more lines in the report"]


def indent(lines, margin="  "):
    return [margin + line if line else "" for line in lines]


# -----------------------------------------------------------------------------
# Sign-off report
# -----------------------------------------------------------------------------
class Report:
    def __init__(self, folder):
        self.folder = folder
        self.path = os.path.join(folder, "report.json")
        if not os.path.isfile(self.path):
            raise HandoffError(f"{self.path} is missing: the level has no sign-off run")
        try:
            with open(self.path) as handle:
                self.data = json.load(handle)
        except ValueError as error:
            raise HandoffError(f"{self.path} cannot be read: {error}")
        for key in ("version", "name", "verdict", "checks", "figures", "inputs"):
            if key not in self.data:
                raise HandoffError(f"{self.path} has no '{key}'")
        self.name = self.data["name"]
        self.run = f"sign-off {self.data['version']} of {utc_time(self.path)}"

    def check(self, name):
        check = self.data["checks"].get(name)
        if check is None:
            raise HandoffError(f"{self.path} has no {name} check")
        if check.get("status") in (None, "n/a"):
            raise HandoffError(f"the {name} check judged nothing in {self.path}")
        return check

    def item(self, check, name):
        for item in self.check(check)["items"]:
            if item["name"] == name:
                return item
        raise HandoffError(f"the {check} check in {self.path} has no item {name}")

    def figure(self, name):
        if name not in self.data["figures"]:
            raise HandoffError(f"{self.path} has no figure {name}")
        return self.data["figures"][name]

    def file(self, *parts):
        return os.path.join(self.folder, *parts)


def item_lines(items):
    width = max(len(item["name"]) for item in items)
    return [f"{item['name']:<{width}}  {item['status']:<5} {item['text']}" for item in items]


def check_lines(report, name):
    check = report.check(name)
    if not check["items"]:
        raise HandoffError(f"the {name} check in {report.path} lists no item")
    lines = [f"Check {name}: {check['status']}", ""] + indent(item_lines(check["items"]))
    if check.get("notes"):
        lines += ["", "Notes:"] + indent(check["notes"])
    return lines


# -----------------------------------------------------------------------------
# Timing paths
# -----------------------------------------------------------------------------
def split_paths(path):
    lines = read_lines(path)
    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise HandoffError(f"{path} holds no path")
    paths = []
    for first, last in zip(starts, starts[1:] + [len(lines)]):
        text = trim(lines[first:last])
        fields = {"text": text}
        for line in text:
            match = re.match(r"(Startpoint|Endpoint|Path Group):\s*(.*)", line)
            if match:
                fields[match.group(1)] = match.group(2)
            match = re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                fields["slack"] = float(match.group(1))
        missing = [key for key in ("Startpoint", "Endpoint", "Path Group", "slack") if key not in fields]
        if missing:
            raise HandoffError(f"a path at line {first + 1} of {path} has no {', '.join(missing)}")
        paths.append(fields)
    return lines[:starts[0]], paths


def timing_extract(report, kind, mode, corner):
    source = report.file("timing", mode, CORNERS[corner], f"{kind}.rpt")
    header, paths = split_paths(source)
    key = f"{mode}/{CORNERS[corner]}"
    related = {"setup": ("output_setup", "recovery"), "hold": ("output_hold", "removal")}[kind]
    items = [report.item("slack", f"{kind}/{key}")]
    items += [item for item in report.check("slack")["items"]
              if item["name"] in [f"{name}/{key}" for name in related]]

    lines = [f"{report.name} {kind}, mode {mode}, {corner} corner ({CORNERS[corner]})",
             f"Extract of {os.path.relpath(source, report.folder)}, {report.run}",
             "", "Verdicts:"] + indent(item_lines(items))
    if [line for line in header if line.strip()]:
        lines += ["", "Report header:"] + indent(clip(header, 10))

    lines += ["", f"Paths in the report ({len(paths)}):", ""]
    width = max(len("Group"), *(len(path["Path Group"]) for path in paths))
    lines.append(f"  {'Group':<{width}}  {'Slack/ns':>9}  Startpoint -> Endpoint")
    for path in paths[:ROWS]:
        lines.append(f"  {path['Path Group']:<{width}}  {path['slack']:9.4f}  "
                     f"{path['Startpoint'].split()[0]} -> {path['Endpoint'].split()[0]}")
    if len(paths) > ROWS:
        lines.append(f"  ... {len(paths) - ROWS} more paths in the report")

    groups = {}
    for path in paths:
        group = path["Path Group"]
        if group not in groups or path["slack"] < groups[group]["slack"]:
            groups[group] = path
    for group, path in sorted(groups.items(), key=lambda entry: entry[1]["slack"]):
        lines += ["", f"Worst path of group {group}:", ""] + path["text"]
    return lines


def electrical_extract(report, mode, corner):
    key = f"{mode}/{CORNERS[corner]}"
    items = [report.item("electrical", f"slew/{key}"), report.item("electrical", f"capacitance/{key}")]
    items += [item for item in report.check("electrical")["items"] if item["name"] == f"fanout/{key}"]
    lines = [f"{report.name} maximum slew, capacitance and fanout, "
             f"mode {mode}, {corner} corner ({CORNERS[corner]})",
             f"Extract of timing/{key}/max_*.rpt, {report.run}",
             "", "Verdicts:"] + indent(item_lines(items))

    for kind in ("slew", "capacitance", "fanout"):
        source = report.file("timing", mode, CORNERS[corner], f"max_{kind}.rpt")
        body = clip(read_lines(source), ROWS)
        lines += ["", f"max_{kind}.rpt:"]
        if body:
            lines += indent(body)
            continue

        # Fanout has no limit unless Liberty or the SDC sets one, and then the
        # report is empty. Any other empty report is taken as a failed check.
        reasons = [note for note in report.check("electrical").get("notes", []) if f"limits {kind}" in note]
        if not reasons:
            raise HandoffError(f"{source} is empty and the electrical check gives no reason")
        lines += indent([f"empty: {reasons[0]}"])
    return lines


# -----------------------------------------------------------------------------
# IR drop, DRC, LVS and power
# -----------------------------------------------------------------------------
def ir_extract(report):
    lines = [f"{report.name} static IR drop",
             f"Extract of the ir check and ir/*.log, {report.run}", ""] + check_lines(report, "ir")
    for item in report.check("ir")["items"]:
        net = item["name"].removeprefix("drop/")
        source = report.file("ir", f"{net}.log")
        log = read_lines(source)
        block = [number for number, line in enumerate(log) if line.startswith("#####")]
        if len(block) < 2 or "IR report" not in log[block[0]]:
            raise HandoffError(f"{source} holds no IR report")
        lines += ["", f"ir/{net}.log:"] + indent(log[block[0]:block[1] + 1])
    return lines


def drc_extract(report):
    lines = [f"{report.name} DRC",
             f"Extract of the drc check and drc/violations.txt, {report.run}", ""] + check_lines(report, "drc")
    lines += ["", "Figures:"]
    for name in ("drc_violations", "drc_stock_markers"):
        lines.append(f"  {name:<20} {report.figure(name)}")

    source = report.file("drc", "violations.txt")
    counts = {}
    for number, line in enumerate(read_lines(source), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 5:
            raise HandoffError(f"line {number} of {source} is not a marker: {line.strip()}")
        counts[fields[0]] = counts.get(fields[0], 0) + 1
    lines += ["", f"Markers in drc/violations.txt by rule ({sum(counts.values())} in all):", ""]
    for rule, count in sorted(counts.items(), key=lambda entry: -entry[1]):
        lines.append(f"  {rule:<24} {count:>9}")
    return lines


def lvs_extract(report):
    return [f"{report.name} LVS", f"Extract of the lvs check, {report.run}", ""] + check_lines(report, "lvs")


def power_extract(report):
    lines = [f"{report.name} power at the sustained workload",
             f"Extract of the power check, {report.run}", ""] + check_lines(report, "power")
    lines += ["", "Figures:"]
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
             "workload_ns", "workload_energy_nj"]
    for name in names:
        lines.append(f"  {name:<24} {report.figure(name):10.4f}")
    for name in ("bench_samples_per_cycle", "sustained_rate_share"):
        if name in report.data["figures"]:
            lines.append(f"  {name:<24} {report.figure(name):10.4f}")
    return lines


def flat_extract(path):
    lines = read_lines(path)
    text = "\n".join(lines)
    verdicts = re.findall(r"^FLAT TIMING (PASS|FAIL) \((\w+)", text, re.M)
    if not verdicts:
        raise HandoffError(f"{path} ends without a flat timing verdict")
    verdict, corner = verdicts[-1]
    if verdict != "PASS":
        raise HandoffError(f"{path} says FLAT TIMING {verdict}")
    mode = re.search(r"^read \S+_(%s)\.sdc" % "|".join(MODES), text, re.M)
    check = re.search(r"^(?:PASS|FAIL)\s+(max|min)_slack", text, re.M)
    if not mode or not check:
        raise HandoffError(f"{path} names no constraints or no slack check")
    return corner, mode.group(1), {"max": "setup", "min": "hold"}[check.group(1)], lines


# -----------------------------------------------------------------------------
# Layout against the sign-off run
# -----------------------------------------------------------------------------
def judged_layout(report, flow_dir):
    """Input files of the run that lie in the flow folder, each as it is now."""
    prefix = os.path.abspath(flow_dir) + os.sep
    compared = []
    for path, digest in sorted(report.data["inputs"].items()):
        if not os.path.abspath(path).startswith(prefix):
            continue
        if not os.path.isfile(path):
            raise HandoffError(f"{path}, which the sign-off run read, is missing")
        if sha256(path) != digest:
            raise HandoffError(f"{path} has changed since the sign-off run of {report.name}: "
                               "run sign-off again on this layout")
        compared.append(path)
    if not compared:
        raise HandoffError(f"the sign-off run of {report.name} read no file under {flow_dir}")
    return compared


def record_state(report, record):
    """Whether the run's recorded figures stand in the record, and where."""
    recorded = {}
    for check in report.data["checks"].values():
        for name, figure in check.get("figures", {}).items():
            if figure.get("recorded"):
                recorded[name] = f"{figure['value']:.6g}"
    if not recorded:
        return "The run recorded no figure."

    def rows(text):
        return {row["figure"]: row["value"] for row in csv.DictReader(text.splitlines())
                if row.get("name") == report.name}

    def same(text, value):
        try:
            return f"{float(text):.6g}" == value
        except ValueError:
            return False

    def matches(table):
        return all(name in table and same(table[name], value) for name, value in recorded.items())

    if not os.path.isfile(record):
        raise HandoffError(f"the record {record} is missing")
    with open(record) as handle:
        working = rows(handle.read())
    try:
        committed = rows(git("show", f"HEAD:{record}"))
    except HandoffError:
        committed = {}
    if matches(committed):
        last = git("log", "-1", "--format=%h", "--", record).strip()
        return (f"Its {len(recorded)} recorded figures match the rows for {report.name} "
                f"in {record} as committed (last changed in {last}).")
    if matches(working):
        return (f"Its {len(recorded)} recorded figures match the rows for {report.name} "
                f"in {record} in the working tree only, not as committed.")
    return f"Its {len(recorded)} recorded figures are not the rows for {report.name} in {record}."


# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("flow_dir")
    parser.add_argument("out_dir")
    parser.add_argument("--record", required=True)
    parser.add_argument("--flat-timing", nargs="+", default=[])
    parser.add_argument("--level", help="the level's design, where the configuration is named otherwise")
    args = parser.parse_args()

    report = Report(args.signoff_dir)
    level = args.level or report.name
    if report.data["verdict"] != "PASS":
        raise HandoffError(f"the sign-off verdict of {level} in {report.path} is "
                           f"{report.data['verdict']}, not PASS")
    if not os.path.isdir(args.out_dir):
        raise HandoffError(f"{args.out_dir} is missing")

    head = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    commit = f"{head[:12]} {'modified' if changed else 'clean'}"
    compared = judged_layout(report, args.flow_dir)
    record = record_state(report, args.record)

    # Extracts, held until every one of them could be made
    rows = []
    extracts = {}

    def add(name, lines, content, scope, run):
        extracts[name] = lines
        rows.append((name, content, scope, run))

    for mode in MODES:
        add(f"{level}_setup_{mode}_slow.rpt", timing_extract(report, "setup", mode, "slow"),
            "setup paths", f"slow, {mode}", report.run)
        add(f"{level}_hold_{mode}_fast.rpt", timing_extract(report, "hold", mode, "fast"),
            "hold paths", f"fast, {mode}", report.run)
        for corner in ("slow", "fast"):
            add(f"{level}_electrical_{mode}_{corner}.rpt", electrical_extract(report, mode, corner),
                "max slew, capacitance, fanout", f"{corner}, {mode}", report.run)

    # The static IR drop takes the power of the workload, so both have its
    # mode and corner.
    workload = re.search(r"mode (\w+), corner (\w+)", report.item("power", "total")["text"])
    names = {kit: corner for corner, kit in CORNERS.items()}
    if not workload or workload.group(2) not in names:
        raise HandoffError(f"the power check in {report.path} names no mode and corner of its workload")
    power_scope = f"{names[workload.group(2)]}, {workload.group(1)}"
    add(f"{level}_ir.rpt", ir_extract(report), "static IR drop", power_scope, report.run)
    add(f"{level}_power.rpt", power_extract(report), "power, sustained workload", power_scope, report.run)
    add(f"{level}_drc.rpt", drc_extract(report), "DRC summary", "-", report.run)
    add(f"{level}_lvs.rpt", lvs_extract(report), "LVS summary", "-", report.run)

    corners = {}
    for path in args.flat_timing:
        corner, mode, check, lines = flat_extract(path)
        if corner in corners:
            raise HandoffError(f"{path} and {corners[corner]} are both of the {corner} corner")
        corners[corner] = path
        add(f"{level}_flat_timing_{corner}.log", lines, f"flat timing, {check}",
            f"{corner}, {mode}", f"flat timing of {utc_time(path)}")
    if args.flat_timing and set(corners) != {"slow", "fast"}:
        raise HandoffError(f"flat timing was given for {sorted(corners)}, not for slow and fast")

    # Views copied from the flow
    database = os.path.join(args.flow_dir, level, "final.odb")
    if not os.path.isfile(database):
        raise HandoffError(f"{database} is missing")
    flow_run = f"flow, final database of {utc_time(database)}"
    for name in sorted(os.listdir(args.out_dir)):
        if name in extracts or name in ("SHA256SUMS", "MANIFEST.rst"):
            continue
        for pattern, content, scope in VIEWS:
            match = re.fullmatch(pattern.format(level=re.escape(level)), name)
            if match:
                rows.append((name, content, scope.format(*match.groups()), flow_run))
                break
        else:
            raise HandoffError(f"{os.path.join(args.out_dir, name)} is no known part of the hand-off")

    for name, lines in extracts.items():
        with open(os.path.join(args.out_dir, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # Manifest
    table = [("File", "Content", "Corner, mode", "Run", "Commit", "SHA-256")]
    table += [(name, content, scope, run, commit, sha256(os.path.join(args.out_dir, name)))
              for name, content, scope, run in sorted(rows)]
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)

    def table_row(row):
        return "  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip()

    title = f"{level} hand-off"
    state = (f"with {len(changed)} tracked files modified ({', '.join(changed)})" if changed
             else "with every tracked file as committed")
    made = f"Made at commit {head}, {state}."
    run = (f"The sign-off run is {report.run}, verdict {report.data['verdict']}, "
           f"release {'yes' if report.data.get('release') else 'no'} "
           f"({report.path}, SHA-256 {sha256(report.path)}). {record} "
           f"The layout that it read is the one handed off here: "
           f"{', '.join(compared)} match its inputs.")
    listed = "Every file in this folder but SHA256SUMS and this manifest is listed below."

    def wrap(text):
        return textwrap.wrap(text, 100, break_on_hyphens=False) + [""]

    lines = [title, "=" * len(title), ""] + wrap(made) + wrap(run)
    lines += ["Files", "-----", ""] + wrap(listed)
    lines += [rule, table_row(table[0]), rule] + [table_row(row) for row in table[1:]] + [rule]
    with open(os.path.join(args.out_dir, "MANIFEST.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{level}: hand-off of {len(rows)} files with MANIFEST.rst")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except HandoffError as error:
        sys.exit(f"hand-off FAIL: {error}")
