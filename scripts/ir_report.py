#!/usr/bin/env python3
"""IR drop report of a sign-off run"""

import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

DEFAULT_CONFIG = "signoff/plt_search.toml"
DEFAULT_SETTINGS = "flow/floorplan.json"
DEFAULT_PDN = "flow/pdn.tcl"
DEFAULT_CASES = "tests/cases/README.rst"

# Drop limit of the specification, 3% of the supply at 1.25 times the workload's power
LIMIT_PCT = 3.0
LIMIT_SCALE = 1.25

FILL_PREFIXES = ("FILLER", "DECAP", "TAP")
NEIGHBOURHOOD_UM = 10.0
PIXELS_PER_UM = 2


def say(text):
    print(f"ir_report: {text}", flush=True)


def fail(text):
    print(f"ir_report: FAIL {text}", flush=True)
    sys.exit(1)


def need(path):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    return path


def thousands(value, digits=0):
    return f"{value:,.{digits}f}"


def table(header, rows):
    """An RST simple table"""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def read_config(path):
    """The sign-off configuration with its included limits"""
    with open(need(path), "rb") as handle:
        config = tomllib.load(handle)
    include = config.get("include")
    if include:
        with open(need(include), "rb") as handle:
            limits = tomllib.load(handle)
        for key, value in limits.items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def read_bench(signoff, workload):
    """Figures and counts that the bench printed for the workload run"""
    path = need(os.path.join(signoff, "bench", f"run.{workload}.log"))
    bench = {"figures": {}, "clocks": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("FIGURE "):
                bench["figures"][fields[1]] = float(fields[2])
            elif line.startswith("loaded "):
                bench["cus"] = int(fields[1])
                bench["set"] = fields[-1]
            elif line.startswith("SIGNOFF clock "):
                bench["clocks"][fields[2]] = (float(fields[3]), int(fields[4]))
            elif line.startswith("checked "):
                bench["checked"] = line.strip()
    for key in ("cus", "set"):
        if key not in bench:
            fail(f"{path} does not say how many CUs the run loaded")
    return bench


def read_activity_window(signoff):
    """The window that sign-off counted activity over, from the activity run's command line"""
    path = need(os.path.join(signoff, "activity", "run.log.cmd"))
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\+so_from_ns=([\d.]+)", text)
    end = re.search(r"\+so_to_ns=([\d.]+)", text)
    if not start or not end:
        fail(f"{path} names no activity window")
    return float(start.group(1)), float(end.group(1))


def read_cases(path, set_name):
    """Rows of a case set's table in the testbench cases page"""
    with open(need(path)) as handle:
        lines = handle.read().splitlines()
    if set_name not in lines:
        fail(f"{path} has no section {set_name}")
    rows = []
    start = lines.index(set_name)
    rules = 0
    for line in lines[start + 2:]:
        if line.startswith("==="):
            rules += 1
            if rules == 3:
                break
            continue
        if rules == 2 and line.strip():
            fields = line.split()
            rows.append({"cu": int(fields[0]), "name": fields[1], "size": fields[2], "qp": int(fields[3]),
                         "palette": int(fields[6]), "escapes": int(fields[7]), "scan": fields[8]})
    if not rows:
        fail(f"{path} lists no CU of set {set_name}")
    return rows


def read_macro_power(signoff, estimates):
    """Each macro instance's power in the run: its Liberty's part and the configured estimate"""
    path = need(os.path.join(signoff, "power", "instances.tsv"))
    macros = []
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            if row["cell"] in estimates:
                liberty = float(row["total_w"]) * 1e3
                macros.append((row["instance"], row["cell"], estimates[row["cell"]], liberty))
    return sorted(macros)


def read_tcl_list(path, name):
    """A 'set ::so::NAME [list ...]' line of a sign-off script, as its quoted words"""
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith(f"set ::so::{name} "):
                return line
    fail(f"{path} sets no ::so::{name}")


def read_sources(signoff, net):
    """Feed points of a rail as the IR run used them, in um: (x, y) centres"""
    line = read_tcl_list(os.path.join(signoff, "ir", f"{net}.tcl"), "sources")
    boxes = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', line)
    return [((int(x1) + int(x2)) / 2000, (int(y1) + int(y2)) / 2000, layer) for layer, x1, y1, x2, y2 in boxes]


def read_supply(signoff, net):
    line = read_tcl_list(os.path.join(signoff, "ir", f"{net}.tcl"), "volts")
    return float(re.search(r'"([\d.]+)"', line).group(1))


def read_ir_log(signoff, net):
    """Worst and average drop that the solver printed, in mV"""
    path = os.path.join(signoff, "ir", f"{net}.log")
    if not os.path.exists(path):
        return None
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(Worstcase|Average) IR drop\s*:\s*([-\d.e+]+)", line)
            if match:
                figures[match.group(1).lower()] = float(match.group(2)) * 1e3
    return figures or None


def read_nodes(signoff, net, supply):
    """Drop at every cell supply pin: (drop mV, x, y, instance)"""
    path = os.path.join(signoff, "ir", f"{net}.voltage.csv")
    if not os.path.exists(path):
        return None
    nodes = []
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for instance, _, _, x, y, volts in reader:
            volts = float(volts)
            drop = (supply - volts) if net != "VSS" else volts
            nodes.append((drop * 1e3, float(x), float(y), instance))
    return nodes


def read_def(path):
    """Die, macro placements, special wires and via definitions of a DEF"""
    layout = {"macros": [], "wires": {}, "vias": {}, "placed_vias": {}}
    section = None
    net = None
    with open(need(path)) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                layout["die"] = (numbers[2] / 1000, numbers[3] / 1000)
            elif stripped.startswith(("VIAS ", "COMPONENTS ", "SPECIALNETS ")):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section == "VIAS" and stripped.startswith("- "):
                name = stripped.split()[1]
                rowcol = re.search(r"ROWCOL (\d+) (\d+)", stripped)
                if rowcol:
                    shape = (int(rowcol.group(1)), int(rowcol.group(2)))
                    layers = re.search(r"LAYERS (\S+) \S+ (\S+)", stripped).groups()
                else:
                    cuts = re.findall(r"RECT (V\d) \( (-?\d+) (-?\d+) \)", stripped)
                    metals = sorted({layer for layer in re.findall(r"RECT (M\d)", stripped)})
                    shape = (len({y for _, _, y in cuts}), len({x for _, x, _ in cuts}))
                    layers = tuple(metals)
                layout["vias"][name] = {"layers": layers, "shape": shape}
            elif section == "COMPONENTS" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if match and match.group(2).startswith(("fakeram", "fakeregfile")):
                    layout["macros"].append((match.group(1), match.group(2), int(match.group(3)) / 1000,
                                             int(match.group(4)) / 1000, match.group(5)))
            elif section == "SPECIALNETS":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    continue
                wire = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE (STRIPE|FOLLOWPIN) \( (\d+) (\d+) \) \( (\S+) (\S+) \)",
                                 stripped)
                if wire:
                    layer, width, _, x1, y1, x2, y2 = wire.groups()
                    vertical = x2 == "*" or x2 == x1
                    line_at = int(x1) if vertical else int(y1)
                    entry = layout["wires"].setdefault((layer, net), {"widths": set(), "lines": set(), "vertical": 0,
                                                                       "horizontal": 0})
                    entry["widths"].add(int(width))
                    entry["lines"].add(line_at)
                    entry["vertical" if vertical else "horizontal"] += 1
                    continue
                via = re.search(r"\) (\w+)\s*;?$", stripped)
                if via and via.group(1) in layout["vias"]:
                    key = (via.group(1), net)
                    layout["placed_vias"][key] = layout["placed_vias"].get(key, 0) + 1
    if "die" not in layout:
        fail(f"{path} has no DIEAREA")
    return layout


