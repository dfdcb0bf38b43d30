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


# Design-wide late and early derates of a hand-off SDC.
def derates(path):
    found = {}
    for line in open(path):
        match = re.match(r"set_timing_derate -(early|late) ([0-9.]+)\s*$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        sys.exit(f"{path}: no design-wide early and late derate")
    return found


# The model writer leaves the derates off its delay arcs. They are put into the delay tables here, the early
# factor into the groups with an sdf_cond and the late one into the others; transitions stay as they are.
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational")


def derate_delays(timing, factors):
    kind = next((re.match(r"timing_type\s*:\s*(\w+)", child).group(1) for child in timing.children
                 if isinstance(child, str) and child.startswith("timing_type")), "combinational")
    if kind not in DELAY_TYPES:
        return 0
    early = any(isinstance(child, str) and child.startswith("sdf_cond") for child in timing.children)
    factor = factors["early" if early else "late"]
    for table in timing.groups("cell_rise") + timing.groups("cell_fall"):
        table.children = [re.sub(r"-?[0-9][0-9.eE+-]*", lambda match: f"{float(match.group(0)) * factor:.2f}", child)
                          if child.startswith("values") or child.startswith('"') else child
                          for child in table.children]
    return 1


# A copy of a view with one mode's arcs, as a reader that selects the mode by its condition sees the cell.
def select_mode(view, mode, out):
    library = parse(view)
    cell = library.groups("cell")
    if len(cell) != 1:
        sys.exit(f"{view}: not exactly one cell")
    tag = f'mode ({MODE_GROUP}, "{mode}");'
    kept = 0
    for pin in pins(cell[0]).values():
        timings = pin.groups("timing")
        pin.children = [child for child in pin.children
                        if not (isinstance(child, Group) and child.kind() == "timing") or tag in child.children]
        kept += len(pin.groups("timing"))
        if any(not any(isinstance(line, str) and line.startswith("mode") for line in timing.children)
               for timing in timings):
            sys.exit(f"{view}: an arc of pin {pin.name()} has no mode")
    cell[0].children = [child for child in cell[0].children
                        if not (isinstance(child, Group) and child.kind() == "mode_definition")]
    library.header = re.sub(r"\(\s*(\w+)\s*\)", lambda match: f"({match.group(1)}_{mode})", library.header, count=1)
    if not kept:
        sys.exit(f"{view}: no arc of mode {mode}")
    lines = []
    emit(library, 0, lines)
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff liberty: {kept} timing groups of mode {mode} from {view}")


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
    parser.add_argument("--select", nargs=2, metavar=("VIEW", "MODE"), help="write one mode's arcs of a view")
    parser.add_argument("--corner")
    parser.add_argument("--conditions", help="a cell library of the corner")
    parser.add_argument("--sdc", help="a hand-off SDC with the block's derates")
    parser.add_argument("--out", required=True)
    for mode in MODES:
        parser.add_argument(f"--{mode}", help=f"model of the {mode} mode")
        parser.add_argument(f"--{mode}-hold", help=f"model of the {mode} mode that gives its hold arcs")
    args = parser.parse_args()
    if args.select:
        if args.select[1] not in MODES:
            sys.exit(f"no mode {args.select[1]}")
        select_mode(*args.select, args.out)
        return
    missing = [name for name in ["corner", "conditions", "sdc", *MODES] if getattr(args, name) is None]
    if missing:
        sys.exit(f"missing {', '.join('--' + name for name in missing)}")

    libraries = {mode: parse(getattr(args, mode)) for mode in MODES}
    hold_models = {mode: parse(getattr(args, f"{mode}_hold")) for mode in MODES if getattr(args, f"{mode}_hold")}
    nominal = conditions(args.conditions)
    factors = derates(args.sdc)

    # TEMPLATES
    # Equal templates of the models become one, named in order of first use.
    names = {}
    renamed = {}
    templates = []
    sources = list(libraries.items()) + [(f"{mode}_hold", library) for mode, library in hold_models.items()]
    for mode, library in sources:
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

    # A mode whose SDC cuts hold checks at internal pins (-to) takes its hold arcs from a model written with those
    # checks disabled, and its other arcs from the full model.
    hold_pins = {}
    for mode, library in hold_models.items():
        found = library.groups("cell")
        if len(found) != 1 or set(pins(found[0])) != set(mode_pins["func"]):
            sys.exit(f"the {mode} hold model differs from the others in its pins")
        hold_pins[mode] = pins(found[0])

    def is_hold(timing):
        return any(isinstance(child, str) and re.match(r"timing_type\s*:\s*hold_", child) for child in timing.children)

    arcs = 0
    derated = 0
    for name, pin in mode_pins["func"].items():
        kept = [child for child in pin.children if not (isinstance(child, Group) and child.kind() == "timing")]
        for mode in MODES:
            sources = [(mode, timing) for timing in mode_pins[mode][name].groups("timing")]
            if mode in hold_pins:
                sources = [(mode, timing) for source, timing in sources if not is_hold(timing)]
                sources += [(f"{mode}_hold", timing) for timing in hold_pins[mode][name].groups("timing") if is_hold(timing)]
            for source, timing in sources:
                tagged = rename(source, timing)
                tagged.children.insert(0, f'mode ({MODE_GROUP}, "{mode}");')
                derated += derate_delays(tagged, factors)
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
        f"/* Delay arcs carry the block's derates, late {factors['late']:g} and early {factors['early']:g}; checks carry them too. */",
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
          f"{len(templates)} templates, {derated} delay groups derated")


if __name__ == "__main__":
    main()
