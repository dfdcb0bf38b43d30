#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT = 0.25
VT_NAMES = {"R": "rvt", "L": "lvt", "SL": "slvt"}
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = (("tap", re.compile(r"^TAPCELL")), ("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")))


def fail(message):
    print(f"vt share: FAIL {message}")
    sys.exit(1)


# Masters that a LEF marks as blocks, to leave the macros out.
def read_blocks(paths):
    blocks = set()
    for path in paths:
        master = None
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                master = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and master:
                blocks.add(master)
    return blocks


# Components as (instance, master), checked against the count that the section states.
def read_components(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            fail(f"{path}: cannot read component '{statement.strip()[:80]}'")
        components.append(match.groups())
    stated = int(section.group(1))
    if len(components) != stated or stated == 0:
        fail(f"{path} states {stated} components and holds {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description="Share of standard cells by threshold voltage in a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files whose CLASS BLOCK masters are macros")
    arguments = parser.parse_args()

    blocks = read_blocks(arguments.lef)
    components = read_components(arguments.def_file)

    cells = Counter()
    physical = Counter()
    macros = 0
    unknown = Counter()
    for _, master in components:
        if master in blocks:
            macros += 1
            continue
        match = CELL.match(master)
        if not match:
            unknown[master] += 1
            continue
        kind = next((name for name, pattern in PHYSICAL if pattern.match(master)), None)
        vt = VT_NAMES[match.group(2)]
        if kind:
            physical[kind, vt] += 1
        else:
            cells[vt] += 1

    # REPORT
    total = sum(cells.values())
    print(f"vt share: {arguments.def_file}: {len(components)} components, {macros} macros left out")
    print(f"{'class':<8} {'vt':<5} {'count':>8} {'share':>8}")
    for vt in VT_NAMES.values():
        share = 100.0 * cells[vt] / total if total else 0.0
        print(f"{'logic':<8} {vt:<5} {cells[vt]:>8} {share:>7.2f}%")
    for kind, _ in PHYSICAL:
        for vt in VT_NAMES.values():
            if physical[kind, vt]:
                print(f"{kind:<8} {vt:<5} {physical[kind, vt]:>8} {'-':>8}")
    print("Taps, fill and decap cells are counted apart and are not in the share.")

    if unknown:
        names = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items()))
        fail(f"masters of no known threshold voltage: {names}")
    if total == 0:
        fail(f"{arguments.def_file} holds no standard logic cell")
    slvt = cells["slvt"]
    share = slvt / total
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"vt share: {verdict} slvt {slvt} of {total} cells ({100 * share:.2f}%), limit {100 * LIMIT:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
