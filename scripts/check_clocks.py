#!/usr/bin/env python3
"""Clock trees at the slow, typical and fast corners in every mode"""

import concurrent.futures
import math
import os
import re
import statistics
import subprocess
import sys
import tomllib

USAGE = "usage: check_clocks.py CONFIG ODB WORK_DIR [EXTRA_SDC]"

# Limits of the specification, section Floorplan and clocking, in ps
INSERTION_SS_PS = 350.0
SKEW_PS = 80.0
PORT_OFFSET_PS = 50.0

# Clock slew at every pin of the trees, in ps. The SS figure keeps every pin within 60 ps at TT by the smallest
# SS/TT slew ratio, which each run prints. Tree buffer inputs at the end of long wires slow down by about 1% from TT
# to SS, because the wire sets their slew and the parasitics are the same at every corner, so SS stays at 60 ps.
CLOCK_SLEW_SS_PS = 60.0
CLOCK_SLEW_PS = {"ss": CLOCK_SLEW_SS_PS, "tt": 60.0, "ff": 60.0}

# Ratio of SS to TT slew over the pins slower than this at TT
RATIO_FLOOR_PS = 30.0

# A clock net that drives more pins than this has no tree below it
TREE_FANOUT = 256

CORNERS = ("ss", "tt", "ff")

# A session on the routed database holds about 2 GB. Five at once finish the nine sessions in two rounds, as six
# would, in less memory.
SESSIONS_AT_ONCE = 5
TIMEOUT_SECONDS = 1800


def clock_path_limits(sdc_files):
    """The clock-path transition limits that the constraints set: {clock name or '*': ps}"""
    limits = {}
    for path in sdc_files:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0].strip()
            if not line.startswith("set_max_transition") or "-clock_path" not in line:
                continue
            value = re.search(r"set_max_transition\s+(?:-\S+\s+)*([\d.]+)", line)
            if not value:
                raise ValueError(f"{path}: cannot read the limit in '{line}'")
            if "all_clocks" in line:
                names = ["*"]
            else:
                names = re.findall(r"get_clocks\s+\{?([^}\]]+)", line)
                names = " ".join(names).split()
            if not names:
                raise ValueError(f"{path}: cannot read the clocks in '{line}'")
            for name in names:
                limits[name] = min(float(value.group(1)), limits.get(name, float("inf")))
    return limits


def run_session(mode, sdc, corner, odb, spef, work_dir):
    """One OpenROAD session; returns its report path and the problems it met"""
    report = os.path.join(work_dir, f"{mode}_{corner}.txt")
    if os.path.exists(report):
        os.remove(report)
    # CLOCK_SS_LIBS and the like: the corner's Liberty with the clock gates' copies from scripts/clock_gate_views.py
    environment = dict(os.environ, CHECK_ODB=odb, MODE=mode, MODE_SDC=" ".join(sdc), CORNER=corner, CHECK_SPEF=spef,
                       CORNER_LIBS=os.environ.get(f"CLOCK_{corner.upper()}_LIBS", ""), CLOCK_REPORT=report)
    if not environment["CORNER_LIBS"]:
        return report, [f"no Liberty for {corner}: CLOCK_{corner.upper()}_LIBS is empty"]
    command = ["openroad", "-no_init", "-exit", "scripts/check_clocks.tcl"]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        return report, [f"openroad could not run: {error}"]
    output = result.stdout + result.stderr
    with open(os.path.join(work_dir, f"{mode}_{corner}.log"), "w") as log:
        log.write(output)
    problems = [line.strip() for line in output.splitlines() if "ERROR" in line or line.startswith("Error")]
    if result.returncode != 0 or "check_clocks: done" not in output:
        problems.append(f"openroad stopped early (exit {result.returncode}), see {work_dir}/{mode}_{corner}.log")
    return report, problems


def read_report(path):
    """Sinks, other input pins of the network, port registers and the largest fanout of one session"""
    sinks = []
    pins = []
    ports = set()
    fanout = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] in ("sink", "pin"):
                _, clock, name, role, held, arrival, slew = fields
                entry = (clock, name, role, held == "1", float(arrival), float(slew))
                (sinks if fields[0] == "sink" else pins).append(entry)
            elif fields[0] == "driver":
                continue
            elif fields[0] == "port":
                ports.add(fields[2])
            elif fields[0] == "fanout":
                fanout = (fields[1], int(fields[2])) if len(fields) == 3 else ("", int(fields[1]))
            else:
                raise ValueError(f"{path}: unread line '{line.strip()}'")
    if fanout is None:
        raise ValueError(f"{path}: no fanout line")
    return sinks, pins, ports, fanout


