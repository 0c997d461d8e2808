#!/usr/bin/env python3
"""Standard-cell area of a build, by unit and by kind, from the dumps of scripts/area_dump.tcl

Reads one dump per stage database (instances; the synthesized and the final ones with their nets) and writes a
reStructuredText report. Standard-cell area is every cell but macros, taps, fill and decap cells, as sign-off's
``cell_area_um2`` counts it.

Attribution:

- kind, from the cell's master: flip-flop, clock gate, buffer or inverter, tie cell, logic;
- origin, from the first stage database that holds the instance (the synthesized netlist, the scan stage, global
  placement, placement, spares, clock trees, global route, detailed route, ECO), refined by the flow's names
  (``hold*`` buffers, ``spare_*`` cells, the clock and scan enable trees); an instance that keeps its name but
  changes its master is counted as resized, and the area it gained is given to the stage that resized it;
- unit, for a register from its name (``u_<unit>.``, or a top-level net named after the unit output that drives it,
  found from the top module's port connections), and for every other cell from the registers, macros and output
  ports that its outputs reach first, shared out equally among their units.
"""
import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
TIE = re.compile(r"^TIE")
STD = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def kind_of(master):
    if not STD.search(master):
        return "macro"
    if PHYSICAL.match(master):
        return "physical"
    if FLOP.match(master):
        return "flop"
    if GATE.match(master):
        return "clock gate"
    if BUFFER.match(master):
        return "buffer"
    if TIE.match(master):
        return "tie"
    return "logic"


def vt_of(master):
    m = STD.search(master)
    return m.group(1) if m else ""


def load(path, with_nets=False):
    insts = {}
    nets = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("I "):
                _, name, master, area, x, y = line.split()
                insts[name] = (master, float(area), float(x), float(y))
            elif with_nets and line.startswith("N "):
                fields = line.split()
                nets.append((fields[1], fields[2], fields[3:]))
    if not insts:
        sys.exit(f"area_report: FAIL {path} holds no instances")
    return insts, nets


