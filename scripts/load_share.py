#!/usr/bin/env python3
"""Register groups' load shares and clock power over the workload's peak window"""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"load_share: FAIL {message}", flush=True)
    sys.exit(1)


def group_of(name):
    group = re.sub(r"\[\d+\]", "[*]", name.replace("\\", ""))
    return re.sub(r"(\[\*\])+$", "", group)


def read_vcd(path, scope_prefix, period_ps):
    """Each signal under the scope: width, and the cycles in which each bit and any bit changed"""
    signals = {}
    ids = collections.defaultdict(list)
    scope = []
    timescale_ps = None
    with open(path) as handle:
        text = handle.read()
    header_end = text.find("$enddefinitions")
    if header_end < 0:
        fail(f"{path} has no $enddefinitions")
    header = text[:header_end]
    scale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not scale:
        fail(f"{path} has no timescale")
    timescale_ps = int(scale.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[scale.group(2)]
    for token in re.finditer(r"\$(scope|upscope|var)\b([^$]*)\$end", header):
        kind, body = token.group(1), token.group(2).split()
        if kind == "scope":
            scope.append(body[1])
        elif kind == "upscope":
            scope.pop()
        else:
            width, code, name = int(body[1]), body[2], body[3]
            full = ".".join(scope + [name])
            if not full.startswith(scope_prefix + "."):
                continue
            full = full[len(scope_prefix) + 1:]
            signals[full] = (code, width)
            ids[code].append(full)
    if not signals:
        fail(f"{path} has no signal under {scope_prefix}")

    # Count the changes of every dumped code
    value = {}
    bit_cycles = {code: [0] * signals[names[0]][1] for code, names in ids.items()}
    any_cycles = collections.defaultdict(set)
    time = None
    first_time = None
    last_time = None
    for line in text[header_end:].split("\n")[1:]:
        if not line:
            continue
        head = line[0]
        if head == "#":
            time = int(line[1:])
            first_time = time if first_time is None else first_time
            last_time = time
            continue
        if head in "bB":
            bits, code = line[1:].split()
        elif head in "01xzXZ":
            bits, code = head, line[1:]
        elif head in "rR$":
            continue
        else:
            fail(f"{path}: unparsed line '{line[:60]}'")
        if code not in bit_cycles:
            continue
        width = len(bit_cycles[code])
        new = bits.rjust(width, "0" if bits[0] in "01" else bits[0])
        old = value.get(code)
        value[code] = new
        if old is None or time == first_time:
            continue
        cycle = int(time * timescale_ps // period_ps)
        changed = False
        for index in range(width):
            if new[width - 1 - index] != old[width - 1 - index]:
                bit_cycles[code][index] += 1
                changed = True
        if changed:
            any_cycles[code].add(cycle)
    if first_time is None:
        fail(f"{path} has no value changes")
    window_cycles = (last_time - first_time) * timescale_ps / period_ps
    return signals, bit_cycles, any_cycles, window_cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("registers", help="clock_power.tcl's registers.tsv")
    parser.add_argument("output")
    parser.add_argument("--scope", default="load_share_tb.bench.dut")
    parser.add_argument("--period-ps", type=float, default=1000.0)
    parser.add_argument("--core-density", type=float, default=2e9)
    arguments = parser.parse_args()

    print(f"load_share: reading {arguments.vcd}", flush=True)
    signals, bit_cycles, any_cycles, window_cycles = read_vcd(arguments.vcd, arguments.scope, arguments.period_ps)
    print(f"load_share: {len(signals)} signals, window {window_cycles:.0f} cycles", flush=True)

    # Registers of the netlist, each mapped to a signal bit of the RTL
    with open(arguments.registers) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    if not rows:
        fail(f"{arguments.registers} has no registers")
    groups = collections.defaultdict(lambda: {"flops": 0, "clock_pin": 0.0, "leaf": 0.0, "enable": 0.0,
                                              "gates": collections.Counter(), "codes": set(), "bit_changes": 0,
                                              "unmapped": 0})
    unmapped = 0
    for row in rows:
        name = row["register"].replace("\\", "")
        group = groups[group_of(name)]
        group["flops"] += 1
        group["clock_pin"] += float(row["clock_pin_internal_mw"])
        group["leaf"] += float(row["leaf_switching_mw"])
        group["enable"] += float(row["clock_density"]) / arguments.core_density
        group["gates"][row["gate"]] += 1
        path, bit = name, 0
        while path not in signals:
            index = re.search(r"\[(\d+)\]$", path)
            if not index:
                break
            path, bit = path[:index.start()], int(index.group(1))
        if path not in signals:
            group["unmapped"] += 1
            unmapped += 1
            continue
        code, width = signals[path]
        group["codes"].add(code)
        if bit < width:
            group["bit_changes"] += bit_cycles[code][bit]
    print(f"load_share: {len(rows)} registers in {len(groups)} groups, {unmapped} not found in the dump", flush=True)

    # Report each group, ranked by the clock power spent on holding cycles
    out = []
    for name, group in groups.items():
        flops = group["flops"]
        enable = group["enable"] / flops
        union = set()
        for code in group["codes"]:
            union |= any_cycles[code]
        load = len(union) / window_cycles
        element = sum(len(any_cycles[code]) for code in group["codes"]) / window_cycles / max(1, len(group["codes"]))
        toggle = group["bit_changes"] / window_cycles / flops
        clocked = group["clock_pin"] + group["leaf"]
        held = clocked * max(0.0, 1.0 - load / enable) if enable > 0 else 0.0
        gate = group["gates"].most_common(1)[0][0]
        out.append((held, name, flops, gate, enable, load, element, toggle, group["clock_pin"], group["leaf"],
                    group["unmapped"]))
    out.sort(reverse=True)
    with open(arguments.output, "w") as handle:
        handle.write("group\tflops\tgate\tenable_share\tload_share\telement_load_share\tbit_toggle_share\t"
                     "clock_pin_internal_mw\tleaf_switching_mw\theld_mw\tunmapped\n")
        for held, name, flops, gate, enable, load, element, toggle, pin, leaf, missing in out:
            handle.write(f"{name}\t{flops}\t{gate}\t{enable:.4f}\t{load:.4f}\t{element:.4f}\t{toggle:.4f}\t"
                         f"{pin:.4f}\t{leaf:.4f}\t{held:.4f}\t{missing}\n")
    total_held = sum(row[0] for row in out)
    print(f"load_share: {len(out)} groups, {total_held:.3f} mW of register clocking on holding cycles; wrote "
          f"{arguments.output}", flush=True)


if __name__ == "__main__":
    main()
