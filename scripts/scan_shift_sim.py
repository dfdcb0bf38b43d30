#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

EXTRA_BITS = 8
CLOCK_TO_OUTPUT_NS = 0.05
CONTROL_INPUTS = {"test_clk": "test_clk", "test_rst_n": "test_rst_n", "test_mode": "test_mode",
                  "scan_en": "scan_en", "scan_in": "scan_in", "clk": "1'b0", "rst_n": "1'b1"}
CONTROL_OUTPUTS = {"scan_out": "scan_out", "test_phase": "test_phase"}
ZERO = "'0"


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


# CHAIN AND GROUP FILES
def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7 or fields[2] not in ("flop", "latch"):
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, bit, kind, instance, group = int(fields[0]), fields[1], fields[2], fields[3], int(fields[4])
        chains.setdefault(chain, []).append({"bit": bit, "kind": kind, "instance": instance, "group": group})
    for chain, cells in chains.items():
        flops = [cell for cell in cells if cell["kind"] == "flop"]
        if [int(cell["bit"]) for cell in flops] != list(range(len(flops))):
            fail(f"{path}: the bits of chain {chain} are not numbered 0 to {len(flops) - 1}")
    return chains


def read_group_sources(path):
    sources = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"{path}:{number}: cannot read '{line}'")
        sources.setdefault(int(fields[0]), set()).add(fields[5])
    for group, found in sources.items():
        if len(found) != 1:
            fail(f"{path}: group {group} has several clock sources: {sorted(found)}")
    return {group: found.pop() for group, found in sources.items()}


