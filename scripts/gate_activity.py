#!/usr/bin/env python3
"""Gate-level activity of the workload's peak window"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

from liberty_models import ModelError, netlist_masters, write_models

WRAPPER = "scripts/gate_activity_tb.sv"
CLOCK_GATE_MODEL = "scripts/clock_gates.sv"
MACRO_MODELS = "sim/*.sv"
BENCH_PLUSARGS = ["+test=workload", "+period_ns=1"]
BUILD_TIMEOUT_SECONDS = 1800
RUN_TIMEOUT_SECONDS = 1800
MIN_COVERAGE = 0.95
STARTED = time.time()

# The power scripts source the file and take the activities from the pins' and ports' names in the database
APPLY = r"""
# Set the activity of every named pin and port
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($name)
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_input_port_activity $port {*}$::so::activity($name)
    }
}
"""


def fail(message):
    print(f"gate_activity: FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"gate_activity: [{time.time() - STARTED:5.0f} s] {message}", flush=True)


def read_netlist(path, top):
    """Ports of the top module as (name, msb, lsb), and its instances as (name, master)"""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^\s*module\s+{top}\b", text, re.M)
    if not start:
        fail(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"{path}: module {top} has no endmodule")
    ports = []
    instances = []
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if declaration:
            if declaration.group(2) is None:
                ports.append((declaration.group(4), None, None))
            else:
                ports.append((declaration.group(4), int(declaration.group(2)), int(declaration.group(3))))
            continue
        instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", statement)
        if instance and instance.group(1) not in ("wire", "assign", "reg", "supply0", "supply1"):
            instances.append((instance.group(2).lstrip("\\"), instance.group(1)))
    return ports, instances


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb <= msb else -1
    return [f"{name}[{index}]" for index in range(lsb, msb + step, step)]


def model_pins(sources, work_dir):
    """Pin names of every model module, buses split into bits, from the preprocessed sources"""
    result = subprocess.run(["verilator", "-E", "-P"] + sources, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"verilator could not preprocess the models: {result.stderr.strip()[-300:]}")
    with open(os.path.join(work_dir, "models_preprocessed.sv"), "w") as handle:
        handle.write(result.stdout)
    pins = {}
    for module, header in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", result.stdout, re.S):
        names = []
        for _, msb, lsb, name in re.findall(
                r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", header):
            names += bits(name, int(msb) if msb else None, int(lsb) if lsb else None)
        pins[module] = names
    return pins


def read_saif(path, scope):
    """(T1, TC) of each signal directly in scope (key: name) or in its instances (key: instance.name), and the
    time unit in seconds and the duration"""
    activity = {}
    unit = None
    duration = None
    stack = []
    depth = len(scope)
    entry = re.compile(r"\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                stack.append(stripped[10:])
                continue
            if stripped == "(NET":
                stack.append(None)
                continue
            if stripped == ")":
                if stack:
                    stack.pop()
                continue
            if stripped.startswith("(TIMESCALE "):
                found = re.match(r"\(TIMESCALE (\d+)\s*(s|ms|us|ns|ps|fs)\)", stripped)
                if found:
                    unit = int(found.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12,
                                                  "fs": 1e-15}[found.group(2)]
                continue
            if stripped.startswith("(DURATION "):
                duration = int(stripped[10:-1])
                continue
            if not stack or stack[-1] is not None:
                continue
            instances = stack[:-1]
            if len(instances) < depth or instances[:depth] != scope or len(instances) > depth + 1:
                continue
            match = entry.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            if len(instances) == depth + 1:
                name = f"{instances[depth]}.{name}"
            activity[name] = (int(match.group(2)), int(match.group(3)))
    if unit is None or duration is None:
        fail(f"{path} has no TIMESCALE or DURATION")
    return activity, unit, duration


def relay(process, log_path, tag, lines):
    """Copy a simulation's output to its log, echoing the bench's figures and the wrapper's progress"""
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("gate_activity:", "FIGURE", "BENCH")):
                text = line.rstrip("\n").removeprefix("gate_activity: ")
                progress(f"{tag}: {text}")


