#!/usr/bin/env python3
"""Power targets against a sign-off run's figures.

The sign-off command measures the block's power at the peak workload at TT with the final parasitics and reports it
by group in its report.json; it judges no limit on it. This check holds the clock network and the block's total to
the targets that the caller gives (flow/checks.mk: at 1.0 GHz, 8.67 mW for the clock network and 37.7 mW for the
block), so that a saving is not paid back in another group. It prints every group, and fails on a missing figure.
"""

import argparse
import json
import sys

GROUPS = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--clock-mw", type=float, required=True, help="most clock network power, mW")
    parser.add_argument("--total-mw", type=float, required=True, help="most total power, mW")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"check_power: FAIL cannot read the figures of {args.report}: {error}")
    missing = [name for name in GROUPS if not isinstance(figures.get(name), (int, float))]
    if missing:
        sys.exit(f"check_power: FAIL {args.report} has no figure {', '.join(missing)}")
    for name in GROUPS:
        print(f"check_power: {name} {figures[name]:.3f}")
    failed = False
    if figures["clock_power_mw"] > args.clock_mw:
        print(f"check_power: FAIL clock network power {figures['clock_power_mw']:.3f} mW is over {args.clock_mw} mW")
        failed = True
    if figures["power_mw"] > args.total_mw:
        print(f"check_power: FAIL total power {figures['power_mw']:.3f} mW is over {args.total_mw} mW")
        failed = True
    if failed:
        sys.exit(1)
    print(f"check_power: PASS clock network {figures['clock_power_mw']:.3f} mW (at most {args.clock_mw}), "
          f"total {figures['power_mw']:.3f} mW (at most {args.total_mw})")


if __name__ == "__main__":
    main()
