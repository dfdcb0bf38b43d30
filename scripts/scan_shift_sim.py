#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

EXTRA_BITS = 8
WATCH_ROUNDS = 8
CYCLE_NS = 2.5
CLOCK_TO_OUTPUT_NS = 0.05
CONTROL_INPUTS = {"test_clk": "test_clk", "test_rst_n": "test_rst_n", "test_mode": "test_mode",
                  "scan_en": "scan_en", "scan_in": "scan_in", "clk": "1'b0", "rst_n": "1'b1"}
CONTROL_OUTPUTS = {"scan_out": "scan_out", "test_phase": "test_phase"}
ZERO = "'0"


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def records(path):
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.strip() and not line.startswith("#"):
            yield number, line.split()


# CHAIN FILE
def read_chains(path, patch_path=None):
    chains = {}
    current = None
    for number, fields in records(path):
        where = f"{path}:{number}"
        try:
            if fields[0] == "chain" and len(fields) == 8:
                current = {"scan_in": fields[2], "scan_out": fields[3], "group": int(fields[4]), "clock": fields[5],
                           "length": int(fields[6]), "out_invert": fields[7] == "-", "cells": []}
                if int(fields[1]) in chains or fields[7] not in "+-":
                    raise ValueError
                chains[int(fields[1])] = current
            elif fields[0] == "flop" and len(fields) == 6 and current is not None and fields[5] in "+-":
                current["cells"].append({"kind": "flop", "bit": int(fields[1]), "instance": fields[2],
                                         "group": int(fields[3]), "clock": fields[4], "invert": fields[5] == "-"})
            elif fields[0] == "latch" and len(fields) == 5 and current is not None and fields[4] in "+-":
                current["cells"].append({"kind": "latch", "instance": fields[1], "group": int(fields[2]),
                                         "clock": fields[3], "invert": fields[4] == "-"})
            else:
                raise ValueError
        except ValueError:
            fail(f"{where}: cannot read '{' '.join(fields)}'")
    if sorted(chains) != list(range(len(chains))) or not chains:
        fail(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    if patch_path:
        patch_chains(chains, patch_path)
    for number, chain in chains.items():
        flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
        if [cell["bit"] for cell in flops] != list(range(len(flops))) or len(flops) != chain["length"]:
            fail(f"{path}: chain {number} does not hold flops 0 to {chain['length'] - 1}")
        if chain["cells"][0]["kind"] != "flop":
            fail(f"{path}: chain {number} starts with a latch")
        for port in ("scan_in", "scan_out"):
            if not re.fullmatch(port + r"\[\d+\]", chain[port]):
                fail(f"{path}: chain {number} has no {port} port ({chain[port]})")
    return chains


# A case file swaps two flops of the chain file, each named by chain and bit, which the simulation must then catch.
def patch_chains(chains, case_path):
    for number, fields in records(case_path):
        if len(fields) != 5 or fields[0] != "swap_flops":
            fail(f"{case_path}:{number}: cannot read '{' '.join(fields)}'")
        cells = []
        for chain, bit in ((int(fields[1]), int(fields[2])), (int(fields[3]), int(fields[4]))):
            found = [cell for cell in chains.get(chain, {"cells": []})["cells"]
                     if cell["kind"] == "flop" and cell["bit"] == bit]
            if not found:
                fail(f"{case_path}:{number}: chain {chain} has no bit {bit}")
            cells.append(found[0])
        first, second = cells
        first["instance"], second["instance"] = second["instance"], first["instance"]
        print(f"scan shift: patched {case_path}: {first['instance']} and {second['instance']} trade places "
              "in the chain file")


# GROUP FILE
# Every group must agree with the chain file on its clock and its flops.
def read_groups(path, chains):
    groups = {}
    shares = {}
    startup = None
    for number, fields in records(path):
        where = f"{path}:{number}"
        try:
            if fields[0] == "startup" and len(fields) == 2:
                startup = int(fields[1])
            elif fields[0] == "group" and len(fields) == 12:
                groups[int(fields[1])] = {"clock": fields[2], "source": fields[3], "phase": float(fields[4]),
                                          "edge": int(fields[5]), "flops": int(fields[6]), "latches": int(fields[7]),
                                          "chains": [] if fields[8] == "-" else [int(chain) for chain in
                                                                                fields[8].split(",")],
                                          "load": int(fields[9]), "capture": int(fields[10]),
                                          "unload": int(fields[11])}
            elif fields[0] == "share" and len(fields) == 4:
                shares[(int(fields[1]), int(fields[2]))] = int(fields[3])
            else:
                raise ValueError
        except ValueError:
            fail(f"{where}: cannot read '{' '.join(fields)}'")
    if sorted(groups) != [0, 1, 2, 3] or startup is None:
        fail(f"{path}: groups {sorted(groups)} instead of 0 to 3, or no startup record")
    if sorted(group["edge"] for group in groups.values()) != [1, 2, 3, 4]:
        fail(f"{path}: the groups do not pulse at four distinct edges of the round")
    for number, group in groups.items():
        if abs(group["phase"] - (group["edge"] - 1) * CYCLE_NS) > 1e-6:
            fail(f"{path}: group {number} at {group['phase']} ns does not pulse at edge {group['edge']} of the round")
    for step in ("load", "capture", "unload"):
        if len({group[step] for group in groups.values()}) != 1:
            fail(f"{path}: the groups differ in their {step} edges")

    counted = {}
    latches = {number: 0 for number in groups}
    for number, chain in chains.items():
        if chain["group"] not in groups or chain["clock"] != groups[chain["group"]]["clock"]:
            fail(f"chain {number} is on {chain['clock']} of group {chain['group']}, which the group file lacks")
        for cell in chain["cells"]:
            if cell["group"] not in groups or cell["clock"] != groups[cell["group"]]["clock"]:
                fail(f"{cell['instance']} is on {cell['clock']} of group {cell['group']}, which the group file lacks")
            if cell["kind"] == "flop":
                counted[(cell["group"], number)] = counted.get((cell["group"], number), 0) + 1
            else:
                latches[cell["group"]] += 1
    if counted != shares:
        fail(f"the share records of {path} differ from the flops of the chain file")
    for number, group in groups.items():
        owned = [chain for chain in sorted(chains) if chains[chain]["group"] == number]
        if group["chains"] != owned:
            fail(f"group {number} lists chains {group['chains']}, the chain file {owned}")
        flops = sum(count for (member, _), count in counted.items() if member == number)
        if (group["flops"], group["latches"]) != (flops, latches[number]):
            fail(f"group {number} lists {group['flops']} flops and {group['latches']} latches, "
                  f"the chain file {flops} and {latches[number]}")
    return startup, groups


# NETLIST PATCH
# A case file names two flops by chain and bit, and their SI connections are swapped in a copy of the
# netlist, which must then fail.
def patch_netlist(text, case_path, chains):
    for number, fields in records(case_path):
        if len(fields) != 5 or fields[0] != "swap_si":
            fail(f"{case_path}:{number}: cannot read '{' '.join(fields)}'")
        instances = []
        for chain, bit in ((int(fields[1]), int(fields[2])), (int(fields[3]), int(fields[4]))):
            found = [cell["instance"] for cell in chains.get(chain, {"cells": []})["cells"]
                     if cell["kind"] == "flop" and cell["bit"] == bit]
            if not found:
                fail(f"{case_path}:{number}: chain {chain} has no bit {bit}")
            instances.append(found[0])
        blocks = []
        for instance in instances:
            match = re.search(r"(?<=\s)\\?" + re.escape(instance) + r"\s+\((.*?)\);", text, re.S)
            pin = match and re.search(r"\.SI\(([^)]*)\)", match.group(1))
            if not pin:
                fail(f"{case_path}: no SI connection of {instance} in the netlist")
            blocks.append((match.group(0), pin.group(0), pin.group(1)))
        (first_block, first_pin, first_net), (second_block, second_pin, second_net) = blocks
        text = text.replace(first_block, first_block.replace(first_pin, f".SI({second_net})"))
        text = text.replace(second_block, second_block.replace(second_pin, f".SI({first_net})"))
        print(f"scan shift: patched {case_path}: SI of {instances[0]} and {instances[1]} swapped")
    return text


# PORTS OF THE TOP
def read_ports(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"no module {top} in the netlist")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    return ports


# UNKNOWN SOURCES
# Pin directions come from the cell and macro models. Every captured bit that ends unknown is traced back from its D
# pin through the logic to the registers and macro outputs that feed it, and those that the bench saw unknown at the
# capture edge are its sources. Chain flops and lockup latches hold loaded bits there, so they are never sources.
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG)")
SOURCE_REASONS = {"macro": "SRAM read data: the macro output keeps the last word read before the test",
                  "register": "register outside the chains with no reset in the test"}


