#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"ir activity: FAIL {message}")


def read_window(log):
    figures = {}
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                figures[words[1]] = float(words[2])
    if "window_start_ns" not in figures or "window_end_ns" not in figures:
        fail(f"{log} gives no measurement window")
    start, end = figures["window_start_ns"], figures["window_end_ns"]
    if end <= start:
        fail(f"{log}: empty window {start} to {end} ns")
    return start, end


# VCD HEADER
# Names are taken below the design's scope, with the dump's own array indices.
def read_header(handle, scope_prefix):
    signals = {}
    scope = []
    timescale = None
    pending = ""
    for line in handle:
        pending += line
        if "$end" not in line:
            continue
        words = pending.split()
        pending = ""
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$timescale":
            timescale = "".join(words[1:-1])
        elif words[0] == "$var" and words[1] != "parameter":
            width, code, name = int(words[2]), words[3], words[4]
            path = ".".join(scope)
            if path != scope_prefix and not path.startswith(scope_prefix + "."):
                continue
            msb, lsb = width - 1, 0
            if len(words) > 6 and re.fullmatch(r"\[-?\d+(:-?\d+)?\]", words[5]):
                bounds = [int(value) for value in words[5][1:-1].split(":")]
                msb, lsb = bounds[0], bounds[-1]
            inner = path[len(scope_prefix) + 1:]
            full = f"{inner}.{name}" if inner else name
            signals[full] = (code, width, msb, lsb)
        elif words[0] == "$enddefinitions":
            break
    match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", timescale or "")
    if not match:
        fail(f"unreadable timescale '{timescale}'")
    step_ns = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
    return signals, step_ns


def bit_position(signal, bit):
    code, width, msb, lsb = signal
    if not min(msb, lsb) <= bit <= max(msb, lsb):
        return None
    return msb - bit if msb >= lsb else bit - msb


# REGISTER NAMES
# A register bit is looked up by its whole name, then as a bit of a vector. Synthesis joins the words of a
# two-dimensional array into one vector, word 0 lowest, so queues[s][b] is bit b % W of the dump's queues[s][b / W].
def find_bit(signals, name):
    match = re.fullmatch(r"(.*?)((?:\[\d+\])*)", name)
    base = match.group(1)
    indices = [int(value) for value in re.findall(r"\d+", match.group(2))]
    for kept in range(len(indices), -1, -1):
        stem = base + "".join(f"[{value}]" for value in indices[:kept])
        rest = indices[kept:]
        if stem in signals:
            signal = signals[stem]
            if not rest and signal[1] == 1:
                return signal[0], 0
            if len(rest) == 1:
                position = bit_position(signal, rest[0])
                if position is not None:
                    return signal[0], position
        if len(rest) == 1 and f"{stem}[0]" in signals:
            word_width = signals[f"{stem}[0]"][1]
            word = f"{stem}[{rest[0] // word_width}]"
            if word in signals:
                position = bit_position(signals[word], rest[0] % word_width)
                if position is not None:
                    return signals[word][0], position
    return None


def read_registers(path):
    registers = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                fail(f"{path}: cannot read '{line.strip()}'")
            source, fate, instance, pin, polarity = fields[:5]
            if fate == "kept":
                registers.append((source, instance, pin, polarity == "inverted"))
    if not registers:
        fail(f"{path} lists no kept register")
    return registers


# VALUE CHANGES
# Toggles count 0 to 1 and 1 to 0 inside the window; time at 1 gives the duty, and time at x or z is kept apart.
def count(handle, wanted, widths, start, end):
    value = {code: "x" * widths[code] for code in wanted}
    since = {code: [0.0] * widths[code] for code in wanted}
    high = {code: [0.0] * widths[code] for code in wanted}
    dark = {code: [0.0] * widths[code] for code in wanted}
    toggles = {code: [0] * widths[code] for code in wanted}
    unknown = set()
    now = 0.0

    def change(code, new):
        width = widths[code]
        if len(new) < width:
            new = (new[0] if new[0] in "xz" else "0") * (width - len(new)) + new
        old = value[code]
        if now >= start:
            for position in range(width):
                before, after = old[position], new[position]
                if before == after:
                    continue
                if before == "1":
                    high[code][position] += now - max(since[code][position], start)
                elif before not in "01":
                    dark[code][position] += now - max(since[code][position], start)
                if before in "01" and after in "01":
                    toggles[code][position] += 1
                elif after not in "01":
                    unknown.add((code, position))
                since[code][position] = now
        else:
            for position in range(width):
                if old[position] != new[position]:
                    since[code][position] = now
        value[code] = new

    for line in handle:
        head = line[:1]
        if head == "#":
            now = float(line[1:])
            if now >= end:
                break
        elif head in "01xzXZ":
            code = line[1:].strip()
            if code in value:
                change(code, head.lower())
        elif head in "bB":
            bits, code = line[1:].split()
            if code in value:
                change(code, bits.lower())
    else:
        if now < end:
            fail(f"the dump ends at {now} before the window's end {end}")

    for code in wanted:
        for position in range(widths[code]):
            if value[code][position] == "1":
                high[code][position] += end - max(since[code][position], start)
            elif value[code][position] not in "01":
                dark[code][position] += end - max(since[code][position], start)
                unknown.add((code, position))
    return toggles, high, dark, unknown