def judge(mode, corner, sinks, pins, ports, fanout, slew_limits):
    """Lines to print and the failures of one mode at one corner"""
    label = f"{mode} {corner}"
    lines = []
    failures = []
    net, largest = fanout
    if largest > TREE_FANOUT:
        failures.append(f"{label}: no clock tree, {net} drives {largest} pins")
    for clock in sorted({sink[0] for sink in sinks}):
        mine = [sink for sink in sinks if sink[0] == clock]
        timed = [sink for sink in mine if abs(sink[4]) != float("inf")]
        held = [sink for sink in mine if sink[3]]
        lost = [sink for sink in mine if abs(sink[4]) == float("inf")]
        data = [sink for sink in mine if sink[2] == "data"]
        registers = [sink for sink in timed if sink[2] in ("flop", "macro")]
        counts = {role: sum(1 for sink in mine if sink[2] == role) for role in ("flop", "macro", "gate")}
        lines.append(f"{label} {clock}: {len(mine)} sinks ({counts['flop']} flops, {counts['macro']} macro clock pins, "
                     f"{counts['gate']} clock gates)")
        if held:
            lines.append(f"{label} {clock}: {len(held)} sinks behind clock gates held open by case analysis, "
                         f"{sum(1 for sink in held if abs(sink[4]) != float('inf'))} of them with an arrival")
        if lost:
            failures.append(f"{label} {clock}: {len(lost)} of {len(mine)} sinks get no clock arrival, such as {lost[0][1]}")
        if data:
            lines.append(f"{label} {clock}: {len(data)} register data pins on the clock network, such as {data[0][1]}")
        if not registers:
            failures.append(f"{label} {clock}: no register has a clock arrival")
            continue

        # Insertion to every timed sink, skew and mean over the registers
        latest = max(timed, key=lambda sink: sink[4])
        earliest = min(timed, key=lambda sink: sink[4])
        mean = statistics.mean(sink[4] for sink in registers)
        skew = max(sink[4] for sink in registers) - min(sink[4] for sink in registers)
        lines.append(f"{label} {clock}: insertion {earliest[4]:.1f} to {latest[4]:.1f} ps ({latest[1]}), "
                     f"register mean {mean:.1f} ps, skew {skew:.1f} ps")
        if corner == "ss" and latest[4] > INSERTION_SS_PS:
            over = sum(1 for sink in timed if sink[4] > INSERTION_SS_PS)
            failures.append(f"{label} {clock}: insertion {latest[4]:.1f} ps at {latest[1]} is over {INSERTION_SS_PS:.0f} ps "
                            f"({over} of {len(timed)} sinks over)")
        if skew > SKEW_PS:
            failures.append(f"{label} {clock}: skew {skew:.1f} ps is over {SKEW_PS:.0f} ps")

        # Port registers against the mean
        at_ports = [sink for sink in registers if sink[1] in ports]
        if at_ports:
            farthest = max(at_ports, key=lambda sink: abs(sink[4] - mean))
            offset = abs(farthest[4] - mean)
            over = sum(1 for sink in at_ports if abs(sink[4] - mean) > PORT_OFFSET_PS)
            lines.append(f"{label} {clock}: {len(at_ports)} port registers, farthest {offset:.1f} ps from the mean "
                         f"({farthest[1]} at {farthest[4]:.1f} ps)")
            if offset > PORT_OFFSET_PS:
                failures.append(f"{label} {clock}: {over} of {len(at_ports)} port registers are over {PORT_OFFSET_PS:.0f} ps "
                                f"from the mean, {farthest[1]} by {offset:.1f} ps")
        else:
            lines.append(f"{label} {clock}: no port registers")

    # Slew at every input pin of the trees, sinks included
    network = sinks + pins
    limit = CLOCK_SLEW_PS[corner]
    for clock in sorted({pin[0] for pin in network}):
        mine = [pin for pin in network if pin[0] == clock]
        worst = max(mine, key=lambda pin: pin[5])
        over = [pin for pin in mine if pin[5] > limit]
        lines.append(f"{label} {clock}: clock slew at most {worst[5]:.1f} ps at {worst[1]} ({worst[2]}), "
                     f"{len(over)} of {len(mine)} tree pins over {limit:g} ps")
        if over:
            failures.append(f"{label} {clock}: {len(over)} of {len(mine)} tree pins over the {limit:g} ps clock slew "
                            f"at {corner.upper()}, {worst[1]} at {worst[5]:.1f} ps")

        sdc_limit = slew_limits.get(clock, slew_limits.get("*"))
        if sdc_limit is None:
            continue
        over = [pin for pin in mine if pin[5] > sdc_limit]
        if over:
            failures.append(f"{label} {clock}: {len(over)} clock pins over the SDC's {sdc_limit:g} ps clock-path transition, "
                            f"{worst[1]} at {worst[5]:.1f} ps")
    return lines, failures


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(USAGE)
    config_path, odb, work_dir = sys.argv[1:4]
    extra = sys.argv[4:]
    if not os.path.exists(odb):
        sys.exit(f"check_clocks: FAIL {odb} does not exist")
    with open(config_path, "rb") as handle:
        modes = tomllib.load(handle)["mode"]
    os.makedirs(work_dir, exist_ok=True)

    # Take the SPEF written beside the database unless the database is newer
    spef = os.path.splitext(odb)[0] + ".spef"
    if os.path.exists(spef) and os.path.getmtime(spef) >= os.path.getmtime(odb):
        print(f"check_clocks: parasitics from {spef}", flush=True)
    else:
        spef = ""

    # Read each mode's clock-path transition limits
    plan = []
    limits = {}
    for mode in modes:
        sdc = list(mode["sdc"]) + extra
        missing = [path for path in sdc if not os.path.exists(path)]
        if missing:
            sys.exit(f"check_clocks: FAIL {mode['name']}: missing {', '.join(missing)}")
        try:
            limits[mode["name"]] = clock_path_limits(sdc)
        except ValueError as error:
            sys.exit(f"check_clocks: FAIL {error}")
        if limits[mode["name"]]:
            shown = ", ".join(f"{clock} {value:g} ps" for clock, value in sorted(limits[mode["name"]].items()))
            print(f"check_clocks: {mode['name']}: the SDC limits clock-path transition ({shown})", flush=True)
        else:
            print(f"check_clocks: {mode['name']}: the SDC sets no clock-path transition limit", flush=True)
        for corner in CORNERS:
            plan.append((mode["name"], sdc, corner))

    # Run one session for each mode and corner
    shown = ", ".join(f"{corner.upper()} {CLOCK_SLEW_PS[corner]:g} ps" for corner in CORNERS)
    print(f"check_clocks: clock slew limits {shown}", flush=True)
    print(f"check_clocks: {len(plan)} sessions on {odb}, {SESSIONS_AT_ONCE} at a time", flush=True)
    failures = []
    with concurrent.futures.ThreadPoolExecutor(SESSIONS_AT_ONCE) as pool:
        futures = {pool.submit(run_session, mode, sdc, corner, odb, spef, work_dir): (mode, corner)
                   for mode, sdc, corner in plan}
        results = {}
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future]
            results[(mode, corner)] = future.result()
            print(f"check_clocks: session {mode} {corner} finished", flush=True)
    slews = {}
    for mode, _, corner in plan:
        report, problems = results[(mode, corner)]
        if problems:
            for problem in problems:
                print(f"check_clocks: FAIL {mode} {corner}: {problem}", flush=True)
            failures.extend(f"{mode} {corner}: {problem}" for problem in problems)
            continue
        try:
            sinks, pins, ports, fanout = read_report(report)
        except (OSError, ValueError) as error:
            failures.append(f"{mode} {corner}: {error}")
            continue
        slews[(mode, corner)] = {pin[1]: pin[5] for pin in sinks + pins}
        lines, found = judge(mode, corner, sinks, pins, ports, fanout, limits[mode])
        for line in lines:
            print(f"check_clocks: {line}", flush=True)
        for failure in found:
            print(f"check_clocks: FAIL {failure}", flush=True)
        failures.extend(found)

    # Compare SS with TT slew pin by pin
    smallest = None
    for mode in modes:
        slow = slews.get((mode["name"], "ss"))
        typical = slews.get((mode["name"], "tt"))
        if slow is None or typical is None:
            continue
        ratios = sorted(slow[pin] / typical[pin] for pin in typical if typical[pin] > RATIO_FLOOR_PS and pin in slow)
        if not ratios:
            print(f"check_clocks: {mode['name']}: no tree pin is over {RATIO_FLOOR_PS:g} ps at TT to compare with SS", flush=True)
            continue
        print(f"check_clocks: {mode['name']}: SS/TT clock slew over {len(ratios)} pins above {RATIO_FLOOR_PS:g} ps at TT, "
              f"median {statistics.median(ratios):.3f}, min {ratios[0]:.3f}, max {ratios[-1]:.3f}", flush=True)
        smallest = ratios[0] if smallest is None else min(smallest, ratios[0])
    if smallest is not None:
        print(f"check_clocks: {CLOCK_SLEW_PS['tt']:g} ps at TT is {math.floor(CLOCK_SLEW_PS['tt'] * smallest)} ps at SS "
              f"by the smallest ratio {smallest:.3f}, and the SS limit is {CLOCK_SLEW_SS_PS:g} ps", flush=True)

    print(f"check_clocks: every sink's arrival and slew is in {work_dir}/MODE_CORNER.txt", flush=True)
    if failures:
        print(f"check_clocks: FAIL {len(failures)} problems in {len(plan)} sessions", flush=True)
        sys.exit(1)
    print(f"check_clocks: PASS {len(plan)} sessions within the limits", flush=True)


if __name__ == "__main__":
    main()
