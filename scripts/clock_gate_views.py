#!/usr/bin/env python3
"""Sequential-cell Liberty whose clock gates pass the clock when an enable is held at 1

The kit's integrated clock gates (ICG*) have three timing groups from CLK to GCLK: one without a condition, with
rise and fall tables, and two falling-edge groups with the conditions "(ENA) + (!ENA * SE)" and "(!ENA * !SE)".
OpenSTA sets a pin pair's unconditional group aside once one of its conditional groups holds under case analysis.
With ENA or SE held at 1 (scan_en in the scan shift mode) the first condition holds, only a falling-edge group is
left, and every register behind the gate gets no rising clock arrival. This copy drops the conditions of the
CLK-to-GCLK groups, so that all three stay in force in every mode; delays and every other group are the kit's.

The project's clock script reads this copy; the flow and sign-off read the kit's Liberty.
"""

import gzip
import re
import sys

USAGE = "usage: clock_gate_views.py SOURCE TARGET"


class ViewError(Exception):
    pass


def group_end(text, opening):
    """Index just past the brace that closes the one at opening"""
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ViewError("unbalanced braces")


def strip_conditions(text):
    """The Liberty text with the conditions of every clock gate's CLK-to-GCLK timing groups dropped"""
    result = []
    position = 0
    gates = 0
    groups = 0
    for cell in re.finditer(r"^\s*cell\s*\(\s*(ICG\w+)\s*\)\s*\{", text, re.M):
        start = cell.end() - 1
        if start < position:
            raise ViewError(f"cell {cell.group(1)} lies inside another group")
        end = group_end(text, start)
        body = text[start:end]
        pin = re.search(r"\bpin\s*\(\s*GCLK\s*\)\s*\{", body)
        if not pin:
            raise ViewError(f"{cell.group(1)} has no GCLK pin")
        pin_start = pin.end() - 1
        pin_end = group_end(body, pin_start)
        pin_body = body[pin_start:pin_end]
        pieces = []
        cursor = 0
        found = 0
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
            timing_start = timing.end() - 1
            timing_end = group_end(pin_body, timing_start)
            timing_body = pin_body[timing_start:timing_end]
            if not re.search(r'\brelated_pin\s*:\s*"?CLK"?\s*;', timing_body):
                continue
            stripped = re.sub(r'^[ \t]*(when|sdf_cond)\s*:\s*"[^"]*"\s*;[ \t]*\n', "", timing_body, flags=re.M)
            if stripped != timing_body:
                found += 1
            pieces.append(pin_body[cursor:timing_start])
            pieces.append(stripped)
            cursor = timing_end
        pieces.append(pin_body[cursor:])
        if found != 2:
            raise ViewError(f"{cell.group(1)}: expected two conditional CLK-to-GCLK groups, found {found}")
        body = body[:pin_start] + "".join(pieces) + body[pin_end:]
        result.append(text[position:start])
        result.append(body)
        position = end
        gates += 1
        groups += found
    result.append(text[position:])
    if not gates:
        raise ViewError("no clock gate cell (ICG*) found")
    return "".join(result), gates, groups


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    source, target = sys.argv[1:]
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as handle:
        text = handle.read()
    try:
        stripped, gates, groups = strip_conditions(text)
    except ViewError as error:
        sys.exit(f"clock_gate_views: FAIL {source}: {error}")
    with open(target, "w") as handle:
        handle.write(f"/* Written by scripts/clock_gate_views.py from {source}: conditions of the clock gates' "
                     f"CLK-to-GCLK timing groups dropped */\n")
        handle.write(stripped)
    print(f"clock_gate_views: {target}: {gates} clock gates, {groups} conditional CLK-to-GCLK groups made unconditional")


if __name__ == "__main__":
    main()