# UNKNOWN INTERVALS
# A register bit that is unknown for part of the window is given, over that part, the toggle rate that the known bits
# of its bank show over their known time, and a duty of 0.5. Counting it as still would understate the load. A bank
# with no known time in the window takes 0.5 toggles a cycle.
UNKNOWN_RATE = 0.5


def bank(source):
    return re.sub(r"(\[\d+\])+$", "", source)


def bank_rates(entries, toggles, dark, window, cycle):
    counted = {}
    for kind, instance, label, (code, position), inverted, source in entries:
        if kind != "register":
            continue
        known = window - dark[code][position]
        total = counted.setdefault(bank(source), [0, 0.0])
        total[0] += toggles[code][position]
        total[1] += known
    return {name: (number * cycle / known if known > 0 else UNKNOWN_RATE) for name, (number, known) in counted.items()}


def main():
    parser = argparse.ArgumentParser(description="Switching activity of the registers, SRAM outputs and inputs "
                                                 "over a bench's measurement window, by the netlist's names.")
    parser.add_argument("vcd")
    parser.add_argument("--log", required=True, help="simulation log with the window's FIGURE lines")
    parser.add_argument("--registers", required=True, help="synthesis register table")
    parser.add_argument("--scope", default="fmr_ir_dump_tb.bench.dut")
    parser.add_argument("--macros", default="u_macro", help="last scope name of an SRAM instance")
    parser.add_argument("--period-ns", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start_ns, end_ns = read_window(arguments.log)
    with open(arguments.vcd) as handle:
        signals, step_ns = read_header(handle, arguments.scope)

        # WANTED BITS
        entries = []
        missing = []
        for source, instance, pin, inverted in read_registers(arguments.registers):
            found = find_bit(signals, source)
            if found is None:
                missing.append(source)
            else:
                entries.append(("register", instance, pin, found, inverted, source))
        if missing:
            fail(f"{len(missing)} registers are not in the dump, first {missing[0]}")
        for name, signal in signals.items():
            parts = name.split(".")
            if len(parts) == 1:
                kind, instance, port = "port", "-", name
            elif len(parts) >= 2 and parts[-2] == arguments.macros and "[" not in parts[-1]:
                kind, instance, port = "macro", ".".join(parts[:-1]), parts[-1]
            else:
                continue
            code, width, msb, lsb = signal
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                label = f"{port}[{bit}]" if width > 1 else port
                entries.append((kind, instance, label, (code, bit_position(signal, bit)), False, name))
        widths = {signal[0]: signal[1] for signal in signals.values()}
        wanted = {entry[3][0] for entry in entries}

        start, end = start_ns / step_ns, end_ns / step_ns
        toggles, high, dark, unknown = count(handle, wanted, widths, start, end)

    cycles = (end_ns - start_ns) / arguments.period_ns
    unknown_registers = [entry for entry in entries if entry[0] == "register" and entry[3] in unknown]
    rates = bank_rates(entries, toggles, dark, end - start, arguments.period_ns / step_ns)
    with open(arguments.out, "w") as handle:
        handle.write(f"# Generated by scripts/ir_activity.py from {arguments.vcd}.\n")
        handle.write(f"# window {start_ns:.0f} {end_ns:.0f} ns, {cycles:.0f} cycles of {arguments.period_ns} ns\n")
        handle.write("# register bits unknown for part of the window take their bank's known toggle rate there\n")
        measured = filled = 0.0
        for kind, instance, label, (code, position), inverted, source in entries:
            activity = toggles[code][position] / cycles
            unknown_share = dark[code][position] / (end - start)
            duty = high[code][position] / (end - start)
            if inverted:
                duty = 1.0 - duty - unknown_share
            if kind == "register":
                measured += activity
                activity += rates[bank(source)] * unknown_share
                duty += 0.5 * unknown_share
                filled += activity
            handle.write(f"{kind}\t{instance}\t{label}\t{activity:.5f}\t{duty:.4f}\n")
    registers = len([entry for entry in entries if entry[0] == "register"])
    banks = sorted({bank(entry[5]) for entry in unknown_registers})
    whole = sum(1 for entry in unknown_registers if dark[entry[3][0]][entry[3][1]] >= end - start)
    print(f"ir activity: {registers} register bits, mean {filled / registers:.4f} toggles a cycle over {cycles:.0f} "
          f"cycles from {start_ns:.0f} ns ({measured / registers:.4f} from known values alone); "
          f"{len(unknown_registers)} bits of {len(banks)} banks unknown for part of the window, {whole} for all of it, "
          f"first {unknown_registers[0][1] if unknown_registers else '-'}")
    for name in banks:
        bits = [entry for entry in unknown_registers if bank(entry[5]) == name]
        share = sum(dark[code][position] for _, _, _, (code, position), _, _ in bits) / len(bits) / (end - start)
        print(f"ir activity: unknown {len(bits):5d} bits of {name}, {share:.3f} of the window on average, "
              f"filled at {rates[name]:.4f} toggles a cycle")


if __name__ == "__main__":
    main()
