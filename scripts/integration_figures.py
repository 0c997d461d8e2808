#!/usr/bin/env python3
"""Integration figures of a sign-off run and its build"""

import argparse
import concurrent.futures
import json
import os
import re
import statistics
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import clock_source, read_netlist, trace_chains

DEFAULT_CONFIG = "signoff/plt_search.toml"
DEFAULT_SETTINGS = "flow/floorplan.json"
DEFAULT_DESIGN = "design.json"
CORNERS = ("SS", "TT", "FF")
EDGES = ("west", "north", "east", "south")
PASS_THROUGH = ("BUF", "HB", "INV")
TIMEOUT_SECONDS = 1800

# Early and late clock arrival at every register clock pin, macros included, at one corner of the run's
# functional mode
SESSION = r"""
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(CLOCK_TOP)
read_spef $::env(CLOCK_SPEF)
read_sdc $::env(CLOCK_SDC)
puts "integration_figures: design read"
set out [open $::env(CLOCK_OUT) w]
foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} continue
    set kind [expr {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]] ? "macro" : "flop"}]
    foreach clock [get_property $pin clocks] {
        puts $out "[get_property $clock name]\t[get_full_name $pin]\t$kind\t[sta::time_ui_sta $early]\t[sta::time_ui_sta $late]"
    }
}
close $out
puts "integration_figures: done"
"""


def say(text):
    print(f"integration_figures: {text}", flush=True)


def fail(text):
    print(f"integration_figures: FAIL {text}", flush=True)
    sys.exit(1)


def need(path):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    return path


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def read_config(path):
    with open(need(path), "rb") as handle:
        config = tomllib.load(handle)
    include = config.get("include")
    if include:
        with open(need(include), "rb") as handle:
            config["limits_file"] = tomllib.load(handle)
    return config


# Pins

def read_pins(lef, die):
    """Signal pins of the abstract: (edge, position along it, name, layer, direction)"""
    with open(need(lef)) as handle:
        text = handle.read()
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        layer = re.search(r"LAYER (\w+)", body).group(1)
        x1, y1, x2, y2 = (float(value) for value in
                          re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body).groups())
        if x1 <= 0.01:
            pins.append(("west", (y1 + y2) / 2, name, layer, direction))
        elif x2 >= die[0] - 0.01:
            pins.append(("east", (y1 + y2) / 2, name, layer, direction))
        elif y1 <= 0.01:
            pins.append(("south", (x1 + x2) / 2, name, layer, direction))
        elif y2 >= die[1] - 0.01:
            pins.append(("north", (x1 + x2) / 2, name, layer, direction))
        else:
            fail(f"pin {name} of {lef} is on no edge")
    return pins


