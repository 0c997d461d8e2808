#!/usr/bin/env python3
"""Reset from an unknown state in four-state simulation"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

from liberty_models import ModelError, netlist_masters, write_models

TESTBENCH = "scripts/reset_x_tb.sv"
CLOCK_GATE_MODEL = "scripts/clock_gates.sv"
MACRO_MODELS = "sim/*.sv"
TIMEOUT_SECONDS = 1200


def fail(message):
    print(f"reset_x: FAIL {message}", flush=True)
    sys.exit(1)


def compile_design(sources, top, output):
    """Icarus build; returns the error lines"""
    command = ["iverilog", "-g2012", "-o", output, "-s", top] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if "error" in line.lower() or "Unknown module" in line]
    if result.returncode != 0 and not errors:
        errors = [f"iverilog stopped with exit {result.returncode}"]
    return errors


def convert(source, work_dir):
    """A module that Icarus can't elaborate, written again as plain Verilog by Yosys"""
    module = os.path.splitext(os.path.basename(source))[0]
    output = os.path.join(work_dir, f"{module}.v")
    script = f"read_slang {source} --top {module}; proc; bwmuxmap; bmuxmap; demuxmap; opt_clean; write_verilog -noattr {output}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.exists(output):
        fail(f"yosys could not convert {source}: {result.stderr.strip()[-300:]}")
    return output


def main():
    parser = argparse.ArgumentParser(description="Reset from an unknown state in four-state simulation")
    parser.add_argument("work_dir")
    parser.add_argument("--design", default="design.json", help="RTL files and top, when no netlist is given")
    parser.add_argument("--netlist", help="a gate-level netlist of the top in place of the RTL")
    parser.add_argument("--replace", action="append", default=[],
                        help="an RTL file that replaces the design's file of the same name")
    arguments = parser.parse_args()
    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    work_dir = arguments.work_dir
    os.makedirs(work_dir, exist_ok=True)
    started = time.time()

    # Collect the sources: RTL with its replacements, or the netlist with its cell models
    macro_models = sorted(glob.glob(MACRO_MODELS))
    if not macro_models:
        fail(f"no macro models match {MACRO_MODELS}")
    if arguments.netlist:
        if not os.path.exists(arguments.netlist):
            fail(f"{arguments.netlist} does not exist")
        models = os.path.join(work_dir, "cells.v")
        try:
            count = write_models(netlist_masters(arguments.netlist), models)
        except (ModelError, OSError) as error:
            fail(str(error))
        print(f"reset_x: netlist {arguments.netlist}, {count} cell models from Liberty", flush=True)
        design = [models, arguments.netlist]
    else:
        with open(arguments.design) as handle:
            description = json.load(handle)
        design = list(description["files"])
        for replacement in arguments.replace:
            names = [os.path.basename(source) for source in design]
            if os.path.basename(replacement) not in names:
                fail(f"{replacement} replaces no file of {arguments.design}")
            design[names.index(os.path.basename(replacement))] = replacement
            print(f"reset_x: {replacement} replaces the design's file", flush=True)
        missing = [source for source in design if not os.path.exists(source)]
        if missing:
            fail(f"missing sources {', '.join(missing)}")
        print(f"reset_x: RTL of {arguments.design}, {len(design)} files", flush=True)

    # Build with Icarus. An RTL file that Icarus can't elaborate is converted by Yosys, whose multiplexers give X
    # where the RTL's if statements would pick a branch, so the conversion adds X rather than hides it.
    output = os.path.join(work_dir, "reset_x.vvp")
    sources = [TESTBENCH] + design + [CLOCK_GATE_MODEL] + macro_models
    errors = compile_design(sources, "reset_x_tb", output)
    failing = sorted({match.group(1) for line in errors
                      for match in [re.match(r"([^:\s]+\.sv):\d+:", line)] if match and match.group(1) in design})
    if errors and failing and not arguments.netlist:
        for source in failing:
            print(f"reset_x: Icarus cannot elaborate {source}, which is converted by Yosys:", flush=True)
            for line in errors:
                if line.startswith(source):
                    print(f"reset_x:   {line}", flush=True)
            sources[sources.index(source)] = convert(source, work_dir)
        errors = compile_design(sources, "reset_x_tb", output)
    if errors:
        for line in errors[:20]:
            print(f"reset_x:   {line}", flush=True)
        fail("Icarus could not build the simulation")
    print(f"reset_x: built in {time.time() - started:.0f} s", flush=True)

    # Run from the all-X start
    try:
        result = subprocess.run(["vvp", "-n", output], capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"the simulation took over {TIMEOUT_SECONDS} s")
    simulation = result.stdout + result.stderr
    with open(os.path.join(work_dir, "simulation.log"), "w") as log:
        log.write(simulation)
    for line in simulation.splitlines():
        if line.startswith("reset_x: "):
            print(line, flush=True)
    done = re.search(r"reset_x: simulation done, (\d+) outputs X after reset", simulation)
    if not done or result.returncode != 0:
        fail(f"the simulation stopped early (exit {result.returncode}), see {work_dir}/simulation.log")
    seconds = time.time() - started
    if int(done.group(1)):
        fail(f"{done.group(1)} control outputs X after both resets ({seconds:.0f} s)")
    print(f"reset_x: PASS every control output known from the end of both resets on ({seconds:.0f} s)", flush=True)


if __name__ == "__main__":
    main()
