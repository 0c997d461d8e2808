#!/usr/bin/env python3
"""Picture of the spare cells"""
import argparse
import sys

from ir_report import Canvas

SCALE = 4
CORE = (236, 236, 236)
MACRO = (150, 150, 150)
CROWDED = (250, 190, 120)
REGION = (40, 150, 60)
BASE = (40, 80, 200)
DENSE = (200, 40, 40)
USED = (0, 0, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the spare stage's report (5_3_spares.txt)")
    parser.add_argument("picture")
    parser.add_argument("--used", help="the metal-only change's list of spares used")
    args = parser.parse_args()

    # Read the report
    core = None
    regions, crowded, macros, clusters = [], [], [], []
    for line in open(args.report):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "core":
            core = [float(value) for value in fields[1:5]]
        elif fields[0] == "region":
            regions.append([float(value) for value in fields[2:6]])
        elif fields[0] == "crowded":
            crowded.append([float(value) for value in fields[1:5]])
        elif fields[0] == "macro":
            macros.append([float(value) for value in fields[1:5]])
        elif fields[0] == "cluster":
            clusters.append((fields[1], float(fields[2]), float(fields[3]), fields[4]))
        else:
            sys.exit(f"spare_map: FAIL unknown line: {line.strip()}")
    if core is None or not clusters:
        sys.exit("spare_map: FAIL the report has no core or no cluster")
    used = set()
    if args.used:
        for line in open(args.used).readlines()[1:]:
            used.add(line.split()[0].rsplit("_", 2)[0])

    # Draw the core with y upward
    width = round((core[2] + core[0]) * SCALE)
    height = round((core[3] + core[1]) * SCALE)
    canvas = Canvas(width, height)

    def box(x1, y1, x2, y2, color, filled=True):
        left, right = round(x1 * SCALE), round(x2 * SCALE)
        top, bottom = height - round(y2 * SCALE), height - round(y1 * SCALE)
        if filled:
            canvas.fill(left, top, right, bottom, color)
        else:
            canvas.outline(left, top, right, bottom, color)

    box(*core, CORE)
    for tile in crowded:
        box(*tile, CROWDED)
    for macro in macros:
        box(*macro, MACRO)
    for region in regions:
        box(*region, REGION, filled=False)
    for name, x, y, kind in clusters:
        color = USED if name in used else (DENSE if kind == "dense" else BASE)
        box(x - 1.5, y - 1.5, x + 1.5, y + 1.5, color)
    canvas.save(args.picture)
    print(f"spare_map: {len(clusters)} clusters, {len(used)} with spares used, {len(crowded)} crowded tiles, "
          f"written to {args.picture}")


if __name__ == "__main__":
    main()
