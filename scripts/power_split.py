#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import sys

# GROUPS
# First match wins. Registers are every flop and latch; clock gates are counted apart so that the gated release can be
# compared with the one before it, whose few gates the split of release 1.0 counted as registers.
MACROS = ("fakeram_32x46", "fakeram7_256x32", "fakeregfile_128x64")
GROUPS = (
    ("SRAM and register-file macros", lambda name, cell: cell in MACROS),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("registers and latches", lambda name, cell: cell.startswith(("DFF", "SDF", "DHL", "DLL"))),
    ("clock tree", lambda name, cell: name.startswith("clkbuf_")),
    ("hold buffers", lambda name, cell: name.startswith("hold")),
    ("logic", lambda name, cell: True),
)


def read_table(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if reader.fieldnames is None or not expected <= set(reader.fieldnames):
            sys.exit(f"power split: {path} lacks the columns {sorted(expected)}")
        for number, row in enumerate(reader, start=2):
            try:
                values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except (TypeError, ValueError):
                sys.exit(f"power split: {path} line {number} does not parse")
            rows.append((row["instance"], row["cell"], *values))
    if not rows:
        sys.exit(f"power split: {path} has no instances")
    return rows


def split(rows, macro_mw):
    totals = {group: [0, 0.0, 0.0, 0.0, 0.0] for group, _ in GROUPS}
    added = 0.0
    for name, cell, internal, switching, leakage, total in rows:
        for group, test in GROUPS:
            if test(name, cell):
                entry = totals[group]
                entry[0] += 1
                entry[1] += internal * 1e3
                entry[2] += switching * 1e3
                entry[3] += leakage * 1e3
                entry[4] += total * 1e3
                break
        for pattern, value in macro_mw.items():
            if fnmatch.fnmatchcase(cell, pattern):
                added += value
    return totals, added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instances.tsv of a sign-off power check")
    parser.add_argument("--run", required=True, help="name of the run, for the table's title")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power that sign-off adds to each instance of a macro")
    parser.add_argument("--check-total", type=float, help="power_mw that sign-off reported; the sum must match it")
    arguments = parser.parse_args()

    macro_mw = {}
    for item in arguments.macro_mw:
        cell, _, value = item.partition("=")
        macro_mw[cell] = float(value)
    totals, added = split(read_table(arguments.table), macro_mw)
    grand = sum(entry[4] for entry in totals.values()) + added
    if arguments.check_total is not None and abs(grand - arguments.check_total) > 0.005 * arguments.check_total:
        sys.exit(f"power split: the groups add up to {grand:.2f} mW, sign-off reported {arguments.check_total:.2f} mW")

    print(f"Power by group, run {arguments.run} (mW)")
    print()
    header = ("group", "instances", "internal", "switching", "leakage", "total", "share")
    widths = (30, 9, 8, 9, 7, 7, 6)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) if index == 0 else text.rjust(width)
                    for index, (text, width) in enumerate(zip(header, widths))))
    print(rule)
    for group, _ in GROUPS:
        count, internal, switching, leakage, total = totals[group]
        if group == GROUPS[0][0]:
            total += added
        cells = (group, f"{count:,}", f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.2f}", f"{total:.2f}",
                 f"{100 * total / grand:.1f}%")
        print("  ".join(text.ljust(width) if index == 0 else text.rjust(width)
                        for index, (text, width) in enumerate(zip(cells, widths))))
    print("  ".join(text.ljust(width) if index == 0 else text.rjust(width)
                    for index, (text, width) in enumerate(zip(("total", "", "", "", "", f"{grand:.2f}", ""), widths))))
    print(rule)
    print()
    print(f"The macro row includes {added:.2f} mW that sign-off adds to the macros' own figures.")


if __name__ == "__main__":
    main()
