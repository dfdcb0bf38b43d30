#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

SETUP_MODE, SETUP_CORNER = "func", "SS"
HOLD_MODES, HOLD_CORNER = ("shift", "capture"), "FF"
PATHS_SHOWN = 3
MAIN_CLOCK = "clk"
SCAN_PORTS = ("scan_in", "scan_en")
SCAN_IN_PIN = "SI"
GROUP_CLOCKS = {"shift": [f"shift_clk_{group}" for group in range(4)],
                "capture": [f"capture_clk_{group}" for group in range(4)]}

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+data (arrival|required) time\s*$")
BORROWING = re.compile(r"^\S.*\s-?\d+\.\d+\s*$")
PORT_SKEW = re.compile(r"^(-?[\d.eE+-]+) ns \(at most [\d.eE+-]+\), (\S+) at (-?[\d.eE+-]+), mean (-?[\d.eE+-]+); (\d+) of (\d+) port registers over$")


class Unreadable(Exception):
    pass


# TIMING PATHS

class Row:
    def __init__(self, line, delay, time, pin, text):
        self.line, self.delay, self.time, self.pin, self.text = line, delay, time, pin, text


class TimingPath:
    def __init__(self, source, lines):
        self.source = source
        self.lines = lines
        self.start = self.end = self.group = None
        self.rows, self.captured = [], []
        self.arrival = self.required = self.slack = None
        self.parse()

    def fail(self, why, line=""):
        raise Unreadable(f"{self.source}: {why}" + (f": '{line.strip()}'" if line else ""))

    def parse(self):
        columns = None
        borrowing = False
        side = self.rows
        for number, line in enumerate(self.lines):
            if not line.strip() or line.startswith("---"):
                continue
            if SLACK.match(line):
                self.slack = float(SLACK.match(line).group(1))
            elif TOTAL.match(line):
                value, which = TOTAL.match(line).groups()
                if which == "arrival" and self.arrival is None:
                    self.arrival = float(value)
                    side = self.captured
                elif which == "required" and self.required is None:
                    self.required = float(value)
            elif columns is None:
                if line.startswith("Startpoint:"):
                    self.start = self.described(line, number)
                elif line.startswith("Endpoint:"):
                    self.end = self.described(line, number)
                elif line.startswith("Path Group:"):
                    self.group = line.split(":", 1)[1].strip()
                elif line.startswith("Fanout"):
                    columns = [match.end() for match in re.finditer(r"\S+", line)][:-1]
                    if len(columns) != 5:
                        self.fail("unexpected column heading", line)
                elif not line.startswith("Path Type:") and not line.strip().startswith("("):
                    self.fail("unexpected line ahead of the path", line)
            elif self.required is None:
                side.append(self.row(line, columns))
            elif self.slack is not None and line.startswith("Time Borrowing Information"):
                borrowing = True
            elif not (borrowing and BORROWING.match(line)):
                self.fail("unexpected line after the required time", line)
        for name, value in (("Startpoint", self.start), ("Endpoint", self.end), ("Path Group", self.group),
                            ("column heading", columns), ("data arrival time", self.arrival),
                            ("data required time", self.required), ("slack", self.slack)):
            if value is None:
                self.fail(f"no {name} in the path")
        if not self.rows:
            self.fail("no rows before the data arrival time")

    def described(self, line, number):
        text = line.split(":", 1)[1].strip()
        following = self.lines[number + 1] if number + 1 < len(self.lines) else ""
        if following.startswith(" ") and following.strip().startswith("("):
            text += " " + following.strip()
        return text

    def row(self, line, columns):
        fanout, capacitance, slew, delay, time = (line[left:right].strip() for left, right in zip([0] + columns, columns))
        described = line[columns[-1]:].strip()
        try:
            delay = float(delay) if delay else None
            time = float(time)
            for number in (fanout, capacitance, slew):
                if number:
                    float(number)
        except ValueError:
            self.fail("unreadable path row", line)
        pin = ""
        if match := re.match(r"^[v^] (\S+ \()?", described):
            described = described[2:]
            if match.group(1):
                pin = match.group(1)[:-2]
        return Row(line.rstrip(), delay, time, pin, described)

    def launch_index(self):
        """The row where the launching clock reaches the start: its register's clock pin, or the port's reference."""
        name = self.start.split(" (")[0]
        for index, row in enumerate(self.rows):
            if row.text.startswith("input external delay"):
                return index - 1 if index > 0 else index
            if row.pin.startswith(name + "/") or row.pin == name:
                return index
        self.fail("the start point is not among the path's rows", self.start)

    def summary(self):
        launch = self.launch_index()
        launched = self.rows[launch].time
        outside = [row.delay for row in self.rows[launch + 1:] if row.text.startswith("input external delay")]
        external = sum(outside) if outside else None
        stages = [row for row in self.rows[launch + 1:] if row.pin and row.delay is not None]
        launch_edge = self.rows[0].time if self.rows[0].text.startswith("clock ") else 0.0
        edge = self.captured[0].time if self.captured and self.captured[0].text.startswith("clock ") else None
        clock_pins = [row for row in self.captured if row.pin]
        return {"launch": launched - launch_edge, "external": external,
                "data": self.arrival - launched - (external or 0.0),
                "largest": max(stages, key=lambda row: row.delay, default=None),
                "capture": clock_pins[-1].time - edge if clock_pins and edge is not None else None}

    def quoted(self):
        launch = self.launch_index()
        checks = ("clock uncertainty", "clock reconvergence", "library", "max_delay", "min_delay")
        wanted = [self.rows[0], self.rows[launch]]
        wanted += [row for row in self.rows[launch + 1:] if row.text.startswith("input external delay")]
        wanted += [self.summary()["largest"], self.rows[-1]]
        wanted += [row for row in self.captured if row.pin][-1:]
        wanted += [row for row in self.captured if row.text.startswith(checks)]
        lines = []
        for row in wanted:
            if row is not None and row.line not in lines:
                lines.append(row.line)
        slack = next(line for line in self.lines if SLACK.match(line))
        return [f"Startpoint: {self.start}", f"Endpoint: {self.end}", *lines, slack.rstrip()]


