#!/usr/bin/env python3
"""Logic patch of a metal-only change"""
import argparse
import gzip
import json
import pathlib
import re
import subprocess
import sys

REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = {"TIELOx1": "1'b0", "TIEHIx1": "1'b1"}


def read_directions(paths):
    """Output pins of every cell in the Liberty files"""
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def split_bits(text):
    """Nets of a connection, most significant first"""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
        parts = []
        for part in re.findall(r"\\\S+\s|[^,\s]+", text):
            parts.append(part.strip())
        return parts
    return [text]


def read_netlist(path, outputs):
    """Cells, their connections, and each net's driver, from a flat Verilog netlist written by Yosys"""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    drivers = {}
    ports = set()
    aliases = {}
    for kind, name in re.findall(r"\n\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", body):
        ports.add(name)
    for target, source in re.findall(r"\n\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body):
        aliases[target.strip()] = source.strip()
    for master, name, connections in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", connections):
            bits = split_bits(value)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        cells[name] = (master, pins)
        cell_outputs = outputs.get(master)
        if cell_outputs is None:
            sys.exit(f"eco_patch: FAIL no Liberty cell {master}")
        for pin, net in pins.items():
            if pin.split("[")[0] in cell_outputs:
                drivers[net] = (name, pin)
    return cells, drivers, ports, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def cone(register, cells, drivers, ports, aliases, outputs):
    """Combinational cells behind a register's D pin, and the anchors where the cone stops"""
    master, pins = cells[register]
    inside = []
    anchors = {}
    seen = set()
    work = [pins["D"]]
    while work:
        net = resolve(work.pop(), aliases)
        if net in seen:
            continue
        seen.add(net)
        if re.match(r"^\d+'[bh]", net):
            anchors[net] = ("constant", net, "")
            continue
        if net in drivers:
            name, pin = drivers[net]
            cell_master, cell_pins = cells[name]
            short = cell_master.split("_ASAP7")[0]
            if short in TIE:
                anchors[net] = ("constant", TIE[short], "")
            elif REGISTER.match(cell_master) or CLOCK_GATE.match(cell_master) or not cell_master.endswith(("_L", "_R", "_SL")):
                anchors[net] = ("pin", name, pin)
            else:
                inside.append(name)
                for input_pin, input_net in cell_pins.items():
                    if input_pin not in outputs[cell_master]:
                        work.append(input_net)
        elif net.split("[")[0] in ports:
            anchors[net] = ("port", net, "")
        else:
            sys.exit(f"eco_patch: FAIL net {net} in the cone of {register} has no driver")
    return inside, anchors


def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name.strip().lstrip("\\"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's synthesized netlist")
    parser.add_argument("--new", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--map-liberty", nargs="+", required=True, help="Liberty of the spare cells' threshold voltage")
    parser.add_argument("--spares", nargs="+", required=True, help="spare cell masters that the patch may use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read both netlists
    outputs = read_directions(args.liberty)
    base_cells, _, _, _ = read_netlist(args.base, outputs)
    cells, drivers, ports, aliases = read_netlist(args.new, outputs)
    base_registers = {name for name, (master, _) in base_cells.items() if REGISTER.match(master)}
    registers = {name for name, (master, _) in cells.items() if REGISTER.match(master)}
    added = sorted(registers - base_registers)
    removed = sorted(base_registers - registers)
    print(f"eco_patch: {len(registers)} registers, {len(added)} added: {', '.join(added)}")
    if removed:
        sys.exit(f"eco_patch: FAIL registers removed by the change: {', '.join(removed)}")
    if not added:
        sys.exit("eco_patch: FAIL the change adds no register, and this script finds changed registers by the added ones")

    # Changed registers: the added ones, and every register whose cone reads an added one
    cones = {}
    changed = []
    for register in sorted(registers):
        inside, anchors = cone(register, cells, drivers, ports, aliases, outputs)
        reads_added = any(kind == "pin" and name in added for kind, name, _ in anchors.values())
        if register in added or reads_added:
            cones[register] = (inside, anchors)
            changed.append(register)
    print(f"eco_patch: {len(changed)} changed registers: {', '.join(changed)}")

    # Clock of each changed register
    clocks = {}
    for register in changed:
        net = resolve(cells[register][1]["CLK"], aliases)
        name, pin = drivers.get(net, (net, ""))
        clocks[register] = {"net": net.strip().lstrip("\\"), "driver": name.strip().lstrip("\\"), "pin": pin}
        print(f"eco_patch: {register.strip()} is clocked by {net.strip()} from {name.strip()}")

    # Write the cones as one module: anchors in, D pins out
    anchors = {}
    inside = []
    for register in changed:
        inside += [name for name in cones[register][0] if name not in inside]
        anchors.update(cones[register][1])
    inputs = {net: value for net, value in anchors.items() if value[0] != "constant"}
    signal = {net: f"in_{plain(net)}" for net in inputs}
    for net, value in anchors.items():
        if value[0] == "constant":
            signal[net] = value[1]
    lines = ["module patch ("]
    ports_list = [f"  input {signal[net]}" for net in sorted(inputs)]
    ports_list += [f"  output out_{plain(register)}" for register in changed]
    lines.append(",\n".join(ports_list))
    lines.append(");")
    wires = set()
    for name in inside:
        master, pins = cells[name]
        for pin, net in pins.items():
            net = resolve(net, aliases)
            if net not in signal:
                signal[net] = f"n_{plain(net)}"
                wires.add(signal[net])
    for wire in sorted(wires):
        lines.append(f"  wire {wire};")
    for index, name in enumerate(inside):
        master, pins = cells[name]
        connections = ", ".join(f".{pin}({signal[resolve(net, aliases)]})" for pin, net in pins.items())
        lines.append(f"  {master} c{index} ({connections});")
    for register in changed:
        lines.append(f"  assign out_{plain(register)} = {signal[resolve(cells[register][1]['D'], aliases)]};")
    lines.append("endmodule")
    (out / "cones.v").write_text("\n".join(lines) + "\n")
    print(f"eco_patch: cones of {len(inside)} cells and {len(inputs)} anchors written to {out / 'cones.v'}")

    # Map the cones onto the spare cells alone, from a Liberty file that holds only them
    spare_names = set(args.spares)
    header = None
    groups = {}
    for path in args.map_liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)]
        if header is None and starts:
            header = text[:starts[0].start()]
        for match in starts:
            if match.group(1) not in spare_names:
                continue
            depth = 0
            for index in range(match.end() - 1, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        groups[match.group(1)] = text[match.start():index + 1]
                        break
    missing = spare_names - set(groups)
    if missing:
        sys.exit(f"eco_patch: FAIL no Liberty for {', '.join(sorted(missing))}")
    (out / "spares.lib").write_text(header + "".join(groups[name] for name in sorted(groups)) + "\n}\n")
    cell_libraries = " ".join(path for path in args.liberty if "asap7sc7p5t" in path)
    script = (f"read_liberty -overwrite -ignore_miss_func {cell_libraries}; read_verilog {out / 'cones.v'}; "
              f"hierarchy -top patch; flatten; opt -purge; techmap; opt; "
              f"abc -liberty {out / 'spares.lib'}; opt_clean -purge; "
              f"stat; write_verilog -noattr {out / 'patch.v'}")
    (out / "map.ys").write_text(script.replace("; ", "\n") + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "map.log"), "-s", str(out / "map.ys")],
                            capture_output=True, text=True)
    if result.returncode:
        print(result.stdout + result.stderr)
        sys.exit("eco_patch: FAIL mapping the cones")

    # Read the mapped patch back
    mapped_text = (out / "patch.v").read_text()
    patch_cells = []
    for master, name, connections in re.findall(r"\n\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", mapped_text, re.S):
        if master not in spare_names:
            sys.exit(f"eco_patch: FAIL the mapped patch uses {master}, which is no spare")
        pins = dict((pin, value.strip()) for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", connections))
        patch_cells.append({"name": name.strip().lstrip("\\"), "master": master, "pins": pins,
                            "outputs": sorted(set(pins) & outputs[master])})
    assigns = dict((target.strip(), source.strip()) for target, source in
                   re.findall(r"\n\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", mapped_text))
    patch = {
        "added": [name.strip().lstrip("\\") for name in added],
        "changed": [{"register": register.strip().lstrip("\\"), "output": f"out_{plain(register)}",
                     "clock": clocks[register], "added": register in added,
                     "cone_cells": len(cones[register][0])} for register in changed],
        "inputs": {signal[net]: {"kind": value[0], "instance": value[1].strip().lstrip("\\"), "pin": value[2]}
                   for net, value in inputs.items()},
        "cells": patch_cells,
        "assigns": assigns,
    }
    (out / "patch.json").write_text(json.dumps(patch, indent=2) + "\n")
    counts = {}
    for cell in patch_cells:
        counts[cell["master"]] = counts.get(cell["master"], 0) + 1
    print(f"eco_patch: {len(patch_cells)} patch cells: " +
          ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