# NETLIST PATCH
# A case file names two flops by chain and bit, and their SI connections are swapped in a copy of the
# netlist, which must then fail.
def patch_netlist(text, case_path, chains):
    for number, line in enumerate(Path(case_path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or fields[0] != "swap_si":
            fail(f"{case_path}:{number}: cannot read '{line}'")
        instances = []
        for chain, bit in ((int(fields[1]), fields[2]), (int(fields[3]), fields[4])):
            found = [cell["instance"] for cell in chains.get(chain, []) if cell["bit"] == bit]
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
def testbench(top, ports, chains, sources, rounds):
    count = max(chains) + 1
    lengths = [sum(cell["kind"] == "flop" for cell in chains[chain]) for chain in range(count)]
    first = [next(cell["group"] for cell in chains[chain] if cell["kind"] == "flop") for chain in range(count)]
    last = [[cell["group"] for cell in chains[chain] if cell["kind"] == "flop"][-1] for chain in range(count)]
    connections = []
    for direction, width, name in ports:
        if direction == "input":
            connections.append(f"    .{name}({CONTROL_INPUTS.get(name, ZERO)})")
        else:
            connections.append(f"    .{name}({CONTROL_OUTPUTS.get(name, '')})")
    probes = []
    for group in range(4):
        instance, pin = sources[group].rsplit("/", 1)
        probes.append(f"  always @(posedge dut.\\{instance} .{pin}) pulses[{group}]++;")
    return TESTBENCH.format(
        chains=count, rounds=rounds, extra=EXTRA_BITS,
        lengths=", ".join(map(str, lengths)), first=", ".join(map(str, first)),
        last=", ".join(map(str, last)), top=top, connections=",\n".join(connections),
        probes="\n".join(probes))


TESTBENCH = r"""`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int ROUNDS = {rounds};
  localparam int BITS = ROUNDS + {extra};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int FIRST_GROUP [CHAINS] = '{{{first}}};
  localparam int LAST_GROUP [CHAINS] = '{{{last}}};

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

  bit pattern [CHAINS][BITS];
  bit loaded [CHAINS][BITS];
  logic observed [CHAINS][BITS];
  int measured [CHAINS];
  int errors = 0;

  task automatic cycle();
    #1.25 test_clk = 1'b1;
    #1.25 test_clk = 1'b0;
  endtask

  task automatic expect_pulses(input string step, input int previous [4], input int count);
    for (int group = 0; group < 4; group++) begin
      if (pulses[group] - previous[group] != count) begin
        $error("%s: group %0d pulsed %0d times, expected %0d", step, group, pulses[group] - previous[group], count);
        errors++;
      end
    end
  endtask

  // START-UP, SHIFT AND CAPTURE STEPS
  // The controller's edge counts: after test_rst_n, 3 silent edges bring the phase to 3; a load or
  // an unload of k rounds is 4 k edges, group g pulsing at edge 4 i + g + 1 of round i; a capture is
  // 4 edges with scan_en low, all groups pulsing at the first. Every step ends at phase 3.
  task automatic expect_phase(input string step);
    if (test_phase !== 2'd3) begin
      $error("%s: test_phase is %b at the step's boundary, expected 11", step, test_phase);
      errors++;
    end
  endtask

  task automatic start_up();
    int previous [4];
    test_rst_n = 1'b0;
    cycle();
    test_rst_n = 1'b1;
    previous = pulses;
    repeat (3) cycle();
    expect_pulses("start-up", previous, 0);
    expect_phase("start-up");
  endtask

  task automatic fill();
    foreach (pattern[chain, bit_index]) pattern[chain][bit_index] = 1'($urandom_range(1));
  endtask

  // Each chain's input is set ahead of its first flop's edge and its output read ahead of its
  // last flop's edge.
  task automatic shift(input string step, input int rounds);
    int previous [4];
    int group;
    int round;
    expect_phase(step);
    previous = pulses;
    for (int edge_index = 0; edge_index < 4 * rounds; edge_index++) begin
      group = edge_index % 4;
      round = edge_index / 4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LAST_GROUP[chain] == group) observed[chain][round] = scan_out[chain];
        if (FIRST_GROUP[chain] == group) scan_in[chain] = pattern[chain][round];
      end
      cycle();
    end
    expect_pulses(step, previous, rounds);
    expect_phase(step);
    #10;
  endtask

  task automatic capture();
    int previous [4];
    expect_phase("capture");
    scan_en = 1'b0;
    previous = pulses;
    cycle();
    expect_pulses("capture edge", previous, 1);
    previous = pulses;
    repeat (3) cycle();
    expect_pulses("capture rest", previous, 0);
    expect_phase("capture");
    scan_en = 1'b1;
    #10;
  endtask

  // A chain of n flops returns bit i at output round n + i, inverted when n is odd.
  task automatic expect_tail(input string step, input int chain);
    for (int index = LENGTH[chain]; index < BITS; index++) begin
      if (observed[chain][index] !== (pattern[chain][index - LENGTH[chain]] ^ LENGTH[chain][0])) begin
        $error("%s: chain %0d bit %0d read %b, expected %b", step, chain, index, observed[chain][index],
               pattern[chain][index - LENGTH[chain]] ^ LENGTH[chain][0]);
        errors++;
        break;
      end
    end
  endtask

  initial begin
    int unknown;
    bit match;
    start_up();

    // SHIFT THROUGH
    fill();
    shift("shift through", BITS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      for (int delay = 1; delay <= ROUNDS && measured[chain] < 0; delay++) begin
        match = 1'b1;
        for (int index = 0; index + delay < BITS; index++) begin
          if (observed[chain][index + delay] !== (pattern[chain][index] ^ delay[0])) match = 1'b0;
        end
        if (match) measured[chain] = delay;
      end
      if (measured[chain] != LENGTH[chain]) begin
        $error("shift through: chain %0d has %0d flops and shifts %0d", chain, LENGTH[chain], measured[chain]);
        errors++;
      end
    end

    // LOAD AND UNLOAD
    // The shift through leaves the chains loaded, and the unload after a stop reads them back.
    loaded = pattern;
    fill();
    shift("unload", BITS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < LENGTH[chain]; index++) begin
        if (observed[chain][index] !== (loaded[chain][BITS - LENGTH[chain] + index] ^ LENGTH[chain][0])) begin
          $error("unload: chain %0d bit %0d read %b, expected %b", chain, index, observed[chain][index],
                 loaded[chain][BITS - LENGTH[chain] + index] ^ LENGTH[chain][0]);
          errors++;
          break;
        end
      end
      expect_tail("unload", chain);
    end

    // CAPTURE
    // Captured values are not predicted, so the unload after the capture checks only that every
    // chain still shifts its full length.
    capture();
    fill();
    shift("unload after capture", BITS);
    unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < LENGTH[chain]; index++) begin
        if ($isunknown(observed[chain][index])) unknown++;
      end
      expect_tail("unload after capture", chain);
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %2d length %5d shifts %5d groups %0d to %0d", chain, LENGTH[chain],
               measured[chain], FIRST_GROUP[chain], LAST_GROUP[chain]);
    end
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
    parser.add_argument("--patch")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", required=True, help="simulator command, given the file list and the top")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(len(chains))):
        fail(f"{args.chains}: chains are not numbered 0 to {len(chains) - 1}")
    sources = read_group_sources(args.groups)
    if sorted(sources) != [0, 1, 2, 3]:
        fail(f"{args.groups}: groups {sorted(sources)} instead of 0 to 3")

    text = Path(args.netlist).read_text()
    netlist = Path(args.netlist).resolve()
    if args.patch:
        text = patch_netlist(text, args.patch, chains)
        netlist = work / "netlist.v"
        netlist.write_text(text)

    cells, missing = cell_models(text, args.cell_models)
    defined = set()
    for model in args.models:
        defined.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    missing = [cell for cell in missing if cell not in defined]
    if missing:
        fail(f"no model of {', '.join(missing)}")
    (work / "cells.v").write_text(cells)

    rounds = max(sum(cell["kind"] == "flop" for cell in cells_of) for cells_of in chains.values())
    (work / "scan_shift_tb.sv").write_text(testbench(args.top, read_ports(text, args.top), chains, sources, rounds))
    files = [work / "cells.v", *[Path(model).resolve() for model in args.models], netlist, work / "scan_shift_tb.sv"]
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))

    command = args.simulate.format(files=work / "files.f", top="scan_shift_tb", seed=args.seed)
    result = subprocess.run(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "sim.log").write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.startswith("scan shift:")]
    print("\n".join(lines))
    passed = result.returncode == 0 and "scan shift: PASS" in lines
    detected = any(line.startswith("scan shift: FAIL") for line in lines)
    if args.expect_fail:
        if passed or not detected:
            print(f"scan shift: the patched netlist was not caught (exit {result.returncode}), see {work}/sim.log")
            return 1
        print("scan shift: the patched netlist failed as it must")
        return 0
    if not passed:
        print(f"scan shift: FAIL (exit {result.returncode}), see {work}/sim.log")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
