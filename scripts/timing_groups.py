#!/usr/bin/env python3
"""Group the failing endpoints that scripts/timing_groups.tcl lists: by unit, by start and end register groups, with
a slack histogram and the logic depth of each group's worst path. A listing without its header or with a line that
does not parse fails."""
import collections
import re
import sys


def group(pin):
    """Register or port group of a pin: the instance name with bit indices as [*], the pin dropped."""
    name = pin.replace("\\", "")
    if "/" in name:
        name = name.rsplit("/", 1)[0]
    return re.sub(r"\[\d+\]", "[*]", name)


def unit(pin):
    name = pin.replace("\\", "").split("/")[0]
    return name.split(".")[0] if "." in name else "(ports and top)"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: timing_groups.py LISTING")
    lines = open(sys.argv[1]).read().splitlines()
    if len(lines) < 2 or not lines[0].startswith("# mode ") or not lines[-1].startswith("# worst "):
        sys.exit(f"timing_groups: {sys.argv[1]} has no header or no closing line")
    ends = []
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"timing_groups: line {number} does not parse: {line}")
        ends.append((float(fields[0]), int(fields[1]), fields[2], fields[3]))
    count = int(re.search(r"endpoints (\d+)", lines[0]).group(1))
    if count != len(ends):
        sys.exit(f"timing_groups: header counts {count} endpoints, listing has {len(ends)}")

    print(lines[0][2:])
    print(lines[-1][2:])
    print(f"failing endpoints: {len(ends)}; total negative slack {sum(e[0] for e in ends if e[0] < 0):.1f} ps")

    print("\nSlack histogram (ps, 10 ps bins)")
    bins = collections.Counter(int((e[0] // 10) * 10) for e in ends)
    for low in sorted(bins):
        print(f"  {low:6d} to {low + 10:6d}  {bins[low]:6d}")

    print("\nBy unit of the endpoint: endpoints, worst slack, total negative slack")
    units = collections.defaultdict(list)
    for e in ends:
        units[unit(e[3])].append(e[0])
    for name, slacks in sorted(units.items(), key=lambda item: min(item[1])):
        print(f"  {name:24s} {len(slacks):6d} {min(slacks):8.1f} {sum(slacks):10.1f}")

    print("\nBy start and end groups: endpoints, worst slack, logic depth of the worst path, start -> end")
    pairs = collections.defaultdict(list)
    for e in ends:
        pairs[(group(e[2]), group(e[3]))].append(e)
    for (start, end), members in sorted(pairs.items(), key=lambda item: min(m[0] for m in item[1])):
        worst = min(members, key=lambda m: m[0])
        print(f"  {len(members):6d} {worst[0]:8.1f} {worst[1]:3d}  {start} -> {end}")


if __name__ == "__main__":
    main()