# FUNCTIONAL ENDS
# The report holds the few worst paths of each group, and in func those are scan inputs into SI pins, timed against
# clk but carrying no function. The functional margin is read from the check's table of every end instead.
ENDS_SHOWN = 5
SETUP_CHECKS = ("setup", "output setup")


def scan_end(end, start):
    start_port = re.sub(r"\[\d+\]$", "", start)
    return start_port in SCAN_PORTS or end.rsplit("/", 1)[-1] == SCAN_IN_PIN


def functional_ends(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    ends = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise Unreadable(f"{path}, line {number}: a slack row of {len(fields)} fields, not 7")
        kind, check, slack, end, start = fields[1], fields[2], fields[4], fields[5], fields[6]
        try:
            slack = float(slack)
        except ValueError:
            raise Unreadable(f"{path}, line {number}: slack '{slack}' is not a number")
        if kind == "max" and check in SETUP_CHECKS and not scan_end(end, start):
            ends.append((slack, end, start, check))
    if not ends:
        raise Unreadable(f"{path}: no setup end outside the scan ports and SI pins")
    return sorted(ends)[:ENDS_SHOWN]


def ends_section(title, ends):
    out = [title, "-" * len(title), "",
           "From the check's table of every end (``sta.tsv``), leaving out ends at SI pins and paths from scan ports.", "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - End", "     - Start", "     - Check", "     - Setup slack (ns)"]
    for slack, end, start, check in ends:
        out += [cell(f"``{end}``", True), cell(f"``{start}``"), cell(check), cell(number(slack))]
    return out


def read_paths(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    text = path.read_text().splitlines()
    starts = [number for number, line in enumerate(text) if line.startswith("Startpoint:")]
    if not starts:
        raise Unreadable(f"{path}: holds no path")
    paths = []
    for index, first in enumerate(starts):
        last = starts[index + 1] if index + 1 < len(starts) else len(text)
        paths.append(TimingPath(f"{path}, path {index + 1}", text[first:last]))
    return sorted(paths, key=lambda one: one.slack)


def cell(text, first=False):
    return ("   * -" if first else "     -") + (f" {text}" if text else "")


def number(value):
    return "" if value is None else f"{value:.4f}"


def path_section(title, paths, check):
    out = [title, "-" * len(title), "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - Start", "     - End", "     - Launch clock (ns)", "     - Outside (ns)", "     - Data (ns)",
           "     - Largest stage (ns)", "     - Capture clock (ns)", f"     - {check} slack (ns)"]
    for path in paths:
        summary = path.summary()
        largest = summary["largest"]
        out += [cell(f"``{path.start.split(' (')[0]}``", True), cell(f"``{path.end.split(' (')[0]}``"),
                cell(number(summary["launch"])), cell(number(summary["external"])), cell(number(summary["data"])),
                cell(f"``{largest.pin}`` {largest.delay:.4f}" if largest else ""),
                cell(number(summary["capture"])), cell(number(path.slack))]
    out += ["", "Lines quoted from the report, with the largest data stage of each path:", "", "::", ""]
    for path in paths:
        out += [f"    {line}" for line in path.quoted()] + [""]
    return out


# CLOCKS

def clock_section(folder):
    report = folder / "report.json"
    if not report.is_file():
        raise Unreadable(f"{report}: missing, so the clocks check's figures can't be read")
    try:
        run = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{report}: not JSON ({error})")
    check = run.get("checks", {}).get("clocks")
    if check is None:
        raise Unreadable(f"{report}: the clocks check did not run")
    figures, items = check.get("figures", {}), check.get("items", [])
    arrivals = {}
    for name, figure in figures.items():
        if match := re.match(r"^clock_arrival_(.+)_([^_]+)_([^_]+)_ns$", name):
            clock, mode, corner = match.groups()
            arrivals[(mode, corner, clock)] = figure["value"] if isinstance(figure, dict) else figure
    skews = {}
    for item in items:
        if not item["name"].startswith("port_skew/"):
            continue
        parts = item["name"].split("/")
        if len(parts) != 4:
            raise Unreadable(f"{report}: unexpected item name {item['name']}")
        match = PORT_SKEW.match(item["text"])
        if not match:
            raise Unreadable(f"{report}: unreadable item {item['name']}: '{item['text']}'")
        skews[tuple(parts[1:])] = (float(match.group(1)), match.group(2), item["status"])
    wanted = [("func", MAIN_CLOCK)] + [(mode, clock) for mode, clocks in GROUP_CLOCKS.items() for clock in clocks]
    corners = list(dict.fromkeys(corner for mode, corner, clock in arrivals))
    missing = [f"{clock} in {mode}" for mode, clock in wanted if not any((mode, corner, clock) in arrivals for corner in corners)]
    if missing:
        raise Unreadable(f"{report}: the clocks check gives no arrival for " + ", ".join(missing))

    title = "Clock latency and skew at the port registers"
    out = [title, "-" * len(title), "",
           "Latency is the clocks check's mean arrival over each clock's registers. Port skew is its largest distance "
           "of a port register from that mean, and the verdict is the check's item for it.", "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - Mode", "     - Corner", "     - Clock", "     - Mean latency (ns)", "     - Port skew (ns)",
           "     - Farthest port register", "     - Verdict"]
    for mode, clock in wanted:
        for corner in corners:
            if (mode, corner, clock) not in arrivals:
                continue
            skew = skews.get((mode, corner, clock))
            out += [cell(mode, True), cell(corner), cell(f"``{clock}``"), cell(f"{arrivals[(mode, corner, clock)]:.4f}")]
            out += [cell(f"{skew[0]:.4f}"), cell(f"``{skew[1]}``"), cell(skew[2])] if skew else [cell(""), cell("none"), cell("")]
    title = "Skew between the four group trees"
    out += ["", title, "-" * len(title), "",
            "The spread of the four group clocks' mean latencies, from the figures above.", "",
            ".. list-table::", "   :header-rows: 1", "",
            "   * - Mode", "     - Corner", "     - Earliest group (ns)", "     - Latest group (ns)", "     - Spread (ns)"]
    for mode, clocks in GROUP_CLOCKS.items():
        for corner in corners:
            means = [arrivals.get((mode, corner, clock)) for clock in clocks]
            if None in means:
                if any(mean is not None for mean in means):
                    raise Unreadable(f"{report}: only some group clocks of {mode} have an arrival at {corner}")
                continue
            out += [cell(mode, True), cell(corner), cell(f"{min(means):.4f}"), cell(f"{max(means):.4f}"),
                    cell(f"{max(means) - min(means):.4f}")]
    whole = run.get("figures", {})
    for name in ("clock_latency_ns", "clock_skew_ns", "port_skew_ns"):
        if name not in whole:
            raise Unreadable(f"{report}: no figure {name}")
    out += ["", "The run's own figures, each the largest over modes and corners: "
            + ", ".join(f"``{name}`` = {whole[name]:.4f}" for name in ("clock_latency_ns", "clock_skew_ns", "port_skew_ns")) + "."]
    return out


def main():
    parser = argparse.ArgumentParser(description="Print the closure record's excerpts of a sign-off output folder as RST.")
    parser.add_argument("folder", type=Path, help="a sign-off output folder, such as build/signoff-3")
    folder = parser.parse_args().folder
    if not folder.is_dir():
        sys.exit(f"signoff_excerpt: {folder} is not a folder")

    parts, failures = [], []
    sections = [(lambda: path_section(f"Worst setup paths, {SETUP_MODE} at {SETUP_CORNER}",
                                      read_paths(folder / "timing" / SETUP_MODE / SETUP_CORNER / "setup.rpt")[:PATHS_SHOWN], "Setup"))]
    sections.append(lambda: ends_section(f"Worst functional setup ends, {SETUP_MODE} at {SETUP_CORNER}",
                                         functional_ends(folder / "timing" / SETUP_MODE / SETUP_CORNER / "sta.tsv")))
    sections += [(lambda mode=mode: path_section(f"Worst hold paths, {mode} at {HOLD_CORNER}",
                                                 read_paths(folder / "timing" / mode / HOLD_CORNER / "hold.rpt")[:PATHS_SHOWN], "Hold"))
                 for mode in HOLD_MODES]
    sections.append(lambda: clock_section(folder))
    for section in sections:
        try:
            parts.append("\n".join(section()))
        except Unreadable as error:
            failures.append(str(error))
    print("\n\n".join(parts))
    for failure in failures:
        print(f"signoff_excerpt: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