def macro_sizes(config):
    """Width and height of each macro master from its LEF"""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sizes = {}
    for macro in config.get("macro", []):
        path = macro["lef"].replace("$FLOW_HOME", flow_home)
        with open(need(path)) as handle:
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
        if not match:
            fail(f"{path} has no SIZE")
        sizes[macro["name"]] = (float(match.group(1)), float(match.group(2)))
    return sizes


def macro_boxes(layout, sizes):
    boxes = []
    for instance, master, x, y, orient in layout["macros"]:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((instance.split(".")[0], master, x, y, x + width, y + height))
    return boxes


def distance_to_box(x, y, box):
    _, _, x1, y1, x2, y2 = box
    dx = max(x1 - x, 0.0, x - x2)
    dy = max(y1 - y, 0.0, y - y2)
    return math.hypot(dx, dy)


def nearest_unit(nodes, x, y):
    """The unit with the most cells within the neighbourhood of a point"""
    counts = {}
    for _, node_x, node_y, instance in nodes:
        if abs(node_x - x) > NEIGHBOURHOOD_UM or abs(node_y - y) > NEIGHBOURHOOD_UM:
            continue
        if "." in instance and instance.startswith("u_"):
            unit = instance.split(".")[0]
            counts[unit] = counts.get(unit, 0) + 1
    if not counts:
        return None
    return max(counts, key=counts.get)


