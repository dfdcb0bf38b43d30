#!/usr/bin/env python3
import argparse
import math
import re
import sys

# BUMP LATTICE
PITCH = 50.0
PAD = 16.0
FIRST_BUMP = {"VDD": 25.0, "VSS": 50.0}
LAYER = "M9"
POINT_STEP = 2.0


def read_def(path):
    units = None
    die = None
    straps = {net: [] for net in FIRST_BUMP}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net in straps and LAYER in words:
                strap = parse_strap(words)
                if strap:
                    straps[net].append(strap)
    if units is None or die is None:
        sys.exit(f"power sources: {path} has no units or die area")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    straps = {net: [(x * scale, y0 * scale, y1 * scale, width * scale) for x, y0, y1, width in found]
              for net, found in straps.items()}
    return die, straps


# A vertical M9 strap: "M9 WIDTH + SHAPE STRIPE ( X Y0 ) ( X|* Y1 )".
def parse_strap(words):
    at = words.index(LAYER)
    width = float(words[at + 1])
    points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[at:]))
    if len(points) != 2:
        return None
    (x0, y0), (x1, y1) = points
    if x1 not in ("*", x0):
        return None
    return (float(x0), min(float(y0), float(y1)), max(float(y0), float(y1)), width)


def bumps(net, die):
    x_lo, y_lo, x_hi, y_hi = die
    first = FIRST_BUMP[net]
    columns = int(math.floor((x_hi - x_lo - first) / PITCH)) + 1
    rows = int(math.floor((y_hi - y_lo - first) / PITCH)) + 1
    return [(x_lo + first + PITCH * i, y_lo + first + PITCH * j) for i in range(columns) for j in range(rows)]


# Feed points on each strap of the net under the pad, every POINT_STEP along it.
def pad_points(center, straps):
    x, y = center
    half = PAD / 2
    points = []
    for strap_x, strap_y0, strap_y1, width in straps:
        if abs(strap_x - x) > half:
            continue
        low = max(y - half, strap_y0)
        high = min(y + half, strap_y1)
        count = int(math.floor((high - low) / POINT_STEP + 1e-9)) + 1
        points += [(strap_x, low + POINT_STEP * k) for k in range(count)]
    return points


def main():
    parser = argparse.ArgumentParser(description="Bump feed points of the supply nets from a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--toml", required=True, help="sign-off configuration fragment to write, a [power] table")
    parser.add_argument("--vsrc", help="prefix of the router's source files, one per net (PREFIX_NET.csv)")
    parser.add_argument("--volts", type=float, default=0.7, help="supply voltage for the router's source files")
    arguments = parser.parse_args()

    die, straps = read_def(arguments.def_file)
    lines = []
    for net in FIRST_BUMP:
        sources = []
        for center in bumps(net, die):
            points = pad_points(center, straps[net])
            if not points:
                sys.exit(f"power sources: no {LAYER} strap of {net} under the bump at {center}")
            sources += points
        entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in sources)
        lines.append(f"sources.{net} = [{entries}]")
        print(f"{net}: {len(bumps(net, die))} bumps, {len(sources)} points")
        if arguments.vsrc:
            volts = arguments.volts if net == "VDD" else 0.0
            with open(f"{arguments.vsrc}_{net}.csv", "w") as handle:
                for x, y in bumps(net, die):
                    handle.write(f"{x:.3f}, {y:.3f}, {PAD:.3f}, {volts:.3f}\n")
    with open(arguments.toml, "w") as handle:
        handle.write("[power]\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