def split_name(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_runs(pins):
    """Consecutive bits of one bus along an edge, as runs of pins"""
    runs = []
    for pin in pins:
        base, index = split_name(pin[2])
        if runs:
            last = runs[-1]
            last_base, last_index = split_name(last[-1][2])
            if base == last_base and index is not None and last_index is not None and abs(index - last_index) == 1 \
                    and pin[4] == last[-1][4]:
                last.append(pin)
                continue
        runs.append([pin])
    return runs


def pin_section(pins, die):
    lines = []
    for edge in EDGES:
        mine = sorted((pin for pin in pins if pin[0] == edge), key=lambda pin: pin[1])
        if not mine:
            continue
        axis = "y" if edge in ("west", "east") else "x"
        order = "south to north" if axis == "y" else "west to east"
        layers = sorted({pin[3] for pin in mine}, key=lambda layer: int(layer[1:]))
        lines.append(f"{edge.capitalize()} edge, {len(mine)} pins on {' and '.join(layers)}, {order} "
                     f"({axis} in um from the lower-left corner):")
        lines.append("")
        rows = []
        for run in pin_runs(mine):
            first, last = run[0], run[-1]
            if len(run) == 1:
                ports = f"``{first[2]}``"
                span = f"{first[1]:.2f}"
                pitch = ""
            else:
                ports = f"``{first[2]}`` to ``{last[2]}``"
                span = f"{first[1]:.2f} to {last[1]:.2f}"
                pitch = f"{(last[1] - first[1]) / (len(run) - 1):.2f}"
            run_layers = [pin[3] for pin in run]
            if len(set(run_layers)) == 1:
                layer_text = run_layers[0]
            elif all(run_layers[index] != run_layers[index + 1] for index in range(len(run) - 1)):
                layer_text = f"{run_layers[0]} and {run_layers[1]} alternating"
            else:
                layer_text = ", ".join(sorted(set(run_layers)))
            rows.append([ports, first[4], len(run), span, pitch, layer_text])
        lines.append(table(["ports", "direction", "pins", axis, "pitch", "layers"], rows))
        lines.append("")
    return lines


# Clock insertion

def tcl_list_line(path, name):
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith(f"set ::so::{name} "):
                return re.findall(r'"([^"]*)"', line)
    fail(f"{path} sets no ::so::{name}")


def run_clock_session(signoff, corner, work, top):
    folder = os.path.join(signoff, "timing", "func", corner)
    libraries = tcl_list_line(os.path.join(folder, "sta.tcl"), "libs")
    out = os.path.join(work, f"clocks_{corner}.tsv")
    log = os.path.join(work, f"clocks_{corner}.log")
    script = os.path.join(work, "clocks.tcl")
    environment = dict(os.environ, CLOCK_LIBS=" ".join(libraries), CLOCK_TOP=top,
                       CLOCK_NETLIST=need(os.path.join(signoff, "layout", "final.v")),
                       CLOCK_SPEF=need(os.path.join(signoff, "parasitics", f"{corner}.spef")),
                       CLOCK_SDC=need(os.path.join(folder, "effective.sdc")), CLOCK_OUT=out)
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=TIMEOUT_SECONDS)
    if result.returncode != 0 or "integration_figures: done" not in open(log).read():
        fail(f"the {corner} clock session stopped early (exit {result.returncode}), see {log}")
    sinks = []
    # Take each pin's latency midway between its early and late arrival, as the port budgets do
    for line in open(out):
        clock, pin, kind, early, late = line.rstrip("\n").split("\t")
        sinks.append((clock, pin, kind, (float(early) + float(late)) / 2 * 1e12))
    return corner, sinks


def port_registers(report, corner, clock):
    """The run's own judgement of the port registers: count, farthest offset from the mean and its pin"""
    item = next((entry for entry in report["checks"].get("clocks", {}).get("items", [])
                 if entry["name"] == f"port_skew/func/{corner}/{clock}"), None)
    if not item:
        return None
    match = re.match(r"([\d.]+) ns .*?, (\S+) at ([\d.]+), mean ([\d.]+); \d+ of (\d+) port registers", item["text"])
    if not match:
        fail(f"cannot read the clocks item {item['name']}: {item['text']}")
    return {"offset": float(match.group(1)) * 1e3, "pin": match.group(2), "count": int(match.group(5)),
            "mean": float(match.group(4)) * 1e3}


def clock_section(report, results, run):
    lines = []
    rows = []
    for corner in CORNERS:
        sinks = results[corner]
        for clock in sorted({sink[0] for sink in sinks}):
            for kind, label in (("flop", "registers"), ("macro", "macros")):
                values = [sink[3] for sink in sinks if sink[0] == clock and sink[2] == kind]
                if not values:
                    continue
                rows.append([corner, f"``{clock}``", label, len(values), f"{statistics.mean(values):.1f}",
                             f"{min(values):.1f}", f"{max(values):.1f}", f"{max(values) - min(values):.1f}"])
                if kind == "flop":
                    figure = report["figures"].get(f"clock_arrival_{clock}_func_{corner}_ns")
                    if figure is not None and abs(figure * 1e3 - statistics.mean(values)) > 1.0:
                        fail(f"{corner} {clock}: register mean {statistics.mean(values):.1f} ps, the run's figure "
                             f"{figure * 1e3:.1f} ps")
            ports = port_registers(report, corner, clock)
            if ports:
                rows.append([corner, f"``{clock}``", "port registers", ports["count"], f"{ports['mean']:.1f}",
                             "", "", f"{ports['offset']:.1f} from the mean"])
    lines.append(table(["corner", "clock", "sinks", "count", "mean", "earliest", "latest", "spread"], rows))
    lines.append("")
    lines.append(f"Times are in ps from the clock port. Each pin's latency is taken midway between its early and late "
                 f"arrival under the functional mode's constraints and derates, on the extracted parasitics of sign-off "
                 f"run {run}, which is how the port budgets count it. For the port registers the spread is the largest "
                 f"distance of one of them from the mean of all registers, as sign-off judges it.")
    lines.append("")
    return lines


