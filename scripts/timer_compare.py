#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Scene of the flow's session, the side of its check, and sign-off's mode and corner for it.
SCENES = (("ss_func", "max", "func", "SS"), ("ff_func", "min", "func", "FF"), ("ff_shift", "min", "shift", "FF"))
SCAN_SCENES = ("ff_shift", "ss_func")
FLOW_COLUMNS = ["endpoint", "scene", "check", "slack_ps", "startpoint", "start_kind", "end_kind"]
KINDS = {"port", "macro", "clock_gate", "latch", "register", "cell"}
SCAN_INPUT = re.compile(r"^scan_in\[(\d+)\]$")
NEAR_PS = 5.0
WORST_TOLERANCE_NS = 1e-6

CLASSES = ("scan input to first register", "other input to register", "input to output", "register to register",
           "register to output", "into macros", "out of macros", "clock-gating checks", "into lockup latches",
           "into other cells")


class Unreadable(Exception):
    pass


class End:
    def __init__(self, check, slack, start, start_kind=None, end_kind=None):
        self.check, self.slack, self.start = check, slack, start
        self.start_kind, self.end_kind = start_kind, end_kind


# READING

def read_flow(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != FLOW_COLUMNS:
        raise Unreadable(f"{path}: the first line is not the heading {' '.join(FLOW_COLUMNS)}")
    scenes = {scene: {} for scene, _, _, _ in SCENES}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(FLOW_COLUMNS):
            raise Unreadable(f"{path}, line {number}: {len(fields)} fields, not {len(FLOW_COLUMNS)}")
        end, scene, check, slack, start, start_kind, end_kind = fields
        if scene not in scenes:
            raise Unreadable(f"{path}, line {number}: unknown scene '{scene}'")
        if start_kind not in KINDS or end_kind not in KINDS:
            raise Unreadable(f"{path}, line {number}: unknown kind '{start_kind}' or '{end_kind}'")
        try:
            slack = float(slack)
        except ValueError:
            raise Unreadable(f"{path}, line {number}: slack '{slack}' is not a number")
        if not end or not start:
            raise Unreadable(f"{path}, line {number}: no endpoint or startpoint")
        if end in scenes[scene]:
            raise Unreadable(f"{path}, line {number}: {end} comes twice in {scene}")
        scenes[scene][end] = End(check, slack, start, start_kind, end_kind)
    for scene, ends in scenes.items():
        if not ends:
            raise Unreadable(f"{path}: no end in {scene}")
    return scenes


def read_signoff(path, delay):
    """Worst slack in ps of each end on one side, from a mode and corner's table of every end."""
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    ends, worst = {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3 and fields[1] == delay:
            try:
                worst = float(fields[2])
            except ValueError:
                raise Unreadable(f"{path}, line {number}: worst slack '{fields[2]}' is not a number")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise Unreadable(f"{path}, line {number}: a slack row of {len(fields)} fields, not 7")
        side, check, slack, end, start = fields[1], fields[2], fields[4], fields[5], fields[6]
        if side not in ("max", "min"):
            raise Unreadable(f"{path}, line {number}: side '{side}' is neither max nor min")
        try:
            slack = float(slack)
        except ValueError:
            raise Unreadable(f"{path}, line {number}: slack '{slack}' is not a number")
        if not end or not start:
            raise Unreadable(f"{path}, line {number}: no endpoint or startpoint")
        if side == delay and (end not in ends or slack * 1000 < ends[end].slack):
            ends[end] = End(check, slack * 1000, start)
    if not ends:
        raise Unreadable(f"{path}: no {delay} slack row")
    if worst is None:
        raise Unreadable(f"{path}: no worst {delay} row")
    lowest = min(end.slack for end in ends.values()) / 1000
    if abs(lowest - worst) > WORST_TOLERANCE_NS:
        raise Unreadable(f"{path}: worst {delay} row {worst:.6f} ns, but the rows' lowest is {lowest:.6f} ns")
    return ends


# CLASSES

def path_class(end):
    if end.start_kind == "port" and SCAN_INPUT.match(end.start):
        return "scan input to first register"
    if end.end_kind == "clock_gate":
        return "clock-gating checks"
    if end.end_kind == "latch":
        return "into lockup latches"
    if end.end_kind == "macro":
        return "into macros"
    if end.start_kind == "macro":
        return "out of macros"
    if end.end_kind == "port":
        return "input to output" if end.start_kind == "port" else "register to output"
    if end.start_kind == "port":
        return "other input to register"
    if end.end_kind == "cell":
        return "into other cells"
    return "register to register"


# TABLES

def rst_table(heading, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heading, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(heading), rule] + [line(row) for row in rows] + [rule]


def ps(value):
    return f"{value:+.1f}"


def class_rows(pairs):
    groups = {}
    for flow, signoff in pairs:
        groups.setdefault(path_class(flow), []).append((flow, signoff))
    groups["all"] = pairs
    rows = []
    for name in CLASSES + ("all",):
        if name not in groups:
            continue
        members = groups[name]
        differences = [abs(signoff.slack - flow.slack) for flow, signoff in members]
        rows.append([name, f"{len(members):,}", ps(min(flow.slack for flow, _ in members)),
                     ps(min(signoff.slack for _, signoff in members)), f"{max(differences):.1f}",
                     f"{sum(differences) / len(differences):.1f}", f"{sum(d > NEAR_PS for d in differences):,}"])
    return rows


def scan_rows(flow_ends, signoff_ends):
    rows = []
    for end, flow in flow_ends.items():
        chain = SCAN_INPUT.match(flow.start)
        if flow.start_kind != "port" or not chain or end not in signoff_ends:
            continue
        signoff = signoff_ends[end]
        rows.append((int(chain.group(1)), [flow.start, f"``{end}``", ps(flow.slack), ps(signoff.slack),
                                           ps(signoff.slack - flow.slack)]))
    return [row for _, row in sorted(rows)]


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's slack of each end with sign-off's, by path class.")
    parser.add_argument("flow", type=Path, help="the flow's table of ends, from scripts/timer_compare.tcl")
    parser.add_argument("signoff", type=Path, help="sign-off's timing folder, such as build/signoff/fmr/timing")
    parser.add_argument("--run", required=True, help="name of the layout run")
    parser.add_argument("--scan-table", type=Path, required=True, help="file for the table of scan input paths")
    arguments = parser.parse_args()

    failures = []
    flow = None
    try:
        flow = read_flow(arguments.flow)
    except Unreadable as error:
        failures.append(str(error))
    signoff = {}
    for scene, delay, mode, corner in SCENES:
        try:
            signoff[scene] = read_signoff(arguments.signoff / mode / corner / "sta.tsv", delay)
        except Unreadable as error:
            failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"timer compare: {failure}", file=sys.stderr)
        return 1

    out = []
    scans = {}
    for scene, delay, mode, corner in SCENES:
        matched = [(flow[scene][end], signoff[scene][end]) for end in flow[scene] if end in signoff[scene]]
        if not matched:
            failures.append(f"no end of {scene} is in sign-off's {mode} {corner} table")
            continue
        title = f"{scene} ({'setup' if delay == 'max' else 'hold'}), sign-off {mode} at {corner}, run {arguments.run}"
        out += [title, "-" * len(title), "",
                f"{len(flow[scene]):,} ends in the flow, {len(signoff[scene]):,} in sign-off, "
                f"{len(matched):,} in both.",
                f"Slack and differences in ps; 'over {NEAR_PS:.0f} ps' counts ends whose slacks differ by more.", ""]
        out += rst_table(["class", "ends", "flow worst", "sign-off worst", "largest |diff|", "mean |diff|",
                          f"over {NEAR_PS:.0f} ps"], class_rows(matched))
        out.append("")
        if scene in SCAN_SCENES:
            scans[scene] = scan_rows(flow[scene], signoff[scene])
            if not scans[scene]:
                failures.append(f"no path from a scan input in {scene}")

    scan_out = []
    for scene in SCAN_SCENES:
        if not scans.get(scene):
            continue
        delay, mode, corner = next((d, m, c) for s, d, m, c in SCENES if s == scene)
        title = (f"Scan inputs, {scene} ({'setup' if delay == 'max' else 'hold'}), sign-off {mode} at {corner}, "
                 f"run {arguments.run}")
        scan_out += [title, "-" * len(title), ""]
        scan_out += rst_table(["startpoint", "endpoint", "flow (ps)", "sign-off (ps)", "sign-off - flow"], scans[scene])
        scan_out.append("")

    print("\n".join(out), end="")
    if failures:
        for failure in failures:
            print(f"timer compare: {failure}", file=sys.stderr)
        return 1
    arguments.scan_table.write_text("\n".join(scan_out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
