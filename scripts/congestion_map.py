import bisect
import os
import re
import sys

import numpy
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_layout import placed_size, read_def, read_lef_macros
from picture_view import Picture

# INPUTS
def_file = os.environ["CONGESTION_DEF"]
guide_file = os.environ["CONGESTION_GUIDES"]
report_file = os.environ["CONGESTION_REPORT"]
tech_lef = os.environ["CONGESTION_TECH_LEF"]
macro_lefs = os.environ["CONGESTION_MACRO_LEFS"].split()
settings_file = os.environ["CONGESTION_SETTINGS"]
out_file = os.environ["PICTURE_FILE"]
picture_width = int(os.environ.get("PICTURE_WIDTH", "1000"))
run = os.environ["PICTURE_RUN"]

# Share of demand to supply, upper bound of each class, and its colour.
CLASSES = [(0.2, 0xdbe9f6), (0.4, 0xa6cde3), (0.6, 0x74c476), (0.8, 0xf0e442), (0.9, 0xfdae61), (1.0, 0xf46d43),
           (float("inf"), 0xa50026)]


# KLayout ends a script with status 0 when it is given a message to exit with, so the message is printed first.
def fail(message):
    print(f"congestion map: {message}", file=sys.stderr)
    sys.exit(1)


# SETTINGS OF THE ROUTE STAGE
with open(settings_file) as text:
    settings = text.read()
layers_match = re.search(r"^set signal_layers (\S+)-(\S+)\s*$", settings, re.M)
adjustment_match = re.search(r"^set routing_adjustment ([\d.]+)\s*$", settings, re.M)
if not layers_match or not adjustment_match:
    fail(f"no signal_layers or routing_adjustment in {settings_file}")
adjustment = float(adjustment_match.group(1))

# LAYER DIRECTIONS
directions = {}
order = []
layer = None
with open(tech_lef) as text:
    for line in text:
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            order.append(layer)
        elif layer and words and words[0] == "DIRECTION":
            directions[layer] = words[1]
first, last = layers_match.groups()
if first not in order or last not in order:
    fail(f"signal layers {first}-{last} are not routing layers of {tech_lef}")
signal_layers = order[order.index(first):order.index(last) + 1]

# DEF: DIE, GCELLS, TRACKS, MACROS AND KEEP-OUT
sizes = {name: macro["size"] for name, macro in read_lef_macros(macro_lefs).items() if macro["size"]}
design = read_def(def_file, ["COMPONENTS", "BLOCKAGES"])
dbu = design["dbu"]
die = design["die"]
grid = design["grid"]
if dbu is None or die is None or set(grid) != {"X", "Y"}:
    fail(f"no units, die or GCell grid in {def_file}")
tracks = {name: [] for name in signal_layers}
for axis, start, count, step, layer in design["tracks"]:
    if layer in tracks and (axis == "Y") == (directions[layer] == "HORIZONTAL"):
        tracks[layer].extend(start + step * index for index in range(count))
for layer, positions in tracks.items():
    if not positions:
        fail(f"no tracks of {layer} in {def_file}")
    positions.sort()
macros = []
for component in design["components"]:
    if component["master"] in sizes:
        if component["x"] is None:
            fail(f"macro {component['name']} is not placed")
        size = [round(value * dbu) for value in sizes[component["master"]]]
        width, height = placed_size(size, component["orient"])
        macros.append((component["x"], component["y"], component["x"] + width, component["y"] + height,
                       component["master"]))
keepout = [box for kind, box in design["blockages"] if kind == "placement"]

# The grid's last GCell runs to the die edge.
edges = {}
for axis, low, high in (("X", die[0], die[2]), ("Y", die[1], die[3])):
    start, count, step = grid[axis]
    lines = [start + step * index for index in range(count)]
    edges[axis] = numpy.array([line for line in lines if line < high] + [high])
columns = len(edges["X"]) - 1
rows = len(edges["Y"]) - 1

# SUPPLY
# Tracks that cross each GCell in the layer's direction, less the share the route stage held back.
supply = numpy.zeros((columns, rows))
for layer in signal_layers:
    horizontal = directions[layer] == "HORIZONTAL"
    cuts = edges["Y"] if horizontal else edges["X"]
    counts = []
    for low, high in zip(cuts[:-1], cuts[1:]):
        counts.append(bisect.bisect_left(tracks[layer], high) - bisect.bisect_left(tracks[layer], low))
    counts = numpy.array(counts)
    if horizontal:
        supply += counts[numpy.newaxis, :] * (1 - adjustment)
    else:
        supply += counts[:, numpy.newaxis] * (1 - adjustment)

# DEMAND
# A guide that runs across GCells in its layer's direction takes one track on each GCell border that it crosses, once
# per net; the border is counted to the GCell west or south of it. Guides within one GCell are pin access and vias,
# which the supply figure leaves out as well.
demand = numpy.zeros((columns, rows))
guides = 0
horizontal_layers = {name for name in signal_layers if directions[name] == "HORIZONTAL"}


def add_net(borders):
    for layer, column, row in borders:
        demand[column, row] += 1


