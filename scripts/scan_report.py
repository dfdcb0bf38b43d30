#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BALANCE = 1.05
REGION_SHARE = 0.10
GROUP_SOURCE = re.compile(r"(?:^|[./])u_group_(?:mux|gate)([0-3])[./]")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
LATCH = re.compile(r"^DLL\w*_ASAP7_75t_")
DIE_AREA = re.compile(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_chains(path):
    chains = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7 or fields[2] not in ("flop", "latch"):
            sys.exit(f"scan report: FAIL: {path}:{number}: cannot read '{line}'")
        chains[int(fields[0])].append((fields[2], fields[3], int(fields[4])))
    return chains


# LAYOUT
# Instance names lose the DEF escapes, so that they compare with the chain file.
def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in DIE_AREA.search(text).groups()]
    places = {}
    masters = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        masters[name] = match.group(2)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if place:
            places[name] = (int(place.group(1)), int(place.group(2)))
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if match:
            connections = match.group(2).split("+")[0]
            terms = []
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                terms.append((inst.replace("\\", ""), pin.replace("\\", "")))
            nets[match.group(1).replace("\\", "")] = terms
    return units, die, places, masters, nets


# A case file swaps the SI connections of two flops, each named by chain and bit, and the report
# must then fail.
def patch(nets, chains, case_path):
    for line in Path(case_path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        _, chain_a, bit_a, chain_b, bit_b = line.split()
        names = []
        for chain, bit in ((int(chain_a), int(bit_a)), (int(chain_b), int(bit_b))):
            flops = [name for kind, name, _ in chains[chain] if kind == "flop"]
            names.append(flops[bit])
        found = {}
        for net, terms in nets.items():
            for name in names:
                if (name, "SI") in terms:
                    found[name] = net
        first, second = names
        nets[found[first]].remove((first, "SI"))
        nets[found[second]].remove((second, "SI"))
        nets[found[first]].append((second, "SI"))
        nets[found[second]].append((first, "SI"))
        print(f"scan report: patched {case_path}: SI of {first} and {second} swapped")


class Layout:
    def __init__(self, nets, masters):
        self.nets = nets
        self.masters = masters
        self.net_of = {term: net for net, terms in nets.items() for term in terms}
        self.clock_groups = {}

    # Scan inputs that a net reaches directly or through the buffers and inverters that repair and
    # hold fixing add, each with the number of inverters on the way.
    def scan_loads(self, net, chain):
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inversions = pending.pop()
            if current in visited or current not in self.nets:
                continue
            visited.add(current)
            for inst, pin in self.nets[current]:
                master = self.masters.get(inst, "")
                scan_input = pin == "SI" or (pin == "D" and LATCH.match(master))
                if scan_input or (inst, pin) == ("PIN", f"scan_out[{chain}]"):
                    found.append((inst, pin, inversions))
                elif pin == "A" and BUFFER.match(master):
                    output = self.net_of.get((inst, "Y"))
                    pending.append((output, inversions + bool(INVERTER.match(master))))
        return found

    # Group of a clock net, traced back through the clock tree, clock gates and inverters.
    def clock_group(self, net):
        path = []
        while net is not None and net not in self.clock_groups:
            path.append(net)
            group = -1
            next_net = None
            for inst, pin in self.nets.get(net, []):
                master = self.masters.get(inst, "")
                source = GROUP_SOURCE.search(inst + "/")
                if source and pin == "Y":
                    group = int(source.group(1))
                    break
                if pin == "Y" and BUFFER.match(master):
                    next_net = self.net_of.get((inst, "A"))
                elif pin == "GCLK":
                    next_net = self.net_of.get((inst, "CLK"))
            if group >= 0 or next_net is None or next_net in path:
                self.clock_groups[net] = group
                break
            net = next_net
        result = self.clock_groups.get(net, -1)
        for visited in path:
            self.clock_groups[visited] = result
        return result

    # Follows a chain from its scan input port through SI and QN, lockup latches (D to Q) and
    # buffers to its scan output port.
    def trace(self, chain):
        net = self.net_of.get(("PIN", f"scan_in[{chain}]"))
        cells = []
        seen = set()
        while net is not None:
            steps = self.scan_loads(net, chain)
            if len(steps) != 1:
                return cells, f"net {net} after {len(cells)} cells reaches {len(steps)} scan inputs"
            inst, pin, inversions = steps[0]
            if inversions % 2:
                return cells, f"net {net} after {len(cells)} cells reaches {inst} through {inversions} inverters"
            if inst == "PIN":
                return cells, None
            if inst in seen:
                return cells, f"loop at {inst}"
            seen.add(inst)
            kind = "flop" if pin == "SI" else "latch"
            cells.append((kind, inst, self.clock_group(self.net_of.get((inst, "CLK")))))
            net = self.net_of.get((inst, "QN" if kind == "flop" else "Q"))
        return cells, "chain ends without reaching its scan output"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    units, die, places, masters, nets = read_def(args.layout)
    if args.patch:
        patch(nets, chains, args.patch)
    layout = Layout(nets, masters)
    failures = []

    # CHAINS
    # Groups come from the layout's clock tracing, and the chain file must agree with them.
    lengths = {}
    wire_length = 0
    crossings = 0
    latches = 0
    groups = {}
    print(f"{'chain':>5} {'length':>7} {'groups':>8} {'latches':>8}")
    for chain in sorted(chains):
        traced, problem = layout.trace(chain)
        if problem:
            failures.append(f"chain {chain}: {problem}")
        if traced != chains[chain]:
            failures.append(f"chain {chain}: the layout's chain or groups differ from {args.chains}")
        flops = [(index, name, group) for index, (kind, name, group) in enumerate(traced) if kind == "flop"]
        for (_, upstream, _), (_, downstream, _) in zip(traced, traced[1:]):
            if upstream in places and downstream in places:
                upstream_x, upstream_y = places[upstream]
                downstream_x, downstream_y = places[downstream]
                wire_length += abs(upstream_x - downstream_x) + abs(upstream_y - downstream_y)
        lengths[chain] = len(flops)
        groups.update({name: group for _, name, group in flops})
        chain_latches = 0
        for index, (kind, name, group) in enumerate(traced):
            if kind == "latch":
                chain_latches += 1
                if index == 0:
                    failures.append(f"chain {chain}: latch {name} is not on the clock of the flop before it")
                    continue
                before_kind, _, before_group = traced[index - 1]
                if before_kind != "flop" or group != before_group:
                    failures.append(f"chain {chain}: latch {name} is not on the clock of the flop before it")
        for (first_index, upstream, first_group), (second_index, downstream, second_group) in zip(flops, flops[1:]):
            if first_group < 0 or second_group < 0:
                failures.append(f"chain {chain}: {upstream} or {downstream} has no group clock")
                continue
            latched = second_index - first_index == 2
            if first_group == second_group:
                if latched:
                    failures.append(f"chain {chain}: lockup latch within group {first_group} before {downstream}")
                continue
            crossings += 1
            if not latched:
                failures.append(f"chain {chain}: no lockup latch from {upstream} to {downstream}")
            if second_group > first_group:
                failures.append(f"chain {chain}: crosses from group {first_group} to the later group {second_group}")
        order = []
        for _, _, group in flops:
            if not order or order[-1] != str(group):
                order.append(str(group))
        latches += chain_latches
        print(f"{chain:>5} {len(flops):>7} {'>'.join(order):>8} {chain_latches:>8}")
    shortest = min(lengths.values())
    longest = max(lengths.values())
    print(f"lengths {shortest} to {longest} ({100.0 * (longest - shortest) / max(shortest, 1):.1f}%), "
          f"{crossings} crossings, {latches} lockup latches, {wire_length / units:.0f} um between neighbours")
    if longest > BALANCE * shortest:
        failures.append(f"chain lengths {shortest} to {longest} differ by more than {100 * (BALANCE - 1):.0f}%")
    if len(chains) != 16:
        failures.append(f"{len(chains)} chains instead of 16")

    # GROUP SPREAD
    # The die is cut into quadrants, and a group covers a quadrant that holds a tenth of its flops.
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    print(f"{'group':>5} {'flops':>7} {'SW':>5} {'SE':>5} {'NW':>5} {'NE':>5} {'regions':>8}")
    for group in range(4):
        members = [name for name, member_group in groups.items() if member_group == group]
        counts = [0, 0, 0, 0]
        for name in members:
            if name not in places:
                failures.append(f"{name} is not placed")
                continue
            x, y = places[name]
            counts[(x >= middle_x) + 2 * (y >= middle_y)] += 1
        shares = [count / max(len(members), 1) for count in counts]
        covered = sum(share >= REGION_SHARE for share in shares)
        share_columns = " ".join(f"{100 * share:>4.0f}%" for share in shares)
        print(f"{group:>5} {len(members):>7} {share_columns} {covered:>8}")
        if covered < 2:
            failures.append(f"group {group} covers {covered} region of the die")

    for failure in failures[:20]:
        print(f"scan report: {failure}")
    print("scan report: PASS" if not failures else f"scan report: FAIL: {len(failures)} problems")
    if args.expect_fail:
        if failures:
            print("scan report: the patched layout failed as it must")
            return 0
        print("scan report: the patched layout was not caught")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
