#!/usr/bin/env python3
import argparse
import re
import sys

# One file per corner holds all three modes, each arc tagged with its mode by Liberty's mode_definition. The modes
# are not merged into one SDC: there the shift mode's bounds on the held functional inputs would also relax their
# functional paths, and clk and the group clocks, which meet behind the group multiplexers, would need exclusive
# groups that sign-off does not judge. A reader that ignores modes times the union of the arcs, which is pessimistic.
MODES = {
    "func": "!test_mode & !scan_en",
    "shift": "test_mode & scan_en",
    "capture": "test_mode & !scan_en",
}
MODE_GROUP = "fmr_mode"


class Group:
    def __init__(self, header):
        self.header = header
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if isinstance(child, Group) and child.kind() == kind]

    def kind(self):
        return re.match(r"\s*(\w+)", self.header).group(1)

    def name(self):
        match = re.match(r'\s*\w+\s*\(\s*"?([^")]*)"?\s*\)', self.header)
        return match.group(1) if match else ""


def parse(path):
    root = Group("")
    stack = [root]
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith("/*"):
                if not line.endswith("*/"):
                    sys.exit(f"{path}:{number}: comment over several lines")
                continue
            opened = line.endswith("{")
            body = line[:-1] if opened else line
            if line == "}":
                if len(stack) == 1:
                    sys.exit(f"{path}:{number}: unbalanced brace")
                stack.pop()
            elif "{" in body or "}" in body:
                sys.exit(f"{path}:{number}: unexpected brace in '{line}'")
            elif opened:
                group = Group(line)
                stack[-1].children.append(group)
                stack.append(group)
            else:
                stack[-1].children.append(line)
    if len(stack) != 1 or len(root.groups("library")) != 1:
        sys.exit(f"{path}: no single library group")
    return root.groups("library")[0]


def pins(cell):
    found = {}
    for child in cell.children:
        if isinstance(child, Group) and child.kind() == "pin":
            found[child.name()] = child
        elif isinstance(child, Group) and child.kind() == "bus":
            for pin in child.groups("pin"):
                found[pin.name()] = pin
    return found


def content(group):
    return tuple(child for child in group.children if isinstance(child, str))


def emit(node, depth, out):
    indent = "  " * depth
    if isinstance(node, str):
        out.append(indent + node)
        return
    out.append(indent + node.header)
    for child in node.children:
        emit(child, depth + 1, out)
    out.append(indent + "}")


# Nominal voltage, temperature and process of the corner's cell library.
def conditions(path):
    text = open(path).read()
    found = {}
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        match = re.search(rf"^\s*{key}\s*:\s*([-0-9.]+)\s*;", text, re.M)
        if not match:
            sys.exit(f"{path}: no {key}")
        found[key] = match.group(1)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--conditions", required=True, help="a cell library of the corner")
    parser.add_argument("--out", required=True)
    for mode in MODES:
        parser.add_argument(f"--{mode}", required=True, help=f"model of the {mode} mode")
    args = parser.parse_args()

    libraries = {mode: parse(getattr(args, mode)) for mode in MODES}
    nominal = conditions(args.conditions)

    # TEMPLATES
    # Equal templates of the three models become one, named in order of first use.
    names = {}
    renamed = {}
    templates = []
    for mode, library in libraries.items():
        for template in library.groups("lu_table_template"):
            key = (template.kind(), content(template))
            if key not in names:
                names[key] = f"template_{len(names) + 1}"
                copy = Group(f"lu_table_template({names[key]}) {{")
                copy.children = list(template.children)
                templates.append(copy)
            renamed[(mode, template.name())] = names[key]

    def rename(mode, group):
        copy = Group(re.sub(r"\((template_\d+)\)", lambda match: f"({renamed[(mode, match.group(1))]})", group.header))
        copy.children = [child if isinstance(child, str) else rename(mode, child) for child in group.children]
        return copy

    # CELL
    base = libraries["func"]
    cells = {mode: library.groups("cell") for mode, library in libraries.items()}
    if any(len(found) != 1 for found in cells.values()):
        sys.exit("each model must hold exactly one cell")
    cell = cells["func"][0]
    mode_pins = {mode: pins(found[0]) for mode, found in cells.items()}
    if any(set(found) != set(mode_pins["func"]) for found in mode_pins.values()):
        sys.exit("the models' pins differ")

    arcs = 0
    for name, pin in mode_pins["func"].items():
        kept = [child for child in pin.children if not (isinstance(child, Group) and child.kind() == "timing")]
        for mode in MODES:
            for timing in mode_pins[mode][name].groups("timing"):
                tagged = rename(mode, timing)
                tagged.children.insert(0, f'mode ({MODE_GROUP}, "{mode}");')
                kept.append(tagged)
                arcs += 1
        pin.children = kept

    definition = Group(f"mode_definition ({MODE_GROUP}) {{")
    for mode, when in MODES.items():
        value = Group(f"mode_value ({mode}) {{")
        value.children.append(f'when : "{when}";')
        definition.children.append(value)
    first_group = next(index for index, child in enumerate(cell.children) if isinstance(child, Group))
    cell.children.insert(first_group, definition)

    # LIBRARY
    library_name = f"fmr_{args.corner.lower()}"
    header = []
    for child in base.children:
        if isinstance(child, Group):
            continue
        key = re.match(r"(\w+)", child).group(1)
        if key in nominal:
            child = f"{key} : {nominal[key]};"
        elif key == "voltage_map" and '"VDD"' in child:
            child = f'voltage_map("VDD", {nominal["nom_voltage"]});'
        header.append(child)
    others = [child for child in base.children
              if isinstance(child, Group) and child.kind() not in ("lu_table_template", "cell")]

    out = [
        f"/* Generated by scripts/handoff_liberty.py from the timing models that scripts/handoff_liberty.tcl writes of the routed block at {args.corner}; do not edit. */",
        "/* Where an arc has two timing groups, the one with an sdf_cond holds the early times. */",
        f"library ({library_name}) {{",
    ]
    for line in header:
        emit(line, 1, out)
    for group in templates + others + [cell]:
        emit(group, 1, out)
    out.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"handoff liberty: {library_name}, {len(mode_pins['func'])} pins, {arcs} timing groups, "
          f"{len(templates)} templates")


if __name__ == "__main__":
    main()