borders = set()
with open(guide_file) as text:
    for line in text:
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            add_net(borders)
            borders = set()
            continue
        if len(words) != 5 or words[4] not in signal_layers:
            continue
        x_low, y_low, x_high, y_high = (int(value) for value in words[:4])
        layer = words[4]
        first_column = int(numpy.searchsorted(edges["X"], x_low, side="right")) - 1
        end_column = int(numpy.searchsorted(edges["X"], x_high, side="left"))
        first_row = int(numpy.searchsorted(edges["Y"], y_low, side="right")) - 1
        end_row = int(numpy.searchsorted(edges["Y"], y_high, side="left"))
        guides += 1
        if layer in horizontal_layers:
            end_column -= 1
        else:
            end_row -= 1
        for column in range(first_column, end_column):
            for row in range(first_row, end_row):
                borders.add((layer, column, row))
add_net(borders)
if not guides:
    fail(f"no guides on {', '.join(signal_layers)} in {guide_file}")
share = numpy.divide(demand, supply, out=numpy.zeros_like(demand), where=supply > 0)

# OVERFLOW OF THE GLOBAL ROUTE
# Each entry is a direction line, its nets, its tracks and its box.
overflow = []
directions_over = []
direction = None
with open(report_file) as text:
    for line in text:
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            if direction is None:
                fail(f"box without a direction in {report_file}: {line.strip()}")
            overflow.append([float(value) for value in match.groups()])
            directions_over.append(direction)
            direction = None
        elif line.startswith("violation type"):
            kind = re.fullmatch(r"violation type: (Horizontal|Vertical) congestion", line.strip())
            if not kind:
                fail(f"unexpected entry in {report_file}: {line.strip()}")
            direction = kind.group(1).lower()

# SITES OF THE OVERFLOW
# Each GCell over capacity is counted by its direction and by the macro that it lies over, if any, and else by the
# nearest macro within 20 um of it, so that walls of macros show.
NEAR = 20.0
sites = {}
for (x0, y0, x1, y1), kind in zip(overflow, directions_over):
    x = (x0 + x1) / 2 * dbu
    y = (y0 + y1) / 2 * dbu
    site = "elsewhere"
    nearest = None
    for mx0, my0, mx1, my1, master in macros:
        if mx0 <= x <= mx1 and my0 <= y <= my1:
            site = f"over {master}"
            break
        distance = max(mx0 - x, x - mx1, 0.0) + max(my0 - y, y - my1, 0.0)
        if distance <= NEAR * dbu and (nearest is None or distance < nearest[0]):
            nearest = (distance, f"within {NEAR:.0f} um of {master}")
    if site == "elsewhere" and nearest:
        site = nearest[1]
    sites[(kind, site)] = sites.get((kind, site), 0) + 1
sites_file = os.path.splitext(out_file)[0] + "_sites.txt"
with open(sites_file, "w") as text:
    text.write(f"# run {run}: GCells over capacity in global route by direction and site; written by "
               f"scripts/congestion_map.py\n")
    for (kind, site), count in sorted(sites.items(), key=lambda item: (-item[1], item[0])):
        text.write(f"{kind}\t{site}\t{count}\n")
    text.write(f"total\t\t{len(overflow)}\n")

# LAYOUT
picture = Picture("congestion", 1.0 / dbu, [value / dbu for value in die])
class_layers = [picture.layer(colour) for bound, colour in CLASSES]
macro_layer = picture.layer(0x303030, dither=1, width=2)
keepout_layer = picture.layer(0x0000c0, dither=1, width=2)
overflow_layer = picture.layer(0x000000, dither=1)
text_layer = picture.layer(0x000000)

bounds = [bound for bound, colour in CLASSES]
class_counts = [0] * len(CLASSES)
for column in range(columns):
    for row in range(rows):
        index = bisect.bisect_left(bounds, share[column, row])
        class_counts[index] += 1
        box = pya.Box(int(edges["X"][column]), int(edges["Y"][row]), int(edges["X"][column + 1]),
                      int(edges["Y"][row + 1]))
        picture.insert(class_layers[index], box)
for x0, y0, x1, y1, master in macros:
    picture.insert(macro_layer, pya.Box(x0, y0, x1, y1))
for x0, y0, x1, y1 in keepout:
    picture.insert(keepout_layer, pya.Box(x0, y0, x1, y1))
for x0, y0, x1, y1 in overflow:
    picture.insert(overflow_layer, pya.DBox(x0, y0, x1, y1))

# LEGEND
labels = []
low = 0.0
for (bound, colour), count in zip(CLASSES, class_counts):
    text = f"{100 * low:.0f}% to {100 * bound:.0f}%" if bound != float("inf") else f"over {100 * low:.0f}%"
    labels.append(f"{text}  {100.0 * count / (columns * rows):.1f}% of GCells")
    low = bound
entries = [([target], label) for target, label in zip(class_layers, labels)]
entries.append(([overflow_layer], f"over capacity in global route: {len(overflow)}"))
entries.append(([macro_layer], "SRAM macros"))
entries.append(([keepout_layer], "monitor keep-out with halo"))
notes = [f"run {run}, route stage, {signal_layers[0]} to {signal_layers[-1]}",
         "global route: tracks taken over tracks there",
         f"supply less {100 * adjustment:.0f}%, blockages and grid not taken off",
         f"peak {100 * share.max():.0f}%, {columns} x {rows} GCells"]
picture.legend(entries, notes, text_layer)
picture.save(out_file, picture_width, 0.8)
print(f"congestion map: {guides} guides, peak {100 * share.max():.0f}%, {len(overflow)} GCells over capacity, {out_file}")