def output_pins(model_texts):
    outputs = {}
    for text in model_texts:
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            pins = set()
            for names in re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)\s*[;,)]",
                                    body):
                pins.update(pin.strip() for pin in names.split(","))
            outputs[re.sub(r"_ASAP7_75t_[A-Z]+$", "", name)] = pins
    return outputs


def read_instances(text, top):
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b.*?;(.*?)\bendmodule", text, re.S).group(1)
    instances = []
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", body, re.S | re.M):
        connections = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
            connections[pin] = [net.strip() for net in nets.strip("{}").split(",") if net.strip()]
        instances.append((cell, name.lstrip("\\"), connections))
    return instances


def bank(instance):
    return re.sub(r"(\[\d+\])+$", "", instance.split("$")[0])


class Cones:
    def __init__(self, text, top, model_texts, macros, known):
        outputs = output_pins(model_texts)
        self.driver = {}
        self.inputs = {}
        self.kind = {}
        self.pins = {}
        self.data = {}
        for cell, name, connections in read_instances(text, top):
            base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)
            if cell in macros:
                self.kind[name] = "macro"
            elif SEQUENTIAL.match(base):
                self.kind[name] = "known" if name in known else "register"
            if self.kind.get(name) in ("macro", "register"):
                # A register whose outputs drive nothing, such as a spare flop, reaches no capture cone.
                pins = sorted(pin for pin in outputs.get(base, ()) if pin in connections)
                if pins:
                    self.pins[name] = pins
            elif name in known:
                self.data[name] = connections.get("D", [""])[0]
            if base not in outputs:
                if connections:
                    fail(f"no pin directions for cell {cell} of {name}")
                continue
            self.inputs[name] = [net for pin, nets in connections.items() if pin not in outputs[base] for net in nets]
            for pin in outputs[base]:
                for net in connections.get(pin, []):
                    self.driver[net] = name
        self.memo = {}

    # The sequential cells that feed a net through logic alone.
    def sources(self, net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            instance = self.driver.get(current)
            if instance is None:
                self.memo[current] = frozenset()
            elif instance in self.kind:
                self.memo[current] = frozenset() if self.kind[instance] == "known" else frozenset([instance])
            elif not expanded:
                stack.append((current, True))
                stack.extend((source, False) for source in self.inputs[instance] if source not in self.memo)
            else:
                found = set()
                for source in self.inputs[instance]:
                    found |= self.memo.get(source, frozenset())
                self.memo[current] = frozenset(found)
        return self.memo[net]


def report_unknown(log, flops, cones, work):
    unknown = [int(line.split()[3]) for line in log if line.startswith("scan unknown: flop ")]
    unknown_sources = {line.split()[3] for line in log if line.startswith("scan unknown: source ")}
    rows = []
    unexplained = []
    for index in unknown:
        chain, cell = flops[index]
        found = sorted(source for source in cones.sources(cones.data[cell["instance"]]) if source in unknown_sources)
        if not found:
            unexplained.append(cell["instance"])
        kinds = sorted({cones.kind[source] for source in found})
        rows.append((bank(cell["instance"]), chain, cell["bit"], cell["instance"], ",".join(kinds) or "none",
                     ",".join(found) or "-"))
    with open(work / "unknown.tsv", "w") as handle:
        handle.write("# bank\tchain\tbit\tinstance\tkind\tsources\n")
        handle.writelines("\t".join(str(field) for field in row) + "\n" for row in sorted(rows))
    banks = {}
    for name, chain, bit, instance, kinds, found in rows:
        entry = banks.setdefault(name, {"bits": 0, "kinds": set(), "sources": set()})
        entry["bits"] += 1
        entry["kinds"].update(kinds.split(","))
        entry["sources"].update(found.split(","))
    print(f"scan shift: {len(unknown)} flops unknown after the capture pulse, in {len(banks)} banks, from "
          f"{len(unknown_sources)} sources unknown at the capture edge")
    for name, entry in sorted(banks.items(), key=lambda item: (-item[1]["bits"], item[0])):
        reasons = "; ".join(SOURCE_REASONS.get(kind, "no unknown source found") for kind in sorted(entry["kinds"]))
        print(f"scan shift: unknown {entry['bits']:4d} bits of {name} from {', '.join(sorted(entry['sources']))} "
              f"({reasons})")
    if unexplained:
        print(f"scan shift: FAIL: {len(unexplained)} unknown captured bits trace to no unknown source, "
              f"first {unexplained[0]}")
        return False
    return True


# CELL MODELS
# The kit's models are copied without their timing blocks, so that the simulator needs no option
# for them, and with a clock-to-output delay on every register and latch. Clock cells keep no delay,
# so every register of a group sees its edge at the same time and no chain link races its clock.
# Taps and fillers have neither model nor pins and get an empty module.
def cell_models(text, model_dir):
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s", text, re.M))
    connected = set(re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(\s*\.", text, re.M))
    modules = {}
    primitives = []
    for path in sorted(Path(model_dir).glob("asap7sc7p5t_*.v")):
        source = path.read_text()
        for block in re.findall(r"`ifdef _udp_def_\w+_\n`else\n.*?`endif\n", source, re.S):
            if block not in primitives:
                primitives.append(block)
        for name, body in re.findall(r"^module (\w+)_ASAP7_75t_R\b(.*?)^endmodule", source, re.S | re.M):
            modules[name] = body
    out = ["`timescale 1ns/10ps", *primitives]
    missing = []
    for cell in sorted(used):
        name, threshold = re.match(r"(\w+)_ASAP7_75t_([A-Z]+)$", cell).groups()
        if name not in modules:
            if cell in connected:
                missing.append(cell)
            else:
                out.append(f"module {cell};\nendmodule")
            continue
        body = re.sub(r"\n\s*specify\b.*?\bendspecify", "", modules[name], flags=re.S)
        delayed = re.findall(r"\bdelayed_(\w+)\b", body)
        assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in sorted(set(delayed)))
        body += assigns
        if re.match(r"(DFF|SDF|DHL|DLL)", name):
            body = re.sub(r"\bbuf \((QN?), ", rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1, ", body)
        out.append(f"`celldefine\nmodule {name}_ASAP7_75t_{threshold}{body}endmodule\n`endcelldefine")
    return "\n".join(out) + "\n", missing


# TESTBENCH
# Flops and latches are read through their hierarchical names in the netlist, so that every cell of the chain file
# is checked against the cell that the netlist holds at that place.
def array(values):
    return "'{" + ", ".join(str(int(value)) for value in values) + "}"


def testbench(top, ports, chains, startup, groups, sources):
    count = len(chains)
    flops = []
    latches = []
    for number in range(count):
        for cell in chains[number]["cells"]:
            if cell["kind"] == "flop":
                flops.append((number, cell))
            else:
                latches.append((number, cell, len(flops) - 1))
    lengths = [chains[number]["length"] for number in range(count)]
    first = [chains[number]["cells"][0]["group"] for number in range(count)]
    last = [[cell["group"] for cell in chains[number]["cells"] if cell["kind"] == "flop"][-1]
            for number in range(count)]
    steps = {step: groups[0][step] for step in ("load", "capture", "unload")}
    rounds = max(lengths)
    depth = max(rounds + EXTRA_BITS, -(-steps["load"] // 4), -(-steps["unload"] // 4)) + 1

    connections = []
    for direction, width, name in ports:
        if direction == "input":
            connections.append(f"    .{name}({CONTROL_INPUTS.get(name, ZERO)})")
        else:
            connections.append(f"    .{name}({CONTROL_OUTPUTS.get(name, '')})")
    probes = []
    for group in range(4):
        instance, pin = groups[group]["source"].rsplit("/", 1)
        probes.append(f"  always @(posedge dut.\\{instance} .{pin}) pulses[{group}]++;")
    samples = [f"    flop_qn[{index}] = dut.\\{cell['instance']} .QN;" for index, (_, cell) in enumerate(flops)]
    samples += [f"    latch_q[{index}] = dut.\\{cell['instance']} .Q;" for index, (_, cell, _) in enumerate(latches)]
    source_checks = []
    for name, pins in sources:
        outputs = ", ".join(f"dut.\\{name} .{pin}" for pin in pins)
        source_checks.append(f'    if ($isunknown({{{outputs}}})) $display("scan unknown: source {name}");')

    # A dummy entry keeps the latch arrays valid where the chains have no latch.
    latch_rows = latches + [(0, {"invert": False}, 0)]
    return TESTBENCH.format(
        top=top, settle=4 * CLOCK_TO_OUTPUT_NS, chains=count, rounds=rounds, extra=EXTRA_BITS, depth=depth,
        watch=WATCH_ROUNDS,
        flops=len(flops), latches=len(latches),
        startup=startup, load=steps["load"], capture=steps["capture"], unload=steps["unload"],
        lengths=array(lengths), first=array(first), last=array(last),
        scan_in=array(int(re.search(r"\d+", chains[number]["scan_in"]).group()) for number in range(count)),
        scan_out=array(int(re.search(r"\d+", chains[number]["scan_out"]).group()) for number in range(count)),
        out_invert=array(chains[number]["out_invert"] for number in range(count)),
        group_at=array(sorted(range(4), key=lambda group: groups[group]["edge"])),
        flop_chain=array(number for number, _ in flops), flop_bit=array(cell["bit"] for _, cell in flops),
        flop_group=array(cell["group"] for _, cell in flops), flop_invert=array(cell["invert"] for _, cell in flops),
        latch_chain=array(number for number, _, _ in latch_rows),
        latch_after=array(after for _, _, after in latch_rows),
        latch_invert=array(cell["invert"] for _, cell, _ in latch_rows),
        connections=",\n".join(connections), probes="\n".join(probes), samples="\n".join(samples),
        source_checks="\n".join(source_checks) or "    ;")


TESTBENCH = r"""`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int ROUNDS = {rounds};
  localparam int BITS = ROUNDS + {extra};
  localparam int DEPTH = {depth};
  localparam int WATCH = {watch};
  localparam int FLOPS = {flops};
  localparam int LATCHES = {latches};
  localparam int STARTUP_EDGES = {startup};
  localparam int LOAD_EDGES = {load};
  localparam int CAPTURE_EDGES = {capture};
  localparam int UNLOAD_EDGES = {unload};
  localparam int LENGTH [CHAINS] = {lengths};
  localparam int FIRST_GROUP [CHAINS] = {first};
  localparam int LAST_GROUP [CHAINS] = {last};
  localparam int SCAN_IN_BIT [CHAINS] = {scan_in};
  localparam int SCAN_OUT_BIT [CHAINS] = {scan_out};
  localparam bit OUT_INVERT [CHAINS] = {out_invert};
  localparam int GROUP_AT [4] = {group_at};
  localparam int FLOP_CHAIN [FLOPS] = {flop_chain};
  localparam int FLOP_BIT [FLOPS] = {flop_bit};
  localparam int FLOP_GROUP [FLOPS] = {flop_group};
  localparam bit FLOP_INVERT [FLOPS] = {flop_invert};
  localparam int LATCH_CHAIN [LATCHES + 1] = {latch_chain};
  localparam int LATCH_AFTER [LATCHES + 1] = {latch_after};
  localparam bit LATCH_INVERT [LATCHES + 1] = {latch_invert};

  logic test_clk = 1'b0;
  logic test_rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [1:0] test_phase;

  {top} dut (
{connections}
  );

  // GROUP CLOCK PULSES
  int pulses [4] = '{{0, 0, 0, 0}};
{probes}

  bit pattern [CHAINS][DEPTH];
  bit loaded [CHAINS][DEPTH];
  logic observed [CHAINS][DEPTH];
  logic flop_qn [FLOPS];
  logic flop_before [FLOPS];
  logic latch_q [LATCHES + 1];
  int measured [CHAINS];
  int errors = 0;

  task automatic problem(input string message);
    errors++;
    if (errors <= 40) $error("%s", message);
  endtask

  // Outputs settle one clock-to-output delay after the clock, a latch after its clock falls.
  task automatic sample_cells();
    #({settle});
{samples}
  endtask

  // Registers outside the chains and SRAM outputs that are unknown at the capture edge.
  task automatic sample_sources();
{source_checks}
  endtask

  task automatic cycle();
    #1.25 test_clk = 1'b1;
    #1.25 test_clk = 1'b0;
  endtask

  // Only the group given pulses at an edge, or every group where the group is -1.
  task automatic expect_pulses(input string step, input int edge_index, input int previous [4], input int group);
    int expected;
    for (int member = 0; member < 4; member++) begin
      expected = group < 0 || member == group;
      if (pulses[member] - previous[member] != expected) begin
        problem($sformatf("%s: group %0d pulsed %0d times at edge %0d, expected %0d", step, member,
                          pulses[member] - previous[member], edge_index + 1, expected));
      end
    end
  endtask

  task automatic expect_phase(input string step);
    if (test_phase !== 2'd3) begin
      problem($sformatf("%s: test_phase is %b at the step's boundary, expected 11", step, test_phase));
    end
  endtask

  // Each cell must hold the bit that entered its chain at its own bit position, with its polarity. A flop that
  // has not been reached yet is an error only where the step must fill every chain.
  task automatic check_cells(input string step, input int completed, input bit require_all);
    int chain;
    int index;
    logic expected;
    sample_cells();
    for (int flop = 0; flop < FLOPS; flop++) begin
      chain = FLOP_CHAIN[flop];
      index = completed - 1 - FLOP_BIT[flop];
      if (index < 0) begin
        if (require_all) problem($sformatf("%s: chain %0d bit %0d not reached after %0d rounds", step, chain,
                                           FLOP_BIT[flop], completed));
        continue;
      end
      expected = !(pattern[chain][index] ^ FLOP_INVERT[flop]);
      if (flop_qn[flop] !== expected) begin
        problem($sformatf("%s: chain %0d bit %0d has QN %b after %0d rounds, expected %b", step, chain,
                          FLOP_BIT[flop], flop_qn[flop], completed, expected));
      end
    end
    for (int latch = 0; latch < LATCHES; latch++) begin
      chain = LATCH_CHAIN[latch];
      index = completed - 1 - FLOP_BIT[LATCH_AFTER[latch]];
      if (index < 0) continue;
      expected = pattern[chain][index] ^ LATCH_INVERT[latch];
      if (latch_q[latch] !== expected) begin
        problem($sformatf("%s: latch after chain %0d bit %0d has Q %b after %0d rounds, expected %b", step, chain,
                          FLOP_BIT[LATCH_AFTER[latch]], latch_q[latch], completed, expected));
      end
    end
  endtask

  // START-UP, SHIFT AND CAPTURE STEPS
  // The edge counts and the edge of each group in a round come from the group file. Every step ends at phase 3.
  task automatic start_up();
    int previous [4];
    test_rst_n = 1'b0;
    cycle();
    test_rst_n = 1'b1;
    previous = pulses;
    repeat (STARTUP_EDGES) cycle();
    for (int group = 0; group < 4; group++) begin
      if (pulses[group] != previous[group]) problem($sformatf("start-up: group %0d pulsed", group));
    end
    expect_phase("start-up");
  endtask

  task automatic fill();
    foreach (pattern[chain, bit_index]) pattern[chain][bit_index] = 1'($urandom_range(1));
  endtask

  // Each chain's input is set ahead of its first flop's edge and its output read ahead of its last flop's edge.
  // In the last rounds of a watched step every flop may change only at its own group's edge, and every cell is
  // checked at the end of each round.
  task automatic shift(input string step, input int edges, input bit watch);
    int previous [4];
    int group;
    int round;
    bit watched;
    expect_phase(step);
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      group = GROUP_AT[edge_index % 4];
      round = edge_index / 4;
      watched = watch && edge_index >= edges - 4 * WATCH;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LAST_GROUP[chain] == group) observed[chain][round] = scan_out[SCAN_OUT_BIT[chain]];
        if (FIRST_GROUP[chain] == group) scan_in[SCAN_IN_BIT[chain]] = pattern[chain][round];
      end
      if (watched) begin
        sample_cells();
        flop_before = flop_qn;
      end
      previous = pulses;
      cycle();
      expect_pulses(step, edge_index, previous, group);
      if (watched) begin
        sample_cells();
        for (int flop = 0; flop < FLOPS; flop++) begin
          if (flop_qn[flop] !== flop_before[flop] && FLOP_GROUP[flop] != group) begin
            problem($sformatf("%s: chain %0d bit %0d of group %0d changed at the edge of group %0d", step,
                              FLOP_CHAIN[flop], FLOP_BIT[flop], FLOP_GROUP[flop], group));
          end
        end
        if (edge_index % 4 == 3) check_cells(step, round + 1, 1'b0);
      end
    end
    expect_phase(step);
    #10;
  endtask

  task automatic capture();
    int previous [4];
    expect_phase("capture");
    scan_en = 1'b0;
    sample_sources();
    for (int edge_index = 0; edge_index < CAPTURE_EDGES; edge_index++) begin
      previous = pulses;
      cycle();
      expect_pulses("capture", edge_index, previous, edge_index == 0 ? -1 : 4);
    end
    expect_phase("capture");
    scan_en = 1'b1;
    #10;
  endtask

  // A chain of n flops returns bit i at output round n + i.
  task automatic expect_tail(input string step, input int chain, input int rounds);
    for (int index = LENGTH[chain]; index < rounds; index++) begin
      if (observed[chain][index] !== (pattern[chain][index - LENGTH[chain]] ^ OUT_INVERT[chain])) begin
        problem($sformatf("%s: chain %0d bit %0d read %b, expected %b", step, chain, index, observed[chain][index],
                          pattern[chain][index - LENGTH[chain]] ^ OUT_INVERT[chain]));
        break;
      end
    end
  endtask

  initial begin
    int unknown;
    int index;
    bit match;
    start_up();

    // SHIFT THROUGH
    // The length of every chain is measured at its ports, independently of the chain file.
    fill();
    shift("shift through", 4 * BITS, 1'b0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      for (int delay = 1; delay <= ROUNDS + 1 && measured[chain] < 0; delay++) begin
        match = 1'b1;
        for (int bit_index = 0; bit_index + delay < BITS; bit_index++) begin
          if (observed[chain][bit_index + delay] !== (pattern[chain][bit_index] ^ delay[0])) match = 1'b0;
        end
        if (match) measured[chain] = delay;
      end
      if (measured[chain] != LENGTH[chain]) begin
        problem($sformatf("shift through: chain %0d has %0d flops and shifts %0d", chain, LENGTH[chain],
                          measured[chain]));
      end
    end

    // LOAD
    fill();
    shift("load", LOAD_EDGES, 1'b1);
    check_cells("load", LOAD_EDGES / 4, 1'b1);
    loaded = pattern;

    // UNLOAD
    fill();
    shift("unload", UNLOAD_EDGES, 1'b0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < LENGTH[chain] && bit_index < UNLOAD_EDGES / 4; bit_index++) begin
        index = LOAD_EDGES / 4 - LENGTH[chain] + bit_index;
        if (index >= 0 && observed[chain][bit_index] !== (loaded[chain][index] ^ OUT_INVERT[chain])) begin
          problem($sformatf("unload: chain %0d bit %0d read %b, expected %b", chain, bit_index,
                            observed[chain][bit_index], loaded[chain][index] ^ OUT_INVERT[chain]));
          break;
        end
      end
      if (UNLOAD_EDGES / 4 < LENGTH[chain]) problem($sformatf("unload: chain %0d is not emptied", chain));
      expect_tail("unload", chain, UNLOAD_EDGES / 4);
    end

    // CAPTURE
    // Captured values are not predicted, so the unload after the capture checks only that every
    // chain still shifts its full length.
    capture();
    sample_cells();
    for (int flop = 0; flop < FLOPS; flop++) begin
      if ($isunknown(flop_qn[flop])) $display("scan unknown: flop %0d", flop);
    end
    fill();
    shift("unload after capture", UNLOAD_EDGES, 1'b0);
    unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < LENGTH[chain]; bit_index++) begin
        if ($isunknown(observed[chain][bit_index])) unknown++;
      end
      expect_tail("unload after capture", chain, UNLOAD_EDGES / 4);
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %2d length %5d shifts %5d groups %0d to %0d", chain, LENGTH[chain],
               measured[chain], FIRST_GROUP[chain], LAST_GROUP[chain]);
    end
    $display("scan shift: %0d flops and %0d latches checked after the load of %0d edges", FLOPS, LATCHES, LOAD_EDGES);
    $display("scan shift: %0d captured bits unknown", unknown);
    if (errors == 0) $display("scan shift: PASS");
    else $display("scan shift: FAIL: %0d errors", errors);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="fmr")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="case file that swaps SI connections in a copy of the netlist")
    parser.add_argument("--chains-patch", help="case file that swaps flops in the chain file as read")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", required=True, help="simulator command, given the file list and the top")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.chains, args.groups):
        if not Path(path).is_file():
            fail(f"cannot read {path}")
    chains = read_chains(args.chains, args.chains_patch)
    startup, groups = read_groups(args.groups, chains)

    text = Path(args.netlist).read_text()
    netlist = Path(args.netlist).resolve()
    if args.patch:
        text = patch_netlist(text, args.patch, chains)
        netlist = work / "netlist.v"
        netlist.write_text(text)

    cells, missing = cell_models(text, args.cell_models)
    defined = set()
    model_texts = [Path(model).read_text() for model in args.models]
    for model in model_texts:
        defined.update(re.findall(r"^\s*module\s+(\w+)", model, re.M))
    missing = [cell for cell in missing if cell not in defined]
    if missing:
        fail(f"no model of {', '.join(missing)}")
    (work / "cells.v").write_text(cells)

    flops = [(number, cell) for number in sorted(chains) for cell in chains[number]["cells"] if cell["kind"] == "flop"]
    known = {cell["instance"] for chain in chains.values() for cell in chain["cells"]}
    kit_models = [path.read_text() for path in sorted(Path(args.cell_models).glob("asap7sc7p5t_*.v"))]
    cones = Cones(text, args.top, kit_models + model_texts, defined, known)
    sources = sorted(cones.pins.items())
    (work / "scan_shift_tb.sv").write_text(testbench(args.top, read_ports(text, args.top), chains, startup, groups,
                                                     sources))
    files = [work / "cells.v", *[Path(model).resolve() for model in args.models], netlist, work / "scan_shift_tb.sv"]
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))

    command = args.simulate.format(files=work / "files.f", top="scan_shift_tb", seed=args.seed)
    result = subprocess.run(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "sim.log").write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.startswith("scan shift:")]
    print("\n".join(lines))
    explained = report_unknown(result.stdout.splitlines(), flops, cones, work)
    passed = result.returncode == 0 and "scan shift: PASS" in lines and explained
    detected = any(line.startswith("scan shift: FAIL") for line in lines)
    if args.expect_fail:
        if passed or not detected:
            print(f"scan shift: the broken input was not caught (exit {result.returncode}), see {work}/sim.log")
            return 1
        print("scan shift: the broken input failed as it must")
        return 0
    if not passed:
        print(f"scan shift: FAIL (exit {result.returncode}), see {work}/sim.log")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