# Port budgets

def clock_period(timing, clock, mode):
    """A clock's period in ps in a mode: the first entry that names it or '*' binds"""
    for entry in timing.get("clock", []):
        if mode in entry.get("modes", [mode]) and entry["name"] in (clock, "*"):
            return entry["period_ns"] * 1e3
    return None


def budget_section(config):
    timing = config.get("limits_file", {}).get("timing", {})
    rows = []
    for entry in timing.get("port", []):
        modes = entry.get("modes", ["func"])
        clock = "ring_clk" if entry["name"].startswith("ring_") else "core_clk"
        period = clock_period(timing, clock, modes[0])
        if period is None:
            fail(f"the limits give no period of {clock} in mode {modes[0]}")
        for direction in ("input", "output"):
            if f"{direction}_ns" not in entry:
                continue
            hold, late = (value * 1e3 for value in entry[f"{direction}_ns"])
            rows.append([f"``{entry['name']}``", ", ".join(modes), direction, f"{period:.0f}", f"{late:.0f}",
                         f"{period - late:.0f}", f"{hold:.0f}"])
    lines = [table(["ports", "modes", "direction", "period", "outside", "block", "hold"], rows), ""]
    drivers = {(entry.get("driver"), entry.get("load_ff")) for entry in timing.get("port", []) if entry.get("driver")}
    for driver, load in sorted(drivers):
        lines.append(f"Every port is timed with a ``{driver}`` driving it and a {load:g} fF load on it. A port takes "
                     f"the first row that names it, so ``*`` covers the ports that no row above it names.")
    if "max_delay_ns" in timing:
        lines.append(f"The resets and the ring and core handshake are asynchronous, so their paths have no budget "
                     f"against a clock and are only bounded, by a maximum delay of at most "
                     f"{timing['max_delay_ns'] * 1e3:.0f} ps each.")
    lines.append("")
    return lines


# Scan chains and clock gating

def plain(name):
    """An instance name without the netlist's escape"""
    return name[1:] if name.startswith("\\") else name


def trace_back(cells, drivers, ports, net):
    """The first clock gate or input port behind a clock net, through buffers and inverters"""
    for _ in range(64):
        if ports.get(net) == "input":
            return "port", net
        if net not in drivers:
            return "undriven", net
        index, _ = drivers[net]
        master, name, pins = cells[index]
        if master.startswith("ICG"):
            return "gate", name
        if master.startswith(PASS_THROUGH):
            net = pins.get("A", "")
            continue
        return "cell", name
    return "deep", net


def source_registers(cells, drivers, net, depth=4):
    """Registers within a few logic cells before a data net, as the scan stage looks for them"""
    found = set()
    work = [(net, 0)]
    seen = set()
    while work:
        current, level = work.pop()
        if current in seen or current not in drivers:
            continue
        seen.add(current)
        index, _ = drivers[current]
        master, _, pins = cells[index]
        if "CLK" in pins and not master.startswith("ICG"):
            found.add(index)
            continue
        # Buffers that placement and hold repair added count as no level
        step = 0 if master.startswith(PASS_THROUGH) else 1
        if level + step <= depth:
            work += [(value, level + step) for pin, value in pins.items() if pin not in ("Y", "QN", "Q", "GCLK")]
    return found


