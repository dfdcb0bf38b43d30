import re

ROTATED = ("W", "E", "FW", "FE")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
HALO = re.compile(r"\+ HALO (\d+) (\d+) (\d+) (\d+)")
BLOCKAGE = re.compile(r"- (LAYER (\w+)|PLACEMENT).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
SPECIAL_WIRE = re.compile(r"(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


def word_lines(path):
    with open(path) as text:
        for line in text:
            words = line.split()
            if words:
                yield line, words


# LEF MACROS
# Size in microns, whether the macro is a block, and the x centre of every signal pin shape.
def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        use = None
        for line, words in word_lines(path):
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                macros[name] = {"size": None, "block": False, "pin_x": []}
            elif name and words[0] == "CLASS" and words[1].startswith("BLOCK"):
                macros[name]["block"] = True
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                use = None
            elif pin and words[0] == "USE":
                use = words[1].rstrip(";")
            elif pin and words[0] == "RECT" and use not in ("POWER", "GROUND"):
                macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def placed_size(size, orient):
    width, height = size
    return (height, width) if orient in ROTATED else (width, height)


# DEF
# The header is always read, and of the sections only those named, in database units. The file is left once the
# last of them ends.
def read_def(path, sections):
    design = {"dbu": None, "die": None, "grid": {}, "tracks": [], "components": [], "pins": [], "blockages": [],
              "nets": [], "special_wires": []}
    wanted = set(sections)
    section = None
    pin = None
    net = None
    collecting = False
    for line, words in word_lines(path):
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] == "GCELLGRID":
                design["grid"][words[1]] = (int(words[2]), int(words[4]), int(words[6]))
            elif words[0] == "TRACKS":
                design["tracks"].append((words[1], int(words[2]), int(words[4]), int(words[6]), words[-2]))
            elif words[0] in wanted:
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            wanted.discard(section)
            section = None
            if not wanted:
                break
            continue

        if section == "COMPONENTS":
            if words[0] == "-" and len(words) > 2:
                component = {"name": words[1], "master": words[2], "x": None, "y": None, "orient": None,
                             "halo": [0] * 4}
                match = PLACEMENT.search(line)
                if match:
                    component["x"] = int(match.group(1))
                    component["y"] = int(match.group(2))
                    component["orient"] = match.group(3)
                halo = HALO.search(line)
                if halo:
                    component["halo"] = [int(value) for value in halo.groups()]
                design["components"].append(component)
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1], "layer": None, "points": [], "special": "SPECIAL" in words}
                design["pins"].append(pin)
            elif words[:2] == ["+", "LAYER"] and pin["layer"] is None:
                pin["layer"] = words[2]
            elif words[:2] == ["+", "PLACED"] or words[:2] == ["+", "FIXED"]:
                pin["points"].append((int(words[3]), int(words[4])))
        elif section == "BLOCKAGES":
            match = BLOCKAGE.search(line)
            if match:
                design["blockages"].append((match.group(2) or "placement",
                                            [int(match.group(index)) for index in range(3, 7)]))
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
            match = SPECIAL_WIRE.search(line)
            if match:
                layer, width, shape, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                design["special_wires"].append((net, layer, int(width), shape, int(x0), int(y0), int(x1), int(y1)))
        elif section == "NETS":
            # Instances of each net, from its first line up to the first "+" of its routing.
            if words[0] == "-":
                net = []
                design["nets"].append(net)
                collecting = True
            if collecting:
                head = line.split("+", 1)
                for instance, pin_name in re.findall(r"\( (\S+) (\S+) \)", head[0]):
                    if instance != "PIN":
                        net.append(instance)
                if len(head) > 1 or line.rstrip().endswith(";"):
                    collecting = False
    return design