def simulate(runs):
    """Start the given simulations together and wait for all; returns each one's exit code and output lines"""
    started = []
    for tag, command, log_path in runs:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = []
        reader = threading.Thread(target=relay, args=(process, log_path, tag, lines))
        reader.start()
        started.append((tag, process, reader, lines, log_path))
    results = {}
    for tag, process, reader, lines, log_path in started:
        try:
            code = process.wait(timeout=RUN_TIMEOUT_SECONDS)
        except subprocess.TimeoutExpired:
            for _, other, _, _, _ in started:
                other.kill()
            fail(f"the {tag} simulation took over {RUN_TIMEOUT_SECONDS} s, see {log_path}")
        reader.join()
        results[tag] = (code, lines, log_path)
    return results


def tcl_key(name):
    return re.sub(r'([\[\]$"\\])', r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Gate-level activity of the workload's peak window")
    parser.add_argument("netlist")
    parser.add_argument("work_dir")
    parser.add_argument("activity", help="activity file to write, in the form that scripts/clock_power.tcl reads")
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    if not os.path.exists(arguments.netlist):
        fail(f"{arguments.netlist} does not exist")
    work_dir = arguments.work_dir
    os.makedirs(work_dir, exist_ok=True)
    if os.path.exists(arguments.activity):
        os.remove(arguments.activity)

    # Find the bench, its data and the models
    with open(arguments.design) as handle:
        design = json.load(handle)
    top = design["top"]
    bench = design["bench"]
    missing = [path for path in bench["files"] + bench.get("data", []) + [WRAPPER, CLOCK_GATE_MODEL]
               if not os.path.exists(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    macro_models = sorted(glob.glob(MACRO_MODELS))
    if not macro_models:
        fail(f"no macro models match {MACRO_MODELS}")

    # Read the netlist
    progress(f"reading {arguments.netlist}")
    ports, instances = read_netlist(arguments.netlist, top)
    progress(f"{len(instances)} cells, {len(ports)} ports")

    # Write the cell models and list every model's pins
    models = os.path.join(work_dir, "cells.v")
    try:
        count = write_models(netlist_masters(arguments.netlist), models)
    except (ModelError, OSError) as error:
        fail(str(error))
    progress(f"{count} cell models from Liberty in {models}")
    pins = model_pins([models, CLOCK_GATE_MODEL] + macro_models, work_dir)
    unknown = sorted({master for _, master in instances if master not in pins})
    if unknown:
        fail(f"no model for {', '.join(unknown[:10])}")

    # Keep the wrapper's and the bench's own signals out of the trace. Turning a file's tracing off would also
    # drop every instance declared in it, the netlist included.
    control = os.path.join(work_dir, "trace.vlt")
    with open(control, "w") as handle:
        handle.write("`verilator_config\n")
        handle.write('tracing_off -scope "gate_activity_tb" -levels 1\n')
        handle.write('tracing_off -scope "gate_activity_tb.bench" -levels 1\n')

    # Build the simulation
    object_dir = os.path.join(work_dir, "obj")
    binary = os.path.join(object_dir, "gate_activity")
    includes = [f"-I{folder}" for folder in bench.get("inc", []) + design.get("inc", [])]
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", "4",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--top-module", "gate_activity_tb", "-Mdir", object_dir, "-o", "gate_activity"] + includes + [
               control, WRAPPER] + bench["files"] + [CLOCK_GATE_MODEL, models, arguments.netlist] + macro_models
    progress("building with verilator")
    with open(os.path.join(work_dir, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_SECONDS)
        except subprocess.TimeoutExpired:
            fail(f"verilator took over {BUILD_TIMEOUT_SECONDS} s")
    if result.returncode != 0 or not os.path.exists(binary):
        fail(f"verilator could not build the simulation, see {work_dir}/build.log")
    progress("built")

    # Run the whole workload for the pass and the peak window
    results = simulate([("workload", [binary] + BENCH_PLUSARGS, os.path.join(work_dir, "workload.log"))])
    code, lines, log_path = results["workload"]
    figures = dict(re.findall(r"^FIGURE (peak_from_ns|peak_to_ns) (\d+)$", "\n".join(lines), re.M))
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        fail(f"the bench failed on {arguments.netlist} ({failures[0]}), see {log_path}")
    if code != 0:
        fail(f"the simulation stopped with exit {code}, see {log_path}")
    if "BENCH PASS" not in lines:
        fail(f"the bench did not pass on {arguments.netlist}, see {log_path}")
    if len(figures) != 2:
        fail(f"the bench printed no peak window, see {log_path}")
    window_from = int(figures["peak_from_ns"])
    window_to = int(figures["peak_to_ns"])
    if not 1 <= window_from < window_to:
        fail(f"the peak window {window_from} to {window_to} ns is empty")
    progress(f"workload passed, peak window {window_from} to {window_to} ns")

    # Count the window, and in parallel take each signal's value at its start. The trace's first dump counts a
    # transition for every signal that is high when it opens; the start run gives those values, since its count
    # of transitions is odd exactly where the signal is high at its close.
    window_saif = os.path.join(work_dir, "window.saif")
    start_saif = os.path.join(work_dir, "start.saif")
    for path in (window_saif, start_saif):
        if os.path.exists(path):
            os.remove(path)
    runs = []
    for tag, open_ns, close_ns, saif in (("window", window_from, window_to, window_saif),
                                         ("start", window_from - 1, window_from, start_saif)):
        counting = [f"+activity_open_ns={open_ns}", f"+activity_close_ns={close_ns}", f"+activity_saif={saif}"]
        runs.append((tag, [binary] + BENCH_PLUSARGS + counting, os.path.join(work_dir, f"{tag}.log")))
    results = simulate(runs)
    for tag, (code, lines, log_path) in results.items():
        failures = [line for line in lines if line.startswith("BENCH FAIL")]
        if failures:
            fail(f"the bench failed in the {tag} simulation ({failures[0]}), see {log_path}")
        if code != 0:
            fail(f"the {tag} simulation stopped with exit {code}, see {log_path}")
        if not any(line.startswith("gate_activity: counting stopped") for line in lines):
            fail(f"the {tag} simulation ended before its counting did, see {log_path}")
    progress("window counted")

    # Read both counts under the netlist's top
    scope = ["gate_activity_tb", "bench", "dut"]
    window, unit, duration = read_saif(window_saif, scope)
    start, _, _ = read_saif(start_saif, scope)
    window_units = round((window_to - window_from) * 1e-9 / unit)
    if duration != round(window_to * 1e-9 / unit):
        fail(f"{window_saif} ends at {duration} units, not at {window_to} ns")
    progress(f"{len(window)} signals counted")

    # Write the density and duty of every port and pin, under a temporary name until the coverage is judged
    names = [bit for name, msb, lsb in ports for bit in bits(name, msb, lsb)]
    names += [f"{instance}.{pin}" for instance, master in instances for pin in pins[master]]
    seconds = (window_to - window_from) * 1e-9
    written = 0
    unnamed = []
    partial = f"{arguments.activity}.partial"
    with open(partial, "w") as handle:
        for name in names:
            if name not in window or name not in start:
                unnamed.append(name)
                continue
            high, transitions = window[name]
            transitions -= start[name][1] % 2
            if high > window_units or transitions < 0:
                fail(f"{name} counts {transitions} transitions and {high} units high in a window of {window_units}")
            value = f"{transitions / seconds:g} {high / window_units:g}"
            handle.write(f'set "::so::activity({tcl_key(name)})" {{{value}}}\n')
            written += 1
        handle.write(APPLY)

    # Judge the coverage
    if unnamed:
        progress(f"{len(unnamed)} ports and pins without a count, e.g. {', '.join(unnamed[:5])}")
    if written < MIN_COVERAGE * len(names):
        fail(f"only {written} of {len(names)} ports and pins have an activity ({100 * written / len(names):.1f}%)")
    os.replace(partial, arguments.activity)
    progress(f"wrote {arguments.activity}")
    progress(f"PASS window {window_from} to {window_to} ns, {written} of {len(names)} ports and pins "
             f"({time.time() - STARTED:.0f} s)")


if __name__ == "__main__":
    main()