def scan_sections(netlist, settings, top):
    say(f"reading {netlist}")
    cells, ports = read_netlist(netlist, top)
    scan = settings["scan"]
    chains, drivers = trace_chains(cells, scan["chains"], scan["inputs"], scan["outputs"])
    flops = [index for index, (master, _, pins) in enumerate(cells)
             if master.startswith(("DFF", "SDF", "ASYNC_DFF")) and "CLK" in pins]
    spares = {index for index in flops if plain(cells[index][1]).startswith("spare_")}
    flops = [index for index in flops if index not in spares]
    on_chain = {index for chain, _ in chains for index in chain}
    clock_of = {index: clock_source(cells, drivers, ports, cells[index][2].get("CLK", "")) for index in flops}
    say(f"{len(flops)} flops, {len(on_chain)} on {len(chains)} chains")

    # Sort the flops left off the chains by why
    classes = {}
    for index in flops:
        if index in on_chain:
            continue
        master, name, pins = cells[index]
        sources = source_registers(cells, drivers, pins.get("D", ""))
        foreign = sorted(source for source in sources if clock_of[source] != clock_of[index])
        if foreign and index not in sources:
            reason = ("Synchronizer first stages", "they sample a register of another clock, whose value in a "
                      "capture cycle is unknown to the pattern generator")
            detail = (f"``{plain(name)}`` from " + ", ".join(f"``{plain(cells[source][1])}``" for source in foreign)
                      + f" on ``{clock_of[foreign[0]]}``")
        elif "ASR" in master or master.startswith("ASYNC"):
            reason = ("Flops with asynchronous set or reset", "the kit's scan flop has neither, and in "
                      "``scan_mode`` their asynchronous reset is held off, so the scan chains set the logic's reset "
                      "through the synchronizers' last two flops")
            detail = f"``{plain(name)}``"
        else:
            reason = (f"Other {master} flops", "the scan stage swaps only plain DFFHQNx1 flops")
            detail = f"``{plain(name)}``"
        classes.setdefault(reason, []).append(detail)

    lines = ["Scan chains", "-----------", ""]
    chained = len(on_chain)
    lines.append(f"The final netlist has {len(flops):,} flops, and {chained:,} of them "
                 f"({chained / len(flops) * 100:.2f}%) are scan flops on the {len(chains)} chains. Every chain "
                 f"starts at its ``{scan['inputs']}`` pin and ends at its ``{scan['outputs']}`` pin through an AND gate "
                 f"that holds the output low while ``{scan['enable']}`` is low.")
    if spares:
        lines.append("")
        lines.append(f"The {len(spares)} unused spare flops are left out of these figures: their clock, data and "
                     f"scan pins are tied low.")
    lines.append("")
    rows = []
    for number, (chain, inverters) in enumerate(chains):
        clocks = sorted({clock_of[index] for index in chain})
        rows.append([number, ", ".join(f"``{clock}``" for clock in clocks), len(chain),
                     f"``{plain(cells[chain[0]][1])}``", f"``{plain(cells[chain[-1]][1])}``"])
    lines.append(table(["chain", "clock", "flops", "first", "last"], rows))
    lines.append("")
    longest = max(len(chain) for chain, _ in chains)
    lines.append(f"The longest chain has {longest} flops, so a full load or unload takes {longest} shift cycles.")
    lines.append("")
    if classes:
        lines.append(f"{len(flops) - chained} flops are left off the chains:")
        lines.append("")
        rows = [[label, len(names), ", ".join(names)] for (label, _), names in classes.items()]
        lines.append(table(["class", "count", "instances"], rows))
        lines.append("")
        for label, why in classes:
            lines.append(f"{label} stay off because {why}.")
        lines.append("")

    # Count the flops behind clock gates
    gated = {}
    gates = {index: cells[index] for index, (master, _, _) in enumerate(cells) if master.startswith("ICG")}
    enable_nets = {name: pins.get("SE", "") for _, name, pins in gates.values()}
    test_enabled = sum(1 for net in enable_nets.values()
                       if trace_back(cells, drivers, ports, net) == ("port", scan["enable"]))
    for index in flops:
        kind, name = trace_back(cells, drivers, ports, cells[index][2].get("CLK", ""))
        gated.setdefault((clock_of[index], kind == "gate"), []).append(name)
    logical = {re.sub(r"_copy\d+$", "", name) for _, name, _ in gates.values()}
    lines += ["Clock gating", "------------", ""]
    total_gated = sum(len(names) for (clock, is_gated), names in gated.items() if is_gated)
    lines.append(f"{total_gated:,} of the {len(flops):,} flops ({total_gated / len(flops) * 100:.1f}%) take their "
                 f"clock from a clock gate. The netlist holds {len(gates):,} ICG cells, copies of {len(logical)} "
                 f"clock gates of the RTL that the clock tree stage made for groups of nearby registers, and "
                 f"{test_enabled:,} of them have their test enable on ``{scan['enable']}``.")
    lines.append("")
    rows = []
    for clock in sorted({clock for clock, _ in gated}):
        behind = len(gated.get((clock, True), []))
        direct = len(gated.get((clock, False), []))
        rows.append([f"``{clock}``", behind + direct, behind, direct, f"{behind / (behind + direct) * 100:.1f}"])
    lines.append(table(["clock", "flops", "behind a gate", "on the tree alone", "gated (%)"], rows))
    lines.append("")
    return lines, {"flops": len(flops), "chained": chained, "gated": total_gated, "gates": len(gates)}


