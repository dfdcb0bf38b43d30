#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import textwrap

from def_layout import placed_size, read_def, read_lef_macros

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def fail(message):
    sys.exit(f"floorplan table: {message}")


def microns(value, dbu):
    return int(value) / dbu


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"set (keepout_side|keepout_halo|keepout_center)\s+\{?([\d. ]+)\}?\s*$", line)
            if match:
                settings[match.group(1)] = [float(value) for value in match.group(2).split()]
    for name in ("keepout_side", "keepout_halo", "keepout_center"):
        if name not in settings:
            fail(f"no {name} in {path}")
    return settings


# DEF SECTIONS
# Supply wires are split into rails and straps, each as (net, layer, direction, width, centre, length).
def read_design(path, macro_names):
    design = read_def(path, ["COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"])
    design["macros"] = [component for component in design["components"] if component["master"] in macro_names]
    for macro in design["macros"]:
        if macro["x"] is None:
            fail(f"macro {macro['name']} is not placed")
    design["rails"] = []
    design["straps"] = []
    for net, layer, width, shape, x0, y0, x1, y1 in design["special_wires"]:
        if width <= 0 or shape not in ("STRIPE", "FOLLOWPIN"):
            continue
        if x0 == x1:
            entry = (net, layer, "vertical", width, x0, abs(y1 - y0))
        elif y0 == y1:
            entry = (net, layer, "horizontal", width, y0, abs(x1 - x0))
        else:
            fail(f"diagonal supply shape on {layer}: {net} ( {x0} {y0} ) ( {x1} {y1} )")
        design["rails" if shape == "FOLLOWPIN" else "straps"].append(entry)
    for key in ("die", "dbu"):
        if design[key] is None:
            fail(f"no {key} in {path}")
    for key in ("macros", "pins", "blockages", "straps"):
        if not design[key]:
            fail(f"no {key} in {path}")
    return design


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def most_common(values):
    return collections.Counter(values).most_common(1)[0][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--run", required=True, help="run name printed with the tables")
    arguments = parser.parse_args()

    lef = read_lef_macros(arguments.lef)
    for name, macro in lef.items():
        if macro["size"] is None or not macro["pin_x"]:
            fail(f"no size or no signal pins for {name} in the LEFs")
    settings = read_settings(arguments.settings)
    design = read_design(arguments.def_file, set(lef))
    dbu = design["dbu"]

    def um(value):
        return microns(value, dbu)

    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width = um(die_x1 - die_x0)
    height = um(die_y1 - die_y0)
    out = []

    # OUTLINE
    out.append(f"Outline of the final layout of run {arguments.run}:")
    out.append("")
    out.append(table(["item", "value"], [
        ["die and core", f"{width:.3f} x {height:.3f} um"],
        ["area", f"{width * height:,.0f} um2"],
        ["height / width", f"{height / width:.3f}"],
        ["macros", f"{len(design['macros'])}"],
        ["signal pins", f"{sum(1 for pin in design['pins'] if not pin['special'])}"],
    ]))
    out.append("")

    # KEEP-OUT
    placement = [box for kind, box in design["blockages"] if kind == "placement"]
    if len(placement) != 1:
        fail(f"expected one placement blockage, found {len(placement)}")
    box = [um(value) for value in placement[0]]
    halo = settings["keepout_halo"][0]
    side = settings["keepout_side"][0]
    halo_side = side + 2 * halo
    if abs((box[2] - box[0]) - halo_side) > 0.01 or abs((box[3] - box[1]) - halo_side) > 0.01:
        fail(f"placement blockage {box} is not the {side} um keep-out with its {halo} um halo")
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    layers = sorted(kind for kind, other in design["blockages"] if kind != "placement" and other == placement[0])
    out.append(f"Keep-out of the monitor (run {arguments.run}), with routing blockages on {', '.join(layers)}:")
    out.append("")
    out.append(table(["box", "centre (um)", "x (um)", "y (um)", "side (um)", "share of width, height"], [
        ["monitor", f"{centre[0]:.3f}, {centre[1]:.3f}", f"{centre[0] - side / 2:.3f} to {centre[0] + side / 2:.3f}",
         f"{centre[1] - side / 2:.3f} to {centre[1] + side / 2:.3f}", f"{side:.3f}",
         f"{centre[0] / width:.3f}, {centre[1] / height:.3f}"],
        ["with halo", f"{centre[0]:.3f}, {centre[1]:.3f}", f"{box[0]:.3f} to {box[2]:.3f}",
         f"{box[1]:.3f} to {box[3]:.3f}", f"{box[2] - box[0]:.3f}", ""],
    ]))
    out.append("")

    # MACROS
    # Rows by the macro's edge: south if it starts at the bottom, north otherwise.
    rows = []
    for macro in design["macros"]:
        master = lef[macro["master"]]
        orient = macro["orient"]
        size_x, size_y = placed_size(master["size"], orient)
        x0, y0 = um(macro["x"]), um(macro["y"])
        pin_west = sum(master["pin_x"]) / len(master["pin_x"]) < master["size"][0] / 2
        if orient in ("FN", "S"):
            pin_west = not pin_west
        row = "south" if y0 - um(die_y0) < um(die_y1) - (y0 + size_y) else "north"
        rows.append({
            "name": macro["name"],
            "master": macro["master"],
            "row": row,
            "box": (x0, y0, x0 + size_x, y0 + size_y),
            "orient": ORIENTATIONS.get(orient, orient),
            "pins": "west" if pin_west else "east",
            "halo": um(max(macro["halo"])),
        })
    rows.sort(key=lambda macro: (macro["row"] != "south", macro["box"][0]))
    macro_rows = []
    previous = None
    for macro in rows:
        x0, y0, x1, y1 = macro["box"]
        channel = ""
        if previous and previous["row"] == macro["row"]:
            channel = f"{x0 - previous['box'][2]:.3f}"
        gap_x = max(box[0] - x1, x0 - box[2], 0)
        gap_y = max(box[1] - y1, y0 - box[3], 0)
        clearance = (gap_x ** 2 + gap_y ** 2) ** 0.5
        instance = macro["name"].replace(".u_macro", "")
        macro_rows.append([f"``{instance}``", f"``{macro['master']}``", f"{x0:.3f}", f"{y0:.3f}",
                           f"{x1 - x0:.2f} x {y1 - y0:.2f}", macro["orient"], macro["pins"], channel,
                           f"{clearance:.1f}"])
        previous = macro
    halos = sorted({macro["halo"] for macro in rows})
    out.append(textwrap.fill(f"Macros of run {arguments.run}, south row first, west to east. Every macro has a halo of "
                             f"{', '.join(f'{value:.1f}' for value in halos)} um. The channel is the gap to the macro "
                             f"west of it in the same row, and the clearance is the distance to the keep-out's halo box.",
                             118))
    out.append("")
    out.append(table(["instance", "master", "x (um)", "y (um)", "size (um)", "orientation", "pins face", "channel (um)",
                      "clearance (um)"], macro_rows))
    out.append("")

    # PINS
    groups = collections.OrderedDict()
    for pin in design["pins"]:
        if pin["special"]:
            continue
        if not pin["points"]:
            fail(f"pin {pin['name']} is not placed")
        x, y = (um(value) for value in pin["points"][-1])
        edges = {"west": x - um(die_x0), "east": um(die_x1) - x, "south": y - um(die_y0), "north": um(die_y1) - y}
        edge = min(edges, key=edges.get)
        match = re.match(r"(req|cpl|egr|ack)(\d)_", pin["name"])
        if not match:
            group = "clocks, resets and test"
        elif match.group(1) in ("req", "cpl"):
            group = f"req{match.group(2)}_*, cpl{match.group(2)}_*"
        else:
            group = f"egr{match.group(2)}_*, ack{match.group(2)}_*"
        groups.setdefault((edge, group), []).append((y if edge in ("west", "east") else x, pin["layer"]))
    pin_rows = []
    edge_order = ["west", "east", "south", "north"]

    def band_order(item):
        (edge, group), pins = item
        return edge_order.index(edge), min(pins)[0]

    for (edge, group), pins in sorted(groups.items(), key=band_order):
        positions = sorted(position for position, layer in pins)
        counts = collections.Counter(layer for position, layer in pins)
        span = height if edge in ("west", "east") else width
        ports = group
        if "*" in group:
            ports = ", ".join(f"``{part}``" for part in group.split(", "))
        pin_rows.append([edge, ports, len(pins), f"{positions[0]:.3f}", f"{positions[-1]:.3f}",
                         f"{positions[0] / span:.3f} to {positions[-1] / span:.3f}",
                         ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))])
    edge_rows = []
    for edge in edge_order:
        pins = [pin for (side_name, group), members in groups.items() if side_name == edge for pin in members]
        if pins:
            counts = collections.Counter(layer for position, layer in pins)
            spacing = []
            for layer in sorted(counts):
                positions = sorted(position for position, pin_layer in pins if pin_layer == layer)
                if len(positions) > 1:
                    spacing.append(f"{layer} {(positions[-1] - positions[0]) / (len(positions) - 1):.3f}")
            edge_rows.append([edge, len(pins), ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())),
                              ", ".join(spacing)])
    out.append(f"Pin bands of run {arguments.run}, by edge from south to north (first and last pin centre):")
    out.append("")
    out.append(table(["edge", "ports", "pins", "first (um)", "last (um)", "share of the edge", "layers"], pin_rows))
    out.append("")
    out.append(table(["edge", "pins", "layers", "mean spacing a layer (um)"], edge_rows))
    out.append("")

    # POWER STRAPS
    # Pitch is that between straps of one net, offset the centre of the first strap from the die edge.
    strap_rows = []
    for kind, shapes in (("rails", design["rails"]), ("straps", design["straps"])):
        layers = sorted({shape[1] for shape in shapes}, key=lambda name: int(re.sub(r"\D", "", name) or 0))
        for layer in layers:
            on_layer = [shape for shape in shapes if shape[1] == layer]
            direction = most_common(shape[2] for shape in on_layer)
            line_width = most_common(shape[3] for shape in on_layer)
            cells = []
            for net in ("VDD", "VSS"):
                centres = sorted({shape[4] for shape in on_layer if shape[0] == net})
                if len(centres) < 2:
                    fail(f"fewer than two {net} {kind} on {layer}")
                pitch = most_common(upper - lower for lower, upper in zip(centres, centres[1:]))
                origin = die_x0 if direction == "vertical" else die_y0
                cells.append((len(centres), um(pitch), um(centres[0] - origin)))
            strap_rows.append([layer, kind, direction, f"{um(line_width):.3f}",
                               f"{cells[0][1]:.3f}", f"{cells[0][0]}, {cells[1][0]}",
                               f"{cells[0][2]:.3f}, {cells[1][2]:.3f}"])
    out.append(f"Supply rails and straps of run {arguments.run}:")
    out.append("")
    out.append(table(["layer", "shape", "direction", "width (um)", "pitch a net (um)", "lines VDD, VSS",
                      "first VDD, VSS (um)"], strap_rows))
    print("\n".join(out))


if __name__ == "__main__":
    main()
