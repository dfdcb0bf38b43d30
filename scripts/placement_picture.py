import collections
import os
import re
import sys

import pya

# INPUTS
def_file = os.environ["PICTURE_DEF"]
lef_files = os.environ["PICTURE_LEFS"].split()
out_file = os.environ["PICTURE_FILE"]
picture_width = int(os.environ.get("PICTURE_WIDTH", "1000"))
run = os.environ["PICTURE_RUN"]

# Top-level instance to unit. Lanes share a colour, as they sit apart, but for the trackers, which meet.
UNITS = [
    ("tracker, lane 0", r"u_lane0_tracker", 0x1f5fbf),
    ("tracker, lane 1", r"u_lane1_tracker", 0x0b7a75),
    ("egress crossbar", r"u_egress_xbar", 0xe07000),
    ("replica steering", r"u_replica_steer", 0x2a9d3a),
    ("range match", r"u_lane\d_range_match", 0x8040c0),
    ("range table", r"u_range_table", 0x9a5b2a),
    ("placement", r"u_lane\d_placement", 0xd0409a),
    ("ingress", r"u_lane\d_ingress", 0x8a9a10),
    ("configuration", r"u_config", 0xb08800),
    ("ack route", r"u_ack_route", 0xc02020),
    ("clocks and reset", r"u_test_clocks|u_reset_sync", 0x404040),
]
unit_pattern = re.compile(r"^\\?(" + "|".join(f"(?P<u{index}>{pattern})" for index, (name, pattern, colour)
                                                in enumerate(UNITS)) + r")[.\\]")
SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MAX_NET_PINS = 16


def fail(message):
    sys.exit(f"placement picture: {message}")


# CELL SIZES
sizes = {}
macro_masters = set()
for path in lef_files:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words and words[0] == "CLASS" and words[1].startswith("BLOCK"):
                macro_masters.add(name)
            elif name and words and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))

# DEF
die = None
dbu = None
cells = {}
pins = []
keepout = []
nets = []
section = None
net = None
collecting = False
with open(def_file) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[i]) / dbu for i in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not match:
                fail(f"unplaced component {words[1]}")
            if SKIPPED_MASTERS.match(words[2]):
                continue
            if words[2] not in sizes:
                fail(f"no LEF size for {words[2]}")
            width, height = sizes[words[2]]
            if match.group(3) in ("W", "E", "FW", "FE"):
                width, height = height, width
            cells[words[1]] = [int(match.group(1)) / dbu, int(match.group(2)) / dbu, width, height, words[2]]
        elif section == "PINS":
            if words[:2] == ["+", "PLACED"] or words[:2] == ["+", "FIXED"]:
                pins.append((int(words[3]) / dbu, int(words[4]) / dbu))
            elif words[0] == "-" and "SPECIAL" in words:
                pins.append(None)
        elif section == "BLOCKAGES" and "PLACEMENT" in words:
            match = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            keepout.append([int(value) / dbu for value in match.groups()])
        elif section == "NETS":
            if words[0] == "-":
                net = []
                nets.append(net)
                collecting = True
            if collecting:
                head = line.split("+", 1)
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head[0]):
                    if inst != "PIN":
                        net.append(inst)
                if len(head) > 1 or line.rstrip().endswith(";"):
                    collecting = False
if die is None or not cells or not nets:
    fail(f"no die, components or nets in {def_file}")
pins = [pin for pin in pins if pin is not None]

# UNITS BY NAME
# Registers and the cells that the RTL places keep their hierarchical names.
unit_of = {}
named = set()
for name in cells:
    match = unit_pattern.match(name)
    if match:
        unit_of[name] = next(int(key[1:]) for key, value in match.groupdict().items() if value)
        named.add(name)

# UNITS BY CONNECTION
# Logic cells lost their names in synthesis. Each takes the unit that most of its neighbours on small nets belong to,
# round by round; clock, reset and enable trees are left out by the size of their nets.
neighbours = collections.defaultdict(list)
for members in nets:
    members = [member for member in members if member in cells]
    if 2 <= len(members) <= MAX_NET_PINS:
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
pending = [name for name in cells if name not in unit_of and cells[name][4] not in macro_masters]
for round_index in range(12):
    decided = {}
    for name in pending:
        votes = collections.Counter(unit_of[other] for other in neighbours[name] if other in unit_of)
        if votes:
            decided[name] = votes.most_common(1)[0][0]
    if not decided:
        break
    unit_of.update(decided)
    pending = [name for name in pending if name not in decided]

# LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
colours = []


def layer(colour, hollow=False):
    index = layout.layer(len(colours) + 1, 0)
    colours.append((index, colour, hollow))
    return index


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


def lighter(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [int(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


die_layer = layer(0xf4f4f4)
other_layer = layer(0xb8b8b8)
logic_layers = [layer(lighter(colour, 0.55)) for name, pattern, colour in UNITS]
register_layers = [layer(colour) for name, pattern, colour in UNITS]
macro_layer = layer(0x303030)
keepout_layer = layer(0xd00000, hollow=True)
pin_layer = layer(0x000000)
text_layer = layer(0x000000)

x0, y0, x1, y1 = die
top.shapes(die_layer).insert(box(x0, y0, x1, y1))
counts = collections.Counter()
for name, (x, y, width, height, master) in cells.items():
    if master in macro_masters:
        top.shapes(macro_layer).insert(box(x, y, x + width, y + height))
        continue
    unit = unit_of.get(name)
    if unit is None:
        target = other_layer
        counts["other"] += 1
    else:
        target = register_layers[unit] if name in named else logic_layers[unit]
        counts[unit] += 1
    top.shapes(target).insert(box(x, y, x + width, y + height))
for x_min, y_min, x_max, y_max in keepout:
    top.shapes(keepout_layer).insert(box(x_min, y_min, x_max, y_max))

# Pins are far smaller than a pixel, so each is drawn as a short mark into the core from its edge.
mark = 0.012 * (x1 - x0)
for x, y in pins:
    if min(x - x0, x1 - x) <= min(y - y0, y1 - y):
        inward = 1 if x - x0 < x1 - x else -1
        top.shapes(pin_layer).insert(box(min(x, x + inward * mark), y - 0.03, max(x, x + inward * mark), y + 0.03))
    else:
        inward = 1 if y - y0 < y1 - y else -1
        top.shapes(pin_layer).insert(box(x - 0.03, min(y, y + inward * mark), x + 0.03, max(y, y + inward * mark)))

# LEGEND
total = sum(counts.values())
pitch = 0.05 * (y1 - y0)
legend_x = x1 + 0.06 * (x1 - x0)
square = 0.6 * pitch
entries = [(register_layers[index], logic_layers[index], f"{name}  {100.0 * counts[index] / total:.1f}%")
           for index, (name, pattern, colour) in enumerate(UNITS)]
entries.append((other_layer, other_layer, f"not assigned  {100.0 * counts['other'] / total:.1f}%"))
entries.append((macro_layer, macro_layer, "SRAM macros"))
entries.append((keepout_layer, None, "monitor keep-out with halo"))
for row, (dark, light, label) in enumerate(entries):
    y = y1 - (row + 1) * pitch
    if light is None or light == dark:
        top.shapes(dark).insert(box(legend_x, y, legend_x + square, y + square))
    else:
        top.shapes(dark).insert(box(legend_x, y, legend_x + square / 2, y + square))
        top.shapes(light).insert(box(legend_x + square / 2, y, legend_x + square, y + square))
    top.shapes(text_layer).insert(pya.DText(label, legend_x + 1.4 * square, y + square / 2))
notes = [f"run {run}, {total:,} placed cells",
         "left half: registers, by name",
         "right half: logic, by neighbours"]
for row, note in enumerate(notes):
    y = y1 - (len(entries) + 1.5 + row) * pitch
    top.shapes(text_layer).insert(pya.DText(note, legend_x, y + square / 2))

# PICTURE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.show_layout(layout, False)
for index, colour, hollow in colours:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = 0xffffff if hollow else colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 2 if hollow else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
extent = box(x0 - 2, y0 - 2, x1 + 0.75 * (x1 - x0), y1 + 2)
view.zoom_box(extent)
height = int(picture_width * extent.height() / extent.width())
view.save_image(out_file, picture_width, height)
print(f"placement picture: {total} cells, {len(named)} by name, {counts['other']} not assigned, {out_file}")