def main():
    parser = argparse.ArgumentParser(description="Integration figures of a sign-off run and its build")
    parser.add_argument("signoff", help="sign-off run folder")
    parser.add_argument("flow", help="flow folder with the final netlist and abstract")
    parser.add_argument("work", help="folder for the clock sessions")
    parser.add_argument("out", help="RST file to write")
    parser.add_argument("--run", help="run name, default the sign-off folder's name")
    parser.add_argument("--build", help="build name, default the flow folder's name")
    parser.add_argument("--config", default=DEFAULT_CONFIG)
    parser.add_argument("--settings", default=DEFAULT_SETTINGS)
    parser.add_argument("--design", default=DEFAULT_DESIGN)
    arguments = parser.parse_args()
    signoff = arguments.signoff.rstrip("/")
    flow = arguments.flow.rstrip("/")
    run = arguments.run or os.path.basename(signoff)
    build = arguments.build or os.path.basename(flow)
    os.makedirs(arguments.work, exist_ok=True)
    with open(need(os.path.join(signoff, "report.json"))) as handle:
        report = json.load(handle)
    with open(need(arguments.settings)) as handle:
        settings = json.load(handle)
    with open(need(arguments.design)) as handle:
        top = json.load(handle)["top"]
    config = read_config(arguments.config)
    die = (report["figures"]["die_width_um"], report["figures"]["die_height_um"])
    say(f"sign-off run {run} in {signoff}, build {build} in {flow}")

    # Start the clock sessions, one for each corner, while the netlist is read
    with open(os.path.join(arguments.work, "clocks.tcl"), "w") as handle:
        handle.write(SESSION)
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        futures = [pool.submit(run_clock_session, signoff, corner, arguments.work, top) for corner in CORNERS]
        say(f"clock sessions started at {', '.join(CORNERS)}")
        pins = read_pins(os.path.join(flow, "9_final.lef"), die)
        say(f"{len(pins)} signal pins in the abstract")
        scan_lines, counts = scan_sections(need(os.path.join(flow, "9_final.v")), settings, top)
        results = {}
        for future in concurrent.futures.as_completed(futures):
            corner, sinks = future.result()
            results[corner] = sinks
            say(f"{corner}: {len(sinks)} clock sinks")

    # Write the page
    lines = [f".. Generated by scripts/integration_figures.py from sign-off run {run} and build {build}, do not edit",
             "", "Integration figures", "===================", "",
             f"These are the figures of ``plt_search`` that a chip needs to place, connect and clock it, taken from "
             f"sign-off run {run} and from the final abstract and netlist of build {build}. The integration notes "
             f"say how each is used.", "", "Pins", "----", "",
             f"The block is {die[0]:g} x {die[1]:g} um. Pins are listed by edge in the order in which they lie along "
             f"it, with a bus's bits as one row.", ""]
    lines += pin_section(pins, die)
    lines += ["Clock insertion", "---------------", "",
              "The chip must balance its clock tree to these arrivals at the block's registers. The port budgets "
              "count from the mean arrival at the registers, so the mean is the figure to balance to.", ""]
    lines += clock_section(report, results, run)
    lines += ["Port budgets", "------------", "",
              "Times are in ps and count from the mean clock arrival at the block's registers. The outside column "
              "is the time that the chip may use beyond the block's pin: the latest arrival of an input, or the time "
              "that an output needs before the next edge. The block column is what is left of the period for the "
              "block's side, and the hold column the least time that an input or output stays stable after the "
              "edge.", ""]
    lines += budget_section(config)
    lines += scan_lines
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    say(f"{counts['chained']} of {counts['flops']} flops on chains, {counts['gated']} behind clock gates")
    say(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
