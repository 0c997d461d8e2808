#!/usr/bin/env python3
"""Write the start of sign-off's [frozen] check for a drop-in replacement: the die area, the rows (the core), the
pins and the macros of a final DEF, with no standard cell, net or wire. Sign-off reads a start only if it holds a
cell, and the macros are the floorplan's part of the layout. A DEF without those sections, with a pin that is not
placed or without a macro that MACRO_PATTERN matches, fails.

usage: frozen_start.py FINAL_DEF OUT_DEF MACRO_PATTERN DESCRIPTION
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    source, target, macro_pattern, description = sys.argv[1:]
    macro = re.compile(macro_pattern)
    macros = []
    in_components = False
    header = []
    rows = []
    pins = []
    die = None
    in_pins = False
    declared = None
    with open(source) as handle:
        for line in handle:
            if in_components:
                fields = line.split()
                if line.startswith("END COMPONENTS"):
                    in_components = False
                elif len(fields) > 2 and fields[0] == "-" and macro.fullmatch(fields[2]):
                    if not line.rstrip().endswith(";"):
                        sys.exit(f"frozen_start: the macro entry does not end on its line: {line.strip()}")
                    macros.append(line)
                continue
            if in_pins:
                pins.append(line)
                if line.startswith("END PINS"):
                    in_pins = False
                continue
            if line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS")):
                header.append(line)
            elif line.startswith("DIEAREA"):
                die = line
            elif line.startswith("ROW "):
                rows.append(line)
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("PINS "):
                declared = int(line.split()[1])
                pins.append(line)
                in_pins = True
            elif line.startswith(("BLOCKAGES", "SPECIALNETS", "NETS ")):
                break
    if len(header) != 5 or die is None or not rows or declared is None or in_pins:
        sys.exit(f"frozen_start: {source} lacks its header, DIEAREA, ROW or a complete PINS section")
    if not macros:
        sys.exit(f"frozen_start: no component of {source} has a master that {macro_pattern} matches")
    names = [line.split()[1] for line in pins if line.lstrip().startswith("- ")]
    if len(names) != declared:
        sys.exit(f"frozen_start: PINS declares {declared} pins and lists {len(names)}")
    placed = sum(1 for line in pins if re.search(r"\+ (FIXED|PLACED) \(", line))
    if placed != declared:
        sys.exit(f"frozen_start: {declared - placed} pins are not placed")
    with open(target, "w") as handle:
        handle.write(f"# Written by scripts/frozen_start.py from {description}: die area, rows, macros and pins.\n")
        handle.write("# Sign-off's [frozen] check compares the final layout's outline, pins and pin order with it.\n")
        handle.writelines(header)
        handle.write(die)
        handle.writelines(rows)
        handle.write(f"COMPONENTS {len(macros)} ;\n")
        handle.writelines(macros)
        handle.write("END COMPONENTS\n")
        handle.writelines(pins)
        handle.write("END DESIGN\n")
    print(f"frozen_start: {target}: {len(rows)} rows, {len(macros)} macros, {declared} pins")


if __name__ == "__main__":
    main()
