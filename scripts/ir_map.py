#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

BIN = 2.0
GAP = 30.0
TEXT_SIZE = 4.5

# Colour ramp from no drop to the largest drop on the picture.
RAMP = [(0.0, 0x1a2a6c), (0.35, 0x2f9fd8), (0.6, 0x7ccf5c), (0.8, 0xf5d327), (1.0, 0xd7301f)]


def fail(message):
    sys.exit(f"ir map: FAIL {message}")


def die_area(def_file):
    units = None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                return numbers[0], numbers[1], numbers[2], numbers[3]
    fail(f"{def_file} has no units or die area")


def read_drops(path, net, volts):
    points = []
    with open(path) as handle:
        rows = csv.reader(handle)
        next(rows, None)
        for row in rows:
            try:
                x, y, value = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path}: cannot read {row}")
            points.append((x, y, 1e3 * (volts - value if net == "VDD" else value)))
    if not points:
        fail(f"{path} holds no voltage")
    return points


def read_bumps(path):
    bumps = []
    with open(path) as handle:
        for line in handle:
            if line.strip():
                x, y, size = (float(value) for value in line.split(",")[:3])
                bumps.append((x, y, size))
    return bumps


# Worst drop of the pins in each bin; bins without a pin stay masked.
def bin_drops(points, die):
    x0, y0, x1, y1 = die
    columns = int(math.ceil((x1 - x0) / BIN))
    rows = int(math.ceil((y1 - y0) / BIN))
    worst = [None] * (columns * rows)
    for x, y, drop in points:
        column = min(columns - 1, max(0, int((x - x0) / BIN)))
        row = min(rows - 1, max(0, int((y - y0) / BIN)))
        index = row * columns + column
        if worst[index] is None or drop > worst[index]:
            worst[index] = drop
    return columns, rows, worst


# Colour map entries count from the image's least to its greatest value.
def ramp():
    mapping = lay.ImageDataMapping()
    mapping.clear_colormap()
    for share, color in RAMP:
        mapping.add_colormap_entry(share, 0xff000000 | color)
    return mapping


def main():
    parser = argparse.ArgumentParser(description="Heat maps of the static drop over the die, one picture a load.")
    parser.add_argument("maps", help="table of the drop analysis: load, its label, corner, rail, volts, percent, "
                                     "voltage file, bump file")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="folder of the pictures, ir_map_LOAD.png")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    die = die_area(arguments.def_file)
    entries = {}
    with open(arguments.maps) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                fail(f"{arguments.maps}: cannot read '{line.strip()}'")
            load, label, corner, net, volts, percent, voltage_file, bump_file = fields
            rails = entries.setdefault(load, {}).setdefault(corner, {})
            rails[net] = (label, float(volts), float(percent), voltage_file, bump_file)
    if not entries:
        fail(f"{arguments.maps} names no analysis")

    for load, corners in sorted(entries.items()):
        # The corner of the larger drop on either rail is drawn.
        def worst_percent(name):
            return max(percent for label, volts, percent, voltage_file, bump_file in corners[name].values())

        corner = max(corners, key=worst_percent)
        rails = corners[corner]
        if set(rails) != {"VDD", "VSS"}:
            fail(f"{load} {corner} lacks a rail")
        panels = {}
        for net in ("VDD", "VSS"):
            label, volts, percent, voltage_file, bump_file = rails[net]
            panels[net] = read_drops(voltage_file, net, volts)
        top = max(drop for points in panels.values() for x, y, drop in points)
        if top <= 0:
            fail(f"{load} {corner}: no drop to draw")

        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("ir_map")
        outline = layout.layer(1, 0)
        bump_layer = layout.layer(2, 0)
        worst_layer = layout.layer(3, 0)
        text_layer = layout.layer(4, 0)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("default-text-size", str(TEXT_SIZE))
        view.set_config("text-font", "0")
        view.set_config("apply-text-trans", "true")

        x0, y0, x1, y1 = die
        width = x1 - x0
        for index, net in enumerate(("VDD", "VSS")):
            shift = db.DVector(index * (width + GAP), 0)
            label, volts, percent, voltage_file, bump_file = rails[net]
            columns, rows, worst = bin_drops(panels[net], die)
            image = lay.Image(columns, rows, db.DCplxTrans(BIN, 0, False, db.DVector(x0, y0) + shift),
                              [value if value is not None else 0.0 for value in worst])
            for row in range(rows):
                for column in range(columns):
                    if worst[row * columns + column] is None:
                        image.set_mask(column, row, False)
            image.min_value = 0.0
            image.max_value = top
            image.data_mapping = ramp()
            view.insert_image(image)

            cell.shapes(outline).insert(db.DBox(x0, y0, x1, y1).moved(shift))
            for x, y, size in read_bumps(bump_file):
                half = size / 2
                cell.shapes(bump_layer).insert(db.DBox(x - half, y - half, x + half, y + half).moved(shift))
            x, y, drop = max(panels[net], key=lambda point: point[2])
            cell.shapes(worst_layer).insert(db.DBox(x - 2.5, y - 2.5, x + 2.5, y + 2.5).moved(shift))
            cell.shapes(text_layer).insert(db.DText(f"{net}, {corner}, 1.25 times: worst {drop:.2f} mV",
                                                    db.DTrans(db.DVector(x0, y1 + 11) + shift)))
            cell.shapes(text_layer).insert(db.DText(f"{percent:.2f}% of {volts:.2f} V at ({x:.0f}, {y:.0f}) um",
                                                    db.DTrans(db.DVector(x0, y1 + 4) + shift)))

        # COLOUR BAR
        bar_x = x0 + 2 * width + 1.5 * GAP
        steps = 64
        bar = lay.Image(1, steps, db.DCplxTrans((y1 - y0) / steps, 0, False, db.DVector(bar_x, y0)),
                        [top * (step + 0.5) / steps for step in range(steps)])
        bar.min_value = 0.0
        bar.max_value = top
        bar.data_mapping = ramp()
        bar_width = (y1 - y0) / steps
        view.insert_image(bar)
        cell.shapes(outline).insert(db.DBox(bar_x, y0, bar_x + bar_width, y1))
        for share in (0.0, 0.25, 0.5, 0.75, 1.0):
            place = db.DVector(bar_x + bar_width + 3, y0 + share * (y1 - y0) - 2)
            cell.shapes(text_layer).insert(db.DText(f"{share * top:.1f} mV", db.DTrans(place)))
        cell.shapes(text_layer).insert(db.DText(f"{label} load: worst drop in 2 um bins",
                                                db.DTrans(db.DVector(x0, y0 - 9))))
        cell.shapes(text_layer).insert(db.DText("black squares: bumps, red: worst pin, white: no pin",
                                                db.DTrans(db.DVector(x0, y0 - 16))))

        view.show_layout(layout, False)
        view.clear_layers()
        styles = {outline: 0x000000, bump_layer: 0x000000, worst_layer: 0xff0000, text_layer: 0x000000}
        for layer_index, color in styles.items():
            properties = lay.LayerPropertiesNode()
            info = layout.get_info(layer_index)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.frame_color = color
            properties.fill_color = color
            properties.dither_pattern = 1
            properties.width = 2
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_box(db.DBox(x0 - 10, y0 - 24, bar_x + bar_width + 60, y1 + 20))
        height = int(arguments.width * (y1 - y0 + 44) / (bar_x + bar_width + 70 - x0))
        path = f"{arguments.out}/ir_map_{load}.png"
        view.save_image(path, arguments.width, height)
        print(f"ir map: {path} ({corner}, top {top:.2f} mV)")


if __name__ == "__main__":
    main()