def worst_node(nodes):
    """The largest drop, preferring a logic cell to fill among equal drops"""
    largest = max(node[0] for node in nodes)
    tied = [node for node in nodes if node[0] >= largest - 1e-9]
    logic = [node for node in tied if not node[3].startswith(FILL_PREFIXES)]
    return (logic or tied)[0]


def read_pdn(path, settings):
    """Layers of the core grid with width, spacing and pitch in um, and each via connection's cut pitch"""
    layers = {}
    connects = []
    with open(need(path)) as handle:
        text = handle.read()
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("add_pdn_stripe -grid core"):
            layer = re.search(r"-layer (\S+)", line).group(1)
            options = dict(re.findall(r"-(width|spacing|pitch|offset) (\S+)", line))
            layer_names = [layer] if not layer.startswith("$") else []
            if not layer_names:
                loop = re.search(r"foreach layer \{([^}]*)\}", text)
                layer_names = loop.group(1).split() if loop else []
            for name in layer_names:
                if options.get("width", "").startswith("["):
                    strap = settings["power"][name.lower()]
                    values = {key: strap[key] for key in ("width", "spacing", "pitch", "offset")}
                else:
                    values = {key: float(value) for key, value in options.items()}
                values["followpins"] = "-followpins" in line
                layers[name] = values
        elif line.startswith("add_pdn_connect -grid core"):
            pair = re.search(r"-layers \{(\S+) (\S+)\}", line).groups()
            pitch = re.search(r"-cut_pitch (\{[^}]*\}|\S+)", line)
            connects.append((pair, pitch.group(1).strip("{}") if pitch else None))
        elif line.startswith("add_pdn_stripe -grid macros"):
            options = dict(re.findall(r"-(layer|width|spacing|pitch) (\S+)", line))
            layers["macro " + options["layer"]] = {key: float(options[key]) for key in ("width", "spacing", "pitch")}
            layers["macro " + options["layer"]]["followpins"] = False
    if not layers:
        fail(f"{path} adds no strap to the core grid")
    return layers, connects


