#!/usr/bin/env python3
import argparse
import os
import struct
import sys
from pathlib import Path

# GDSII RECORDS
# Each record is a 2-byte length, a record type and a data type. BGNLIB and BGNSTR carry the modification and access
# dates, which are the only fields left out of the comparison.
DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
NAMES = {0x00: "HEADER", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x06: "STRNAME", 0x07: "ENDSTR",
         0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE",
         0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x13: "COLROW", 0x16: "TEXTTYPE",
         0x17: "PRESENTATION", 0x19: "STRING", 0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x21: "PATHTYPE",
         0x2B: "PROPATTR", 0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE"}


def fail(message):
    print(f"gds compare: FAIL {message}")
    sys.exit(1)


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            fail(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            fail(f"{path}: bad record length {length} at byte {offset}")
        yield offset, kind, data[offset + 2:offset + 4], data[offset + 4:offset + length]
        offset += length
        if kind == 0x04:
            return
    fail(f"{path}: no ENDLIB record")


# CONTEXT
# The first difference is named by its structure, its element and the element's layer, so that it can be found.
def describe(kind, body):
    name = NAMES.get(kind, DATED.get(kind, f"type 0x{kind:02x}"))
    if kind in (0x02, 0x06, 0x12, 0x19):
        return f"{name} '{body.rstrip(bytes(1)).decode(errors='replace')}'"
    if kind == 0x10:
        points = struct.unpack(f">{len(body) // 4}i", body)
        return f"XY {list(zip(points[::2], points[1::2]))[:4]}"
    if kind in (0x0D, 0x0E, 0x16):
        return f"{name} {struct.unpack('>h', body[:2])[0]}"
    return f"{name} {body.hex()[:32]}"


def compare(first, second):
    structure = element = layer = "-"
    counts = {"structures": 0, "elements": 0, "records": 0}
    for (offset_a, kind_a, head_a, body_a), (offset_b, kind_b, head_b, body_b) in zip(records(first), records(second)):
        if kind_a in DATED and kind_a == kind_b and head_a == head_b and len(body_a) == len(body_b):
            counts["records"] += 1
            continue
        if (kind_a, head_a, body_a) != (kind_b, head_b, body_b):
            fail(f"first difference at record {counts['records'] + 1} (bytes {offset_a} and {offset_b}), in "
                 f"structure {structure}, element {counts['elements']} ({element}, layer {layer}): "
                 f"{describe(kind_a, body_a)} against {describe(kind_b, body_b)}")
        counts["records"] += 1
        if kind_a == 0x06:
            structure = describe(kind_a, body_a).split(" ", 1)[1]
            counts["structures"] += 1
        elif kind_a in (0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x2D):
            element, layer = NAMES[kind_a], "-"
            counts["elements"] += 1
        elif kind_a == 0x0D:
            layer = str(struct.unpack(">h", body_a[:2])[0])
        if kind_a == 0x04:
            return counts
    fail("one file ends before the other")


# MOVED SHAPE
# The broken case names a structure, the number of a BOUNDARY in it and an offset in database units. The copy differs
# from the original only in that shape's XY record.
def move_shape(case, source, target):
    fields = Path(case).read_text().split()
    if len(fields) != 5 or fields[0] != "move":
        fail(f"{case}: expected 'move STRUCTURE BOUNDARY DX DY'")
    wanted, number, dx, dy = fields[1], int(fields[2]), int(fields[3]), int(fields[4])
    data = bytearray(Path(source).read_bytes())
    structure = None
    seen = 0
    inside = False
    for offset, kind, head, body in records(source):
        if kind == 0x06:
            structure = body.rstrip(bytes(1)).decode(errors="replace")
        elif kind == 0x08 and structure == wanted:
            seen += 1
            inside = seen == number
        elif kind == 0x10 and inside:
            points = list(struct.unpack(f">{len(body) // 4}i", body))
            points[0::2] = [x + dx for x in points[0::2]]
            points[1::2] = [y + dy for y in points[1::2]]
            data[offset + 4:offset + 4 + len(body)] = struct.pack(f">{len(points)}i", *points)
            Path(target).parent.mkdir(parents=True, exist_ok=True)
            Path(target).write_bytes(bytes(data))
            print(f"gds compare: boundary {number} of {wanted} moved by ({dx}, {dy}) in {target}")
            return
    fail(f"{source}: structure {wanted} has no boundary {number}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--move", metavar="CASE", help="write SECOND as a copy of FIRST with the case's shape moved")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.first):
        fail(f"cannot read '{arguments.first}'")
    if arguments.move:
        move_shape(arguments.move, arguments.first, arguments.second)
        return
    if not os.path.isfile(arguments.second):
        fail(f"cannot read '{arguments.second}'")
    counts = compare(arguments.first, arguments.second)
    print(f"gds compare: PASS {counts['records']} records, {counts['structures']} structures and "
          f"{counts['elements']} elements equal apart from the library and structure dates")


main()
