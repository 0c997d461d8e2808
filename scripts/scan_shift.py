#!/usr/bin/env python3
"""Scan shift through every chain of a netlist"""

import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

from liberty_models import ModelError, write_models

USAGE = "usage: scan_shift.py NETLIST WORK_DIR [UNSCANNED_LIST]"

SCAN_PREFIX = "SDFH"
PASS_THROUGH = ("BUF", "HB", "INV")
TESTBENCH = "scripts/scan_shift_tb.sv"
CLOCK_GATE_MODEL = "scripts/clock_gates.sv"
MACRO_MODELS = "sim/*.sv"
TIMEOUT_SECONDS = 600


def fail(message):
    print(f"scan_shift: FAIL {message}", flush=True)
    sys.exit(1)


def read_netlist(path, top):
    """Cells of the top module as (master, name, {pin: net}), and its ports"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(rf"\bmodule\s+{top}\b", text)
    if not start:
        fail(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    cells = []
    ports = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if declaration:
            ports[declaration.group(5)] = declaration.group(1)
            continue
        if statement.startswith("assign"):
            # A port driven by a net of another name: the net is traced under the port's name
            alias = re.match(r"assign\s+(\\\S+|[\w.]+(?:\[\d+\])?)\s*=\s*(\\\S+|[\w.]+(?:\[\d+\])?)$", statement)
            if not alias:
                fail(f"{path} has an assign statement, which this check does not trace: {statement}")
            aliases[alias.group(2)] = alias.group(1)
            continue
        if not statement or statement.startswith(("wire", "module", "(")):
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)):
            if net:
                pins[pin] = net
        cells.append((instance.group(1), instance.group(2), pins))
    for _, _, pins in cells:
        for pin, net in pins.items():
            pins[pin] = aliases.get(net, net)
    return cells, ports


def trace_chains(cells, chain_count, inputs_name, outputs_name):
    """Flops of each chain in order, from its input port to its output port"""
    loads = {}
    drivers = {}
    for index, (master, _, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK") or (master.startswith("TIE") and pin in ("H", "L")):
                drivers[net] = (index, pin)
            else:
                loads.setdefault(net, []).append((index, pin))

    # Nets that reach an output port through buffers and inverters, where a chain may also pass a gate
    port_nets = set()
    for chain in range(chain_count):
        net = f"{outputs_name}[{chain}]"
        while net and net not in port_nets:
            port_nets.add(net)
            index, _ = drivers.get(net, (None, None))
            if index is None or not cells[index][0].startswith(PASS_THROUGH):
                break
            net = cells[index][2].get("A")

    def next_stage(net):
        found = []
        work = [(net, 0)]
        while work:
            current, inverters = work.pop()
            if current.startswith(f"{outputs_name}["):
                found.append(("port", current, inverters))
            for index, pin in loads.get(current, []):
                master = cells[index][0]
                if master.startswith(SCAN_PREFIX) and pin == "SI":
                    found.append(("flop", index, inverters))
                elif master.startswith(PASS_THROUGH) and pin == "A":
                    output = cells[index][2].get("Y")
                    if output:
                        work.append((output, inverters + master.startswith("INV")))
                elif cells[index][2].get("Y") in port_nets:
                    work.append((cells[index][2]["Y"], inverters))
        return found

    chains = []
    for chain in range(chain_count):
        net = f"{inputs_name}[{chain}]"
        flops = []
        inverters = 0
        while True:
            found = next_stage(net)
            if len(found) != 1:
                where = cells[flops[-1]][1] if flops else net
                fail(f"chain {chain} branches or ends after {where} ({len(found)} next stages)")
            kind, target, count = found[0]
            inverters += count
            if kind == "port":
                if target != f"{outputs_name}[{chain}]":
                    fail(f"chain {chain} ends at {target}")
                break
            if target in flops:
                fail(f"chain {chain} loops at {cells[target][1]}")
            flops.append(target)
            net = cells[target][2].get("QN")
            if net is None:
                fail(f"chain {chain}: {cells[target][1]} has no QN net")
        chains.append((flops, inverters))
    return chains, drivers


def clock_source(cells, drivers, ports, net):
    """The input port that a clock net comes from, back through buffers, inverters and clock gates"""
    for _ in range(64):
        if ports.get(net) == "input":
            return net
        if net not in drivers:
            return f"undriven net {net}"
        index, _ = drivers[net]
        master, _, pins = cells[index]
        if master.startswith("ICG"):
            net = pins.get("CLK", "")
        elif master.startswith(PASS_THROUGH):
            net = pins.get("A", "")
        else:
            return f"{master} {cells[index][1]}"
    return f"no port within 64 stages of {net}"


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(USAGE)
    netlist, work_dir = sys.argv[1], sys.argv[2]
    unscanned = set()
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as handle:
            unscanned = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    if not os.path.exists(netlist):
        fail(f"{netlist} does not exist")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    os.makedirs(work_dir, exist_ok=True)
    started = time.time()

    # Read the chains' ports from the floorplan settings
    with open(os.environ.get("FLOORPLAN_SETTINGS", "flow/floorplan.json")) as handle:
        scan = json.load(handle)["scan"]
    with open("design.json") as handle:
        top = json.load(handle)["top"]

    # Trace the chains in the netlist
    print(f"scan_shift: reading {netlist}", flush=True)
    cells, ports = read_netlist(netlist, top)
    print(f"scan_shift: {len(cells)} cells", flush=True)
    chains, drivers = trace_chains(cells, scan["chains"], scan["inputs"], scan["outputs"])
    scan_flops = sum(1 for master, _, _ in cells if master.startswith(SCAN_PREFIX))
    chained = 0
    for chain, (flops, inverters) in enumerate(chains):
        clocks = {clock_source(cells, drivers, ports, cells[index][2].get("CLK", "")) for index in flops}
        wanted = "ring_clk" if chain in scan["ring_chains"] else "core_clk"
        print(f"scan_shift: chain {chain:2d} {len(flops):4d} flops on {', '.join(sorted(clocks))}, "
              f"{inverters} inverters between flops", flush=True)
        if clocks != {wanted}:
            fail(f"chain {chain} is clocked from {', '.join(sorted(clocks))}, not {wanted} alone")
        chained += len(flops)

    # Scan flops off the chains: unused spares, and the listed registers that a metal-only change put on spares.
    # Each must have its scan enable tied low, so that shifting leaves it alone.
    on_chains = {index for flops, _ in chains for index in flops}
    spares = 0
    found = set()
    for index, (master, name, pins) in enumerate(cells):
        if not master.startswith(SCAN_PREFIX) or index in on_chains:
            continue
        plain = name.lstrip("\\")
        if plain.startswith("spare_"):
            spares += 1
        elif plain in unscanned:
            found.add(plain)
        else:
            fail(f"scan flop {plain} is on no chain and is neither a spare nor listed")
        enable = pins.get("SE", "")
        if enable not in drivers or not cells[drivers[enable][0]][0].startswith("TIELO"):
            fail(f"scan flop {plain} is off the chains with its scan enable not tied low")
    if unscanned - found:
        fail(f"listed registers that are not off-chain scan flops: {', '.join(sorted(unscanned - found))}")
    if chained + spares + len(found) != scan_flops:
        fail(f"{chained} flops in chains, {spares} spares and {len(found)} listed, but {scan_flops} scan flops")
    print(f"scan_shift: {chained} flops in {len(chains)} chains; off the chains with the scan enable tied low: "
          f"{spares} spare flops and {len(found)} listed registers", flush=True)

    # Write the cell models and build the simulation
    masters = {}
    for master, _, pins in cells:
        masters[master] = masters.get(master, False) or bool(pins)
    models = os.path.join(work_dir, "cells.v")
    try:
        count = write_models(masters, models)
    except (ModelError, OSError) as error:
        fail(str(error))
    print(f"scan_shift: {count} cell models from Liberty in {models}", flush=True)
    macro_models = sorted(glob.glob(MACRO_MODELS))
    if not macro_models:
        fail(f"no macro models match {MACRO_MODELS}")
    object_dir = os.path.join(work_dir, "obj")

    # Build without Verilator's data-flow pass and C++ optimization, which take longer than the short run saves
    command = ["verilator", "--binary", "--timing", "-j", "4", "-fno-dfg", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "scan_shift_tb", "-Mdir", object_dir, "-o", "scan_shift",
               TESTBENCH, CLOCK_GATE_MODEL, models, netlist] + macro_models
    print(f"scan_shift: building with verilator", flush=True)
    with open(os.path.join(work_dir, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_SECONDS)
        except subprocess.TimeoutExpired:
            fail(f"verilator took over {TIMEOUT_SECONDS} s")
    if result.returncode != 0:
        fail(f"verilator could not build the simulation, see {work_dir}/build.log")
    print(f"scan_shift: built in {time.time() - started:.0f} s", flush=True)

    # Shift a pattern through every chain
    plusargs = [f"+length{chain}={len(flops)}" for chain, (flops, _) in enumerate(chains)]
    try:
        result = subprocess.run([os.path.join(object_dir, "scan_shift")] + plusargs,
                                capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"the simulation took over {TIMEOUT_SECONDS} s")
    output = result.stdout + result.stderr
    with open(os.path.join(work_dir, "simulation.log"), "w") as log:
        log.write(output)
    results = {}
    for line in output.splitlines():
        if line.startswith("scan_shift: "):
            print(line, flush=True)
        report = re.match(r"scan_shift: chain (\d+) length (\d+) compared (\d+) wrong (\d+) first_wrong_cycle (-?\d+)", line)
        if report:
            results[int(report.group(1))] = [int(value) for value in report.groups()[1:]]
    if "scan_shift: simulation done" not in output or result.returncode != 0:
        fail(f"the simulation stopped early (exit {result.returncode}), see {work_dir}/simulation.log")

    # Judge each chain on polarity and delay
    failed = 0
    for chain in range(len(chains)):
        if chain not in results:
            fail(f"the simulation reported nothing for chain {chain}")
        length, compared, wrong, first = results[chain]
        if compared < length + 8:
            print(f"scan_shift: FAIL chain {chain} compared only {compared} bits", flush=True)
            failed += 1
        elif wrong == compared:
            print(f"scan_shift: FAIL chain {chain} gives every bit inverted", flush=True)
            failed += 1
        elif wrong:
            print(f"scan_shift: FAIL chain {chain} gives {wrong} of {compared} bits wrong, "
                  f"the first after edge {first}", flush=True)
            failed += 1
    seconds = time.time() - started
    if failed:
        fail(f"{failed} of {len(chains)} chains shifted wrongly ({seconds:.0f} s)")
    print(f"scan_shift: PASS {len(chains)} chains, {chained} flops, every pattern arrived with its polarity "
          f"after its chain's length ({seconds:.0f} s)", flush=True)


if __name__ == "__main__":
    main()