def top_outputs(rtl_dir, top):
    """Top-level nets driven by a unit output, from the top module's instances and the modules' port lists"""
    directions = {}
    for path in sorted(rtl_dir.glob("*.sv")):
        text = path.read_text()
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            ports = {}
            for decl in re.finditer(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:signed\s*)?((?:\[[^\]]*\]\s*)*)(\w+)",
                                    module.group(2)):
                ports[decl.group(3)] = decl.group(1)
            directions[module.group(1)] = ports
    text = (rtl_dir / f"{top}.sv").read_text()
    driver = {}
    for inst in re.finditer(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\((.*?)\);", text, re.S | re.M):
        module, name, body = inst.groups()
        ports = directions.get(module, {})
        for conn in re.finditer(r"\.(\w+)\s*\(\s*(\w+)", body):
            port, net = conn.groups()
            if ports.get(port) == "output":
                driver[net] = name
    return driver


def unit_of_register(name, top_driver):
    name = name.replace("\\", "")
    if name.startswith("u_"):
        return name.split(".")[0].split("[")[0]
    base = re.split(r"[.\[]", name)[0]
    if base in top_driver:
        return top_driver[base]
    return None


def attribute(insts, nets, top_driver, register_key=None):
    """Each instance's units: its own for registers, macros and spares, else those of what it reaches first"""
    fanout = collections.defaultdict(set)
    for net, driver, loads in nets:
        if driver != "-" and not driver.startswith("@"):
            fanout[driver].update(loads)
    unit = {}
    for name, (master, _, _, _) in insts.items():
        k = kind_of(master)
        if k == "macro":
            u = name.split(".")[0].split("/")[0]
            unit[name] = {u: 1.0}
        elif name.replace("\\", "").startswith("spare"):
            unit[name] = {"spares": 1.0}
        elif k in ("flop", "clock gate"):
            if register_key:
                unit[name] = {register_key(name): 1.0}
            else:
                unit[name] = {unit_of_register(name, top_driver) or "top": 1.0}
    # Output ports count as the unit that drives them in the RTL
    port_unit = {}
    for port, u in top_driver.items():
        port_unit["@" + port] = u
    memo = {}

    def reach(name, depth=0):
        if name in unit:
            return unit[name]
        if name in memo:
            return memo[name]
        memo[name] = {}
        shares = collections.Counter()
        for load_name in fanout.get(name, ()):
            if load_name.startswith("@"):
                base = re.split(r"[\[]", load_name)[0]
                got = {port_unit.get(base, "top"): 1.0}
            else:
                got = reach(load_name, depth + 1)
            for u, s in got.items():
                shares[u] += s
        total = sum(shares.values())
        result = {u: s / total for u, s in shares.items()} if total else {"unconnected": 1.0}
        memo[name] = result
        return result

    sys.setrecursionlimit(100000)
    out = {}
    for name in insts:
        out[name] = reach(name)
    return out


ORIGINS = ["synthesis", "scan", "global placement repair", "placement repair", "spares", "clock trees",
           "global route repair", "detailed route", "ECO"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="the RTL folder")
    parser.add_argument("--top", default="plt_search")
    parser.add_argument("--stage", action="append", required=True, metavar="ORIGIN=DUMP",
                        help="stage dumps in flow order; the first is the synthesized netlist and the last the final one")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    import pathlib
    top_driver = top_outputs(pathlib.Path(args.rtl), args.top)
    stages = []
    for item in args.stage:
        origin, path = item.split("=", 1)
        stages.append((origin, path))
    synth_insts, synth_nets = load(stages[0][1], with_nets=True)
    final_insts, final_nets = load(stages[-1][1], with_nets=True)

    # Origin and resizing
    first_seen = {}
    resized_at = {}
    gained = collections.Counter()
    previous = None
    for origin, path in stages:
        insts = synth_insts if path == stages[0][1] else final_insts if path == stages[-1][1] else load(path)[0]
        for name, (master, area, _, _) in insts.items():
            if name not in first_seen:
                first_seen[name] = origin
            elif previous and name in previous and previous[name][0] != master:
                resized_at.setdefault(name, []).append(origin)
                gained[origin] += area - previous[name][1]
        previous = insts

    def origin_of(name, master):
        base = name.replace("\\", "")
        if base.startswith("hold"):
            return "hold buffers"
        if base.startswith("spare"):
            return "spares"
        if base.startswith(("core_clk_", "ring_clk_", "clkbuf", "clkload")) or "_gate_clone" in base:
            return "clock trees"
        if base.startswith("scan_en_tree"):
            return "scan enable tree"
        return first_seen.get(name, "?")

    # Units of the final database's registers, then of every other cell by what its outputs reach
    def group_of(name):
        base = name.replace("\\", "")
        group = re.sub(r"\[\d+\]", "[*]", base)
        return re.sub(r"(\[\*\])+$", "", group)

    final_units = attribute(final_insts, final_nets, top_driver)
    synth_units = attribute(synth_insts, synth_nets, top_driver)

    def table(rows, header):
        widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
        line = " ".join("=" * w for w in widths)
        out = [line, " ".join(str(h).ljust(w) for h, w in zip(header, widths)), line]
        for r in rows:
            out.append(" ".join(str(c).ljust(w) for c, w in zip(r, widths)))
        out.append(line)
        return "\n".join(out)

    def sums(insts, units, key):
        area = collections.Counter()
        count = collections.Counter()
        for name, (master, a, _, _) in insts.items():
            k = kind_of(master)
            if k in ("macro", "physical"):
                continue
            for u, s in units[name].items():
                kk = key(name, master, u)
                area[kk] += a * s
                count[kk] += s
        return area, count

    lines = [args.title, "=" * len(args.title), "",
             "Generated by ``scripts/area_report.py`` from the instance and net dumps that ``scripts/area_dump.tcl`` "
             "writes of each stage database. Standard-cell area leaves out macros, taps, fill and decap cells, as "
             "sign-off's ``cell_area_um2`` does.", ""]
    std_final = sum(a for m, a, _, _ in final_insts.values() if kind_of(m) not in ("macro", "physical"))
    std_synth = sum(a for m, a, _, _ in synth_insts.values() if kind_of(m) not in ("macro", "physical"))
    lines += [f"Standard cells: {std_synth:,.1f} um2 in the synthesized netlist "
              f"({sum(1 for m, *_ in synth_insts.values() if kind_of(m) not in ('macro', 'physical')):,} cells), "
              f"{std_final:,.1f} um2 in the final database "
              f"({sum(1 for m, *_ in final_insts.values() if kind_of(m) not in ('macro', 'physical')):,} cells).", ""]

    # By kind at each stage
    kinds = ["flop", "clock gate", "logic", "buffer", "tie"]
    rows = []
    for origin, path in stages:
        insts = synth_insts if path == stages[0][1] else final_insts if path == stages[-1][1] else load(path)[0]
        area = collections.Counter()
        count = collections.Counter()
        for master, a, _, _ in insts.values():
            k = kind_of(master)
            if k in ("macro", "physical"):
                continue
            area[k] += a
            count[k] += 1
        rows.append([origin] + [f"{count[k]:,} / {area[k]:,.1f}" for k in kinds] +
                    [f"{sum(count.values()):,}", f"{sum(area.values()):,.1f}"])
    lines += ["By stage", "--------", "",
              "Cells and um2 of each kind in each stage's database (the stage named is the last one run).", "",
              table(rows, ["database after"] + kinds + ["cells", "um2"]), ""]

    # By unit, synthesized and final
    sa, sc = sums(synth_insts, synth_units, lambda n, m, u: u)
    fa, fc = sums(final_insts, final_units, lambda n, m, u: u)
    fl_a, fl_c = sums(final_insts, final_units, lambda n, m, u: u if kind_of(m) == "flop" else None)
    rows = []
    for u in sorted(set(sa) | set(fa), key=lambda u: -fa.get(u, 0)):
        rows.append([u, f"{sc[u]:,.0f}", f"{sa[u]:,.1f}", f"{fc[u]:,.0f}", f"{fa[u]:,.1f}",
                     f"{fl_c.get(u, 0):,.0f}", f"{fl_a.get(u, 0):,.1f}", f"{100 * fa[u] / std_final:.1f}"])
    lines += ["By unit", "-------", "",
              "Registers by name; other cells shared out by the registers, macros and ports that they reach first.",
              "", table(rows, ["unit", "synth cells", "synth um2", "final cells", "final um2", "final flops",
                               "flop um2", "% of final"]), ""]

    # By kind and origin, final
    ka, kc = sums(final_insts, {n: {"": 1.0} for n in final_insts},
                  lambda n, m, u: (kind_of(m), origin_of(n, m)))
    rows = []
    for (k, o), a in sorted(ka.items(), key=lambda x: -x[1]):
        rows.append([k, o, f"{kc[(k, o)]:,.0f}", f"{a:,.1f}", f"{100 * a / std_final:.1f}"])
    lines += ["By kind and origin", "------------------", "",
              "Origin is the first stage database that holds the cell, or the flow's name for it.", "",
              table(rows, ["kind", "origin", "cells", "um2", "% of final"]), ""]

    # Resized cells
    rows = []
    by_stage = collections.Counter(o for name, os in resized_at.items() for o in os)
    for origin, _ in stages:
        if by_stage[origin]:
            rows.append([origin, f"{by_stage[origin]:,}", f"{gained[origin]:+,.1f}"])
    vt_change = collections.Counter()
    for name, (master, _, _, _) in final_insts.items():
        if name in synth_insts and kind_of(master) not in ("macro", "physical"):
            a, b = vt_of(synth_insts[name][0]), vt_of(master)
            if a != b:
                vt_change[f"{a} to {b}"] += 1
    lines += ["Resized cells", "-------------", "",
              "Cells that keep their name and change their master, by the stage that changed them, and the area "
              "that they gained.", "", table(rows or [["none", "0", "0"]], ["stage", "cells", "um2"]), "",
              "Threshold voltage changes from synthesis to the final database: " +
              (", ".join(f"{v:,} {k}" for k, v in sorted(vt_change.items())) or "none") + ".", ""]

    # Flops by register group
    groups_a = collections.Counter()
    groups_c = collections.Counter()
    for name, (master, a, _, _) in final_insts.items():
        if kind_of(master) != "flop":
            continue
        group = group_of(name)
        groups_a[group] += a
        groups_c[group] += 1
    rows = [[g, f"{groups_c[g]:,}", f"{a:,.1f}"] for g, a in groups_a.most_common(60)]
    rest = sum(groups_a.values()) - sum(a for _, a in groups_a.most_common(60))
    lines += ["Flip-flops by register group", "----------------------------", "",
              f"The 60 largest of {len(groups_a):,} groups (an index in brackets stands for every index); the rest "
              f"hold {rest:,.1f} um2.", "", table(rows, ["register group", "flops", "um2"]), ""]

    # Register groups with their input logic
    group_units = attribute(final_insts, final_nets, top_driver, register_key=group_of)
    ga, gc = sums(final_insts, group_units, lambda n, m, u: u)
    ff_a, ff_c = sums(final_insts, group_units, lambda n, m, u: u if kind_of(m) == "flop" else None)
    rows = [[g, f"{ff_c.get(g, 0):,.0f}", f"{ff_a.get(g, 0):,.1f}", f"{gc[g]:,.0f}", f"{a:,.1f}"]
            for g, a in ga.most_common(50)]
    lines += ["Register groups with the logic that they reach first", "----------------------------------------------------",
              "",
              "The 50 largest: each group's flops, and its flops with the cells whose outputs reach the group first "
              "(shared out equally where they reach several), in the final database.", "",
              table(rows, ["register group", "flops", "flop um2", "cells", "um2 with logic"]), ""]

    # Cell masters
    ma = collections.Counter()
    mc = collections.Counter()
    for name, (master, a, _, _) in final_insts.items():
        if kind_of(master) in ("macro", "physical"):
            continue
        family = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
        family = re.sub(r"x[0-9p]+[a-z]?$", "", family)
        ma[family] += a
        mc[family] += 1
    rows = [[f, f"{mc[f]:,}", f"{a:,.1f}", f"{100 * a / std_final:.1f}"] for f, a in ma.most_common(25)]
    lines += ["By cell family", "--------------", "", table(rows, ["family", "cells", "um2", "% of final"]), ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"area_report: {std_final:,.1f} um2 of standard cells in the final database, written to {args.out}")


if __name__ == "__main__":
    main()
