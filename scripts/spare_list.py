#!/usr/bin/env python3
"""List the spare cells of a routed layout and check them against the flow's settings.

Reads the DEF and the netlist of one layout, the scan chain list of the hand-off views and the flow's settings. Writes
one line per spare cell (name, cell, x and y of its lower left corner in um, orientation) and fails, with status 1,
unless every cluster holds the cells that the settings give, in the same place in both files, with each input tied
to its cluster's tie-low net but the flops' clocks, which must be on a clock net, and each output open, outside every
scan chain, on a grid no coarser than the limit.
"""
import argparse
import math
import re
import sys


def fail(message):
    print(f"spare list: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def tcl_value(text, name):
    match = re.search(r"^set %s (\{[^}]*\}|\S+)" % re.escape(name), text, re.M)
    if not match:
        fail(f"no setting {name}")
    return match.group(1).strip("{}").split()


def read_def(path, prefix):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not components:
        fail(f"{path} has no UNITS or COMPONENTS section")
    dbu = int(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        fail(f"{path} has no DIEAREA")
    size = ((int(die.group(3)) - int(die.group(1))) / dbu, (int(die.group(4)) - int(die.group(2))) / dbu)
    spares = {}
    for entry in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+(.*)", entry, re.S)
        if not match or not match.group(1).startswith(prefix + "_"):
            continue
        name, cell, rest = match.groups()
        place = re.search(r"\+\s+(FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            fail(f"{name} is not placed in {path}")
        spares[name] = (cell, int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4), place.group(1))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        fail(f"{path} has no NETS section")
    return spares, size


def read_netlist(path, prefix):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\S+)\s+\\?(%s_\S+)\s*\((.*?)\);" % re.escape(prefix), text, re.S | re.M):
        cell, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", body))
        cells[name] = (cell, pins)
    return cells


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins.setdefault(macro.group(1), {})[pin.group(1)] = direction.group(1) if direction else "INPUT"
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the cells' LEF files")
    parser.add_argument("--run", required=True, help="the layout run that the list comes from")
    parser.add_argument("--max-pitch", type=float, default=25.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = open(args.settings).read()
    prefix = tcl_value(settings, "spare_prefix")[0]
    tie_low = tcl_value(settings, "spare_tie_low")[0]
    tie_high = tcl_value(settings, "spare_tie_high")[0]
    expected = sorted([tie_low, tie_high] + tcl_value(settings, "spare_cells"))

    lef_pins = read_lef_pins(args.lef)
    for cell in expected:
        if cell not in lef_pins:
            fail(f"no LEF gives the pins of {cell}")
    spares, die = read_def(args.def_file, prefix)
    netlist = read_netlist(args.netlist, prefix)
    if not spares:
        fail(f"no spare cells in {args.def_file}")

    clusters = {}
    for name, (cell, x, y, orient, status) in spares.items():
        match = re.match(r"%s_(\d+)_(\d+)_\d+_\w+$" % re.escape(prefix), name)
        if not match:
            fail(f"{name} is not named by its cluster")
        clusters.setdefault((int(match.group(1)), int(match.group(2))), []).append(name)
        if status not in ("FIXED", "FIRM"):
            fail(f"{name} is {status}, not fixed")
        if name not in netlist:
            fail(f"{name} is in the layout but not in the netlist")
        if netlist[name][0] != cell:
            fail(f"{name} is {cell} in the layout and {netlist[name][0]} in the netlist")
    for name in netlist:
        if name not in spares:
            fail(f"{name} is in the netlist but not in the layout")

    for key, names in sorted(clusters.items()):
        cells = sorted(spares[name][0] for name in names)
        if cells != expected:
            fail(f"cluster {key[0]} {key[1]} holds {cells}, not {expected}")
        tie = f"{prefix}_{key[0]}_{key[1]}_tie_low"
        for name in names:
            cell, pins = netlist[name]
            for pin, direction in lef_pins[cell].items():
                net = pins.get(pin, "")
                if cell == tie_low and pin == "L":
                    if net != tie:
                        fail(f"{name} drives {net or 'nothing'}, not {tie}")
                elif pin == "CLK":
                    if not net or net == tie:
                        fail(f"clock {name}/{pin} is on {net or 'nothing'}, not a clock net")
                elif direction == "OUTPUT":
                    if net:
                        fail(f"output {name}/{pin} drives {net}")
                elif net != tie:
                    fail(f"input {name}/{pin} is on {net or 'nothing'}, not {tie}")

    chains = open(args.chains).read()
    for name in spares:
        if re.search(r"(^|\s)\\?%s(/|\s|$)" % re.escape(name), chains, re.M):
            fail(f"{name} is in a scan chain")

    columns = max(key[0] for key in clusters) + 1
    lines = max(key[1] for key in clusters) + 1
    if len(clusters) != columns * lines:
        fail(f"{len(clusters)} clusters on a grid of {columns} by {lines}")
    pitch_x = die[0] / columns
    pitch_y = die[1] / lines
    if max(pitch_x, pitch_y) > args.max_pitch:
        fail(f"the grid's pitch of {pitch_x:.1f} by {pitch_y:.1f} um is coarser than {args.max_pitch} um")
    worst = 0.0
    for (column, line), names in clusters.items():
        x0 = min(spares[n][1] for n in names)
        x1 = max(spares[n][1] for n in names)
        y = spares[names[0]][2]
        offset = math.dist(((x0 + x1) / 2, y), ((column + 0.5) * pitch_x, (line + 0.5) * pitch_y))
        worst = max(worst, offset)
        if offset > max(pitch_x, pitch_y):
            fail(f"cluster {column} {line} lies {offset:.1f} um from its grid point, more than one pitch")

    with open(args.out, "w") as out:
        out.write(f"# Spare cells of run {args.run}: name, cell, x and y of the lower left corner in um, orientation.\n")
        out.write("# Generated by make spare-list-copy (scripts/spare_list.py) from the final DEF and netlist.\n")
        for name in sorted(spares, key=lambda n: (int(n.split("_")[2]), int(n.split("_")[1]), n)):
            cell, x, y, orient, _ = spares[name]
            out.write(f"{name},{cell},{x:.3f},{y:.3f},{orient}\n")
    print(f"spare list: PASS: {len(spares)} cells in {len(clusters)} clusters on a grid of {columns} by {lines}, "
          f"pitch {pitch_x:.2f} by {pitch_y:.2f} um, largest offset from a grid point {worst:.1f} um")


if __name__ == "__main__":
    main()
