import collections
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_layout import placed_size, read_def, read_lef_macros
from picture_view import Picture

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
unit_alternatives = []
for index, (name, pattern, colour) in enumerate(UNITS):
    unit_alternatives.append(f"(?P<unit{index}>{pattern})")
unit_pattern = re.compile(r"^\\?(" + "|".join(unit_alternatives) + r")[.\\]")
SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MAX_NET_PINS = 16


# KLayout ends a script with status 0 when it is given a message to exit with, so the message is printed first.
def fail(message):
    print(f"placement picture: {message}", file=sys.stderr)
    sys.exit(1)


# CELLS
lef = read_lef_macros(lef_files)
macro_masters = {name for name, macro in lef.items() if macro["block"]}
design = read_def(def_file, ["COMPONENTS", "PINS", "BLOCKAGES", "NETS"])
dbu = design["dbu"]
cells = {}
for component in design["components"]:
    if component["x"] is None:
        fail(f"unplaced component {component['name']}")
    if SKIPPED_MASTERS.match(component["master"]):
        continue
    size = lef.get(component["master"], {}).get("size")
    if size is None:
        fail(f"no LEF size for {component['master']}")
    width, height = placed_size(size, component["orient"])
    cells[component["name"]] = [component["x"] / dbu, component["y"] / dbu, width, height, component["master"]]
nets = design["nets"]
if design["die"] is None or not cells or not nets:
    fail(f"no die, components or nets in {def_file}")
die = [value / dbu for value in design["die"]]
pins = [(x / dbu, y / dbu) for pin in design["pins"] for x, y in pin["points"]]
keepout = [[value / dbu for value in box] for kind, box in design["blockages"] if kind == "placement"]

# UNITS BY NAME
# Registers and the cells that the RTL places keep their hierarchical names.
unit_of = {}
named = set()
for name in cells:
    match = unit_pattern.match(name)
    if not match:
        continue
    for key, value in match.groupdict().items():
        if value:
            unit_of[name] = int(key[len("unit"):])
            break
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
def lighter(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [int(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


picture = Picture("placement", 0.001, die)
die_layer = picture.layer(0xf4f4f4)
other_layer = picture.layer(0xb8b8b8)
logic_layers = [picture.layer(lighter(colour, 0.55)) for name, pattern, colour in UNITS]
register_layers = [picture.layer(colour) for name, pattern, colour in UNITS]
macro_layer = picture.layer(0x303030)
keepout_layer = picture.layer(0xffffff, frame=0xd00000, width=2)
pin_layer = picture.layer(0x000000)
text_layer = picture.layer(0x000000)

x0, y0, x1, y1 = die
picture.insert(die_layer, pya.DBox(x0, y0, x1, y1))
counts = collections.Counter()
for name, (x, y, width, height, master) in cells.items():
    if master in macro_masters:
        picture.insert(macro_layer, pya.DBox(x, y, x + width, y + height))
        continue
    unit = unit_of.get(name)
    if unit is None:
        target = other_layer
        counts["other"] += 1
    else:
        target = register_layers[unit] if name in named else logic_layers[unit]
        counts[unit] += 1
    picture.insert(target, pya.DBox(x, y, x + width, y + height))
for x_min, y_min, x_max, y_max in keepout:
    picture.insert(keepout_layer, pya.DBox(x_min, y_min, x_max, y_max))

# Pins are far smaller than a pixel, so each is drawn as a short mark into the core from its edge.
mark = 0.012 * (x1 - x0)
for x, y in pins:
    if min(x - x0, x1 - x) <= min(y - y0, y1 - y):
        inward = 1 if x - x0 < x1 - x else -1
        end = x + inward * mark
        picture.insert(pin_layer, pya.DBox(min(x, end), y - 0.03, max(x, end), y + 0.03))
    else:
        inward = 1 if y - y0 < y1 - y else -1
        end = y + inward * mark
        picture.insert(pin_layer, pya.DBox(x - 0.03, min(y, end), x + 0.03, max(y, end)))

# LEGEND
# Units show their registers in the left half of the square and their logic in the right half.
total = sum(counts.values())
entries = []
for index, (name, pattern, colour) in enumerate(UNITS):
    entries.append(([register_layers[index], logic_layers[index]], f"{name}  {100.0 * counts[index] / total:.1f}%"))
entries.append(([other_layer], f"not assigned  {100.0 * counts['other'] / total:.1f}%"))
entries.append(([macro_layer], "SRAM macros"))
entries.append(([keepout_layer], "monitor keep-out with halo"))
notes = [f"run {run}, {total:,} placed cells",
         "left half: registers, by name",
         "right half: logic, by neighbours"]
picture.legend(entries, notes, text_layer)
picture.save(out_file, picture_width, 0.75)
print(f"placement picture: {total} cells, {len(named)} by name, {counts['other']} not assigned, {out_file}")