def bump_grid(settings, die):
    """Bump centres and nets: VDD where i + j is even, from the lower-left corner"""
    pitch = settings["power"]["bump_pitch"]
    bumps = []
    for i in range(int(die[0] // pitch) + 1):
        for j in range(int(die[1] // pitch) + 1):
            bumps.append((i * pitch, j * pitch, "VDD" if (i + j) % 2 == 0 else "VSS"))
    return bumps


# Picture

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100", "S": "01111 10000 10000 01110 00001 00001 11110",
}
COLORS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
BACKGROUND = (255, 255, 255)
EMPTY = (48, 48, 48)
INK = (0, 0, 0)


def color_of(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(COLORS) - 1)
    low = min(int(fraction), len(COLORS) - 2)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(COLORS[low], COLORS[low + 1]))


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(bytes(BACKGROUND) * width) for _ in range(height)]

    def dot(self, x, y, color):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(color)

    def fill(self, x1, y1, x2, y2, color):
        for y in range(max(y1, 0), min(y2, self.height)):
            row = self.pixels[y]
            for x in range(max(x1, 0), min(x2, self.width)):
                row[3 * x:3 * x + 3] = bytes(color)

    def outline(self, x1, y1, x2, y2, color):
        for x in range(x1, x2 + 1):
            self.dot(x, y1, color)
            self.dot(x, y2, color)
        for y in range(y1, y2 + 1):
            self.dot(x1, y, color)
            self.dot(x2, y, color)

    def text(self, x, y, words, scale=2, color=INK):
        for character in words:
            rows = GLYPHS[character].split()
            for row_index, row in enumerate(rows):
                for column, bit in enumerate(row):
                    if bit == "1":
                        self.fill(x + column * scale, y + row_index * scale, x + (column + 1) * scale,
                                  y + (row_index + 1) * scale, color)
            x += 6 * scale

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def draw_map(path, die, rails, boxes, bumps, half_pad, top_mv):
    scale = PIXELS_PER_UM
    panel_width = round(die[0] * scale)
    panel_height = round(die[1] * scale)
    margin, gap, label = 20, 30, 24
    width = 2 * margin + len(rails) * panel_width + (len(rails) - 1) * gap
    height = margin + label + panel_height + 20 + 16 + 30
    canvas = Canvas(width, height)
    columns = int(math.ceil(die[0]))
    rows = int(math.ceil(die[1]))

    for index, (net, nodes, worst) in enumerate(rails):
        left = margin + index * (panel_width + gap)
        top = margin + label
        canvas.text(left, margin, net)

        # Bin the nodes by square micron, keeping each bin's largest drop
        bins = {}
        for drop, x, y, _ in nodes:
            key = (min(int(x), columns - 1), min(int(y), rows - 1))
            if drop > bins.get(key, -1.0):
                bins[key] = drop
        canvas.fill(left, top, left + panel_width, top + panel_height, EMPTY)
        for (column, row), drop in bins.items():
            x = left + column * scale
            y = top + panel_height - (row + 1) * scale
            canvas.fill(x, y, x + scale, y + scale, color_of(drop / top_mv))

        # Outline the macros and this rail's bumps, and mark the worst point
        def pixel(x, y):
            return left + round(x * scale), top + panel_height - round(y * scale)

        for box in boxes:
            x1, y2 = pixel(box[2], box[3])
            x2, y1 = pixel(box[4], box[5])
            canvas.outline(x1, y1, x2 - 1, y2 - 1, (255, 255, 255))
        for bump_x, bump_y, bump_net in bumps:
            if bump_net != net:
                continue
            x1, y2 = pixel(max(bump_x - half_pad, 0), max(bump_y - half_pad, 0))
            x2, y1 = pixel(min(bump_x + half_pad, die[0]), min(bump_y + half_pad, die[1]))
            canvas.outline(x1, y1, x2 - 1, y2 - 1, INK)
        if worst:
            x, y = pixel(worst[1], worst[2])
            for step in range(-6, 7):
                canvas.fill(x + step - 1, y + step - 1, x + step + 1, y + step + 1, (255, 255, 255))
                canvas.fill(x + step - 1, y - step - 1, x + step + 1, y - step + 1, (255, 255, 255))

    # Draw the color bar with its scale in mV
    bar_top = margin + label + panel_height + 20
    bar_left = margin
    bar_width = width - 2 * margin
    for x in range(bar_width):
        canvas.fill(bar_left + x, bar_top, bar_left + x + 1, bar_top + 16, color_of(x / (bar_width - 1)))
    for value in (0, top_mv / 2, top_mv):
        words = f"{value:g} mV"
        x = bar_left + round(value / top_mv * (bar_width - 1)) - (len(words) * 12 if value == top_mv else 0)
        canvas.text(max(x, bar_left), bar_top + 20, words)
    canvas.save(path)


def main():
    parser = argparse.ArgumentParser(description="IR drop report of a sign-off run")
    parser.add_argument("signoff", help="sign-off run folder")
    parser.add_argument("report", help="RST report to write")
    parser.add_argument("picture", help="PNG drop map to write")
    parser.add_argument("--run", help="run name, default the folder's name")
    parser.add_argument("--config", default=DEFAULT_CONFIG)
    parser.add_argument("--settings", default=DEFAULT_SETTINGS)
    parser.add_argument("--pdn", default=DEFAULT_PDN)
    parser.add_argument("--cases", default=DEFAULT_CASES)
    arguments = parser.parse_args()
    signoff = arguments.signoff.rstrip("/")
    run = arguments.run or os.path.basename(signoff)
    say(f"reading sign-off run {run} in {signoff}")

    # Read the run's report and configuration
    with open(need(os.path.join(signoff, "report.json"))) as handle:
        report = json.load(handle)
    figures = report["figures"]
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "leakage_power_mw", "workload_ns"):
        if key not in figures:
            fail(f"report.json has no figure {key}")
    config = read_config(arguments.config)
    with open(need(arguments.settings)) as handle:
        settings = json.load(handle)
    power_config = config.get("power", {})
    workload = power_config.get("workload", "test=workload")
    estimates = power_config.get("macro_mw", {})
    power_check = report["checks"].get("power", {})
    ir_check = report["checks"].get("ir", {})
    if power_check.get("status") not in ("pass", "open") or ir_check.get("status") not in ("pass", "open"):
        fail(f"the run's power or ir check did not pass (power {power_check.get('status')}, ir {ir_check.get('status')})")

    # Check the workload's window against the activity run
    bench = read_bench(signoff, workload)
    window_from, window_to = read_activity_window(signoff)
    for key, value in (("peak_from_ns", window_from), ("peak_to_ns", window_to)):
        if key in bench["figures"] and abs(bench["figures"][key] - value) > 0.5:
            fail(f"the activity window {value} ns differs from the bench's {key} {bench['figures'][key]}")
    window_ns = window_to - window_from
    period_ns, _ = bench["clocks"].get("core_clk", (None, None))
    if period_ns is None:
        fail("the workload run's log gives no core_clk period")
    cycles = window_ns / period_ns
    intervals = bench["cus"] - 3
    cases = read_cases(arguments.cases, bench["set"])
    if len(cases) != bench["cus"]:
        fail(f"the bench loaded {bench['cus']} CUs, the cases page lists {len(cases)}")
    corner = re.search(r"corner (\w+)", next((item["text"] for item in power_check.get("items", [])
                                               if item["name"] == "total"), ""))
    corner = corner.group(1) if corner else "typical"
    say(f"workload {workload}: {bench['cus']} CUs, window {window_from:.0f} to {window_to:.0f} ns, "
        f"{cycles:.0f} cycles at {period_ns} ns")

    # Sum the power by group and by macro instance
    macros = read_macro_power(signoff, estimates)
    if not macros:
        fail("power/instances.tsv lists no macro of the configuration")
    total_mw = figures["power_mw"]
    groups = [("macros", figures["macro_power_mw"]), ("clock network", figures["clock_power_mw"]),
              ("sequential", figures["sequential_power_mw"]), ("combinational", figures["combinational_power_mw"])]
    rest = total_mw - sum(value for _, value in groups)
    say(f"power {total_mw:.2f} mW, {len(macros)} macro instances")

    # Read the grid and the bumps
    layout = read_def(os.path.join(signoff, "layout", "final.def"))
    die = layout["die"]
    boxes = macro_boxes(layout, macro_sizes(config))
    pdn_layers, connects = read_pdn(arguments.pdn, settings)
    bumps = bump_grid(settings, die)
    pitch = settings["power"]["bump_pitch"]
    half_pad = settings["power"]["bump_pad"] / 2
    say(f"grid: {len(pdn_layers)} strap layers, {len(layout['vias'])} via kinds, {len(bumps)} bumps")

    # Read each rail's drop from the run's items, the solver's log and the node voltages
    rails = []
    notes = []
    for net in ("VDD", "VSS"):
        supply = read_supply(signoff, net)
        item = next((entry for entry in ir_check.get("items", []) if entry["name"] == f"drop/{net}"), None)
        nodes = read_nodes(signoff, net, supply)
        logged = read_ir_log(signoff, net)
        sources = read_sources(signoff, net)
        worst = worst_node(nodes) if nodes else None
        item_mv = None
        if item:
            match = re.search(r"([\d.]+) mV", item["text"])
            item_mv = float(match.group(1)) if match else None
            item_digits = len(match.group(1).partition(".")[2]) if match else 0
        if item_mv is None and worst is None:
            notes.append(f"The run gives no drop for {net}, neither as a figure nor as node voltages.")
            say(f"{net}: the run gives no drop, neither as a figure nor as node voltages")
            rails.append({"net": net, "supply": supply, "mv": None, "nodes": nodes, "worst": None, "sources": sources})
            continue
        if item_mv is None:
            notes.append(f"The run's report gives no figure for {net}, so its drop is the largest of the "
                         f"{len(nodes):,} node voltages that the solver wrote.")
            say(f"{net}: no figure in report.json, taken from the node voltages")
        drop_mv = item_mv if item_mv is not None else worst[0]
        # The report rounds its figure, so allow half a unit of its last digit
        tolerance = 0.01 if item_mv is None else max(0.01, 0.5 * 10 ** -item_digits + 1e-9)
        if worst and abs(worst[0] - drop_mv) > tolerance:
            fail(f"{net}: the node voltages give {worst[0]:.3f} mV, the report {drop_mv:.3f} mV")
        rails.append({"net": net, "supply": supply, "mv": drop_mv, "nodes": nodes, "worst": worst,
                      "average": logged.get("average") if logged else None, "sources": sources, "item": item})
        say(f"{net}: {drop_mv:.2f} mV at the workload's power, {drop_mv * LIMIT_SCALE:.2f} mV at {LIMIT_SCALE} times")

    supply = rails[0]["supply"]
    limit_mv = supply * LIMIT_PCT / 100 * 1e3
    judged_pct = config.get("limits", {}).get("ir_drop_pct")

    # Find where the worst drop of each rail lies
    places = {}
    for rail in rails:
        worst = rail["worst"]
        if not worst:
            continue
        nearest = min(boxes, key=lambda box: distance_to_box(worst[1], worst[2], box))
        places[rail["net"]] = {"macro": nearest[0], "distance": distance_to_box(worst[1], worst[2], nearest),
                               "unit": nearest_unit(rail["nodes"], worst[1], worst[2])}

    # Draw the map
    mapped = [(rail["net"], rail["nodes"], rail["worst"]) for rail in rails if rail["nodes"]]
    if not mapped:
        fail("the run has no node voltages to draw")
    top_mv = math.ceil(max(max(node[0] for node in nodes) for _, nodes, _ in mapped))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.picture)), exist_ok=True)
    draw_map(arguments.picture, die, mapped, boxes, bumps, half_pad, top_mv)
    say(f"wrote {arguments.picture}")

    # Write the report
    lines = []
    add = lines.append
    add(f".. Generated by scripts/ir_report.py from sign-off run {run}, do not edit")
    add("")
    add("IR drop report")
    add("==============")
    add("")
    vdd_bumps = sum(1 for bump in bumps if bump[2] == "VDD")
    add(f"``plt_search`` takes its supply only from the package's power bumps, {vdd_bumps} for VDD and "
        f"{len(bumps) - vdd_bumps} for VSS, through its own grid from M1 to M9. This page gives the power of the "
        f"peak workload, the grid as built, and the static drop of each rail at that power, all from sign-off run "
        f"{run}. The specification allows {LIMIT_PCT:g}% of {supply:g} V, {limit_mv:.0f} mV, at {LIMIT_SCALE} times the "
        f"workload's power, and that drop belongs to this level alone.")
    add("")

    add("Workload")
    add("--------")
    add("")
    sizes = sorted({case["size"] for case in cases})
    full = sum(1 for case in cases if case["palette"] == 31)
    escaping = sum(1 for case in cases if case["escapes"] > 0)
    share = "Every CU" if full == bench["cus"] else f"{full} of the {bench['cus']} CUs"
    add(f"The power comes from bench run ``{workload}``: {bench['cus']} back-to-back {', '.join(sizes)} CUs of noisy "
        f"screen content, sent as fast as the block takes them. {share} fills its palette with 31 colors, and "
        f"{escaping} of them have escaped samples.")
    add("")
    add(table(["CU", "name", "size", "QP", "palette", "escapes", "scan"],
              [[case["cu"], case["name"], case["size"], case["qp"], case["palette"], case["escapes"], case["scan"]]
               for case in cases]))
    add("")
    add(f"The testbench takes the window from the last result word of the third CU to that of the last CU, so the "
        f"pipeline is full throughout and the fill at the start is left out. In run {run} it runs from "
        f"{thousands(window_from)} to {thousands(window_to)} ns ({thousands(window_ns)} ns). {intervals} CUs complete "
        f"in it, and at the {period_ns:g} ns core clock that the run applied it holds {thousands(cycles)} cycles, "
        f"{thousands(cycles / intervals)} cycles a CU (the bench's ``cu32_interval_cycles`` is "
        f"{thousands(bench['figures'].get('cu32_interval_cycles', float('nan')))} at the nominal period). Sign-off "
        f"counts the activity of the final netlist over exactly this window, without glitches.")
    add("")

    add("Power")
    add("-----")
    add("")
    add(f"Over the window the block draws {total_mw:.1f} mW at the {corner} corner, with the extracted parasitics "
        f"of the final layout.")
    add("")
    group_rows = [[name, f"{value:.2f}", f"{value / total_mw * 100:.1f}"] for name, value in groups]
    if abs(rest) >= 0.005:
        group_rows.append(["other", f"{rest:.2f}", f"{rest / total_mw * 100:.1f}"])
    group_rows.append(["total", f"{total_mw:.2f}", "100.0"])
    add(table(["group", "mW", "%"], group_rows))
    add("")
    by_kind = [figures.get(key) for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw")]
    add(f"Leakage is {figures['leakage_power_mw']:.2f} mW of the total and is counted within the groups above.")
    if None not in by_kind:
        add(f"By kind, internal power is {by_kind[0]:.2f} mW, switching power {by_kind[1]:.2f} mW and leakage "
            f"{by_kind[2]:.2f} mW, and the remaining {total_mw - sum(by_kind):.2f} mW are the macros' estimates, "
            f"which Liberty does not carry.")
    add("")
    estimate_total = sum(macro[2] for macro in macros)
    period = figures.get("period_ns")
    clock = f"the run's period of {period:.3f} ns" if isinstance(period, (int, float)) else "the run's clock"
    add(f"The macros' Liberty carries no internal power or leakage, so each instance is given the specification's "
        f"estimate at 900 MHz scaled by frequency to {clock}, as the locked limits state it, and only the switching "
        f"of its pins comes from the run. The estimates add up to "
        f"{estimate_total:.2f} mW, and the pins add {sum(macro[3] for macro in macros) * 1e3:.1f} uW.")
    add("")
    add(table(["instance", "macro", "estimate (mW)", "pins (uW)", "in the run (mW)"],
              [[f"``{instance.split('.')[0]}``", master, f"{estimate:.3f}", f"{liberty * 1e3:.2f}",
                f"{estimate + liberty:.3f}"] for instance, master, estimate, liberty in macros]
              + [["total", "", f"{estimate_total:.3f}", f"{sum(macro[3] for macro in macros) * 1e3:.2f}",
                  f"{estimate_total + sum(macro[3] for macro in macros):.3f}"]]))
    add("")

    add("Grid")
    add("----")
    add("")
    add("Every standard-cell row has M1 and M2 rails, joined through stacked vias to M5 straps. M5 and M6 carry the "
        "kit's straps, and M7 to M9 take the current down from the bumps. Each macro has M5 straps of its own over "
        "its M4 supply pins. The table gives the straps as the power grid script sizes them and as the final layout "
        "holds them (lines of each net).")
    add("")
    layer_rows = []
    for name, values in pdn_layers.items():
        layer = name.split()[-1]
        wires = [layout["wires"].get((layer, net), {}) for net in ("VDD", "VSS")]
        direction = ""
        if wires[0]:
            direction = "vertical" if wires[0]["vertical"] >= wires[0]["horizontal"] else "horizontal"
        counts = "/".join(str(len(wire.get("lines", ()))) for wire in wires) if not name.startswith("macro") else "over macros"
        spacing = "" if values.get("spacing") is None else f"{values['spacing']:g}"
        layer_rows.append([name if not name.startswith("macro") else f"{layer} (macros)",
                           "rails" if values["followpins"] else "straps", direction, f"{values['width']:g}",
                           spacing, f"{values['pitch']:g}", counts])
    add(table(["layer", "kind", "direction", "width (um)", "spacing (um)", "pitch (um)", "lines VDD/VSS"], layer_rows))
    add("")
    add("The straps of a layer alternate VSS and VDD within each pitch. Vias are arrays that fill the crossing of two "
        "straps, as the final layout holds them:")
    add("")
    via_rows = {}
    for name, via in layout["vias"].items():
        pair = " to ".join(via["layers"])
        placed = sum(count for (via_name, _), count in layout["placed_vias"].items() if via_name == name)
        entry = via_rows.setdefault(pair, {"shapes": set(), "placed": 0})
        entry["shapes"].add(via["shape"])
        entry["placed"] += placed
    pitches = {f"{low} to {high}": pitch.replace(" ", " x ") for (low, high), pitch in connects if pitch}
    rows = []
    for pair, entry in sorted(via_rows.items(), key=lambda item: int(item[0][1])):
        shapes = sorted(entry["shapes"])
        if len(shapes) > 3:
            cuts = f"1 x {min(shape[1] for shape in shapes):,} to 1 x {max(shape[1] for shape in shapes):,}"
        else:
            cuts = ", ".join(f"{rows_} x {columns}" for rows_, columns in shapes)
        rows.append([pair, cuts, pitches.get(pair, "kit default"), thousands(entry["placed"])])
    add(table(["layers", "cuts (rows x columns)", "cut pitch (um)", "placed"], rows))
    add("")
    add("The M1 to M2 vias run the length of each rail segment. The V6 and V8 arrays are spread to the cut pitches "
        "that the DRC deck's via spacing rules need.")
    add("")

    add("Bumps")
    add("-----")
    add("")
    add(f"The bumps stand on a {pitch:g} um pitch from the block's lower-left corner, VDD at (0, 0) and the two rails "
        f"alternating in both directions. Each bump is a {2 * half_pad:g} um square pad, clipped to the die at the "
        f"edges, and it feeds the M9 straps of its own rail under it at points {settings['power']['source_step']:g} um "
        f"apart. No other feed is assumed, neither a ring nor a pin on a lower layer. The "
        f"table gives each bump's rail and the feed points that the IR run used.")
    add("")
    counts = {}
    for rail in rails:
        for x, y, _ in rail["sources"]:
            key = (round(x / pitch), round(y / pitch))
            counts[key] = counts.get(key, 0) + 1
    columns = sorted({bump[0] for bump in bumps})
    grid_rows = []
    for y in sorted({bump[1] for bump in bumps}, reverse=True):
        row = [f"{y:g}"]
        for x in columns:
            net = next(bump[2] for bump in bumps if bump[0] == x and bump[1] == y)
            row.append(f"{net} {counts.get((round(x / pitch), round(y / pitch)), 0)}")
        grid_rows.append(row)
    add(table(["y (um)"] + [f"x {x:g}" for x in columns], grid_rows))
    add("")
    feed_text = ", ".join(f"{len(rail['sources'])} for {rail['net']}" for rail in rails)
    add(f"That makes {feed_text}. A bump's count depends on how many of its rail's M9 straps cross its pad and how "
        f"far the straps reach at the die's edge.")
    add("")

    add("Static drop")
    add("-----------")
    add("")
    add(f"Sign-off solves each rail on its own with ideal supplies at the feed points, with the kit's resistances and "
        f"the power of every instance at the workload. Static drop is linear in the current, so the drop at "
        f"{LIMIT_SCALE} times the workload's power is the run's drop scaled by {LIMIT_SCALE}, and the run's own "
        f"limit of {judged_pct if judged_pct is not None else LIMIT_PCT / LIMIT_SCALE:g}% at the workload's power "
        f"is the specification's {LIMIT_PCT:g}% divided by {LIMIT_SCALE}.")
    add("")
    drop_rows = []
    for rail in rails:
        if rail["mv"] is None:
            drop_rows.append([rail["net"], "not in the run", "", "", "", f"{limit_mv:.0f}", ""])
            continue
        scaled = rail["mv"] * LIMIT_SCALE
        average = f"{rail['average']:.2f}" if rail.get("average") is not None else ""
        drop_rows.append([rail["net"], f"{rail['mv']:.2f}", f"{rail['mv'] / (rail['supply'] * 1e3) * 100:.2f}",
                          average, f"{scaled:.2f}", f"{limit_mv:.0f}", f"{limit_mv - scaled:.1f}"])
    add(table(["rail", "worst (mV)", "worst (%)", "average (mV)", f"worst at {LIMIT_SCALE}x (mV)", "limit (mV)",
               "margin (mV)"], drop_rows))
    add("")
    for note in notes:
        add(note)
        add("")
    for rail in rails:
        worst = rail["worst"]
        if not worst:
            continue
        place = places[rail["net"]]
        inside = " inside it" if place["distance"] == 0 else f" {place['distance']:.1f} um from it"
        unit = f", among the cells of ``{place['unit']}``" if place["unit"] else ""
        feed = min(math.hypot(x - worst[1], y - worst[2]) for x, y, _ in rail["sources"])
        add(f"The worst {rail['net']} drop, {worst[0]:.2f} mV, is at ({worst[1]:.1f}, {worst[2]:.1f}) um on "
            f"``{worst[3]}``{unit}, {feed:.1f} um from the nearest {rail['net']} feed point. The nearest macro is "
            f"``{place['macro']}``{inside}.")
        add("")
    add("The drop map shows each rail's drop at every cell, binned by square micron. The macros are outlined in "
        "white, the rail's own bumps in black, and a white cross marks the worst point.")
    add("")
    add(f".. image:: {os.path.relpath(os.path.abspath(arguments.picture), os.path.dirname(os.path.abspath(arguments.report)))}")
    add(f"   :alt: Static drop of VDD and VSS in sign-off run {run}, 0 to {top_mv} mV")
    add("")
    add(f"The macro figures rest on the specification's power estimates and the macros' typical-only Liberty, so the "
        f"power and the drop are estimates as well.")
    add("")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines))
    say(f"wrote {arguments.report}")


if __name__ == "__main__":
    main()
