#!/usr/bin/env python3
"""Timing margins of a release against a sign-off run's figures.

Sign-off holds every slack at zero or more. A release must show more: setup at SS of at least --setup-ps in the modes
given (func and mbist, at the core clock), and hold of at least --hold-ps at FF and of zero or more at SS and TT in
every mode that the run reports. The check reads the per-mode and per-corner slack figures of report.json, prints
each, and fails on a missing figure, on a mode without its three corners, or on a margin that is not met.
"""

import argparse
import json
import re
import sys

CORNERS = ("SS", "TT", "FF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--setup-ps", type=float, required=True, help="least setup slack at SS, ps")
    parser.add_argument("--setup-modes", nargs="+", required=True, help="modes whose setup at SS is held")
    parser.add_argument("--hold-ps", type=float, required=True, help="least hold slack at FF, ps")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"check_margins: FAIL cannot read the figures of {args.report}: {error}")
    modes = sorted({match.group(1) for name in figures
                    for match in [re.fullmatch(r"hold_slack_(\w+)_(SS|TT|FF)_ns", name)] if match})
    if not modes:
        sys.exit(f"check_margins: FAIL {args.report} has no hold slack by mode and corner")
    failed = False
    for mode in sorted(set(modes) | set(args.setup_modes)):
        for kind in ("setup", "hold"):
            for corner in CORNERS:
                name = f"{kind}_slack_{mode}_{corner}_ns"
                if not isinstance(figures.get(name), (int, float)):
                    print(f"check_margins: FAIL {args.report} has no figure {name}")
                    failed = True
                    continue
                slack_ps = figures[name] * 1000.0
                need = None
                if kind == "setup" and corner == "SS" and mode in args.setup_modes:
                    need = args.setup_ps
                elif kind == "hold":
                    need = args.hold_ps if corner == "FF" else 0.0
                verdict = "" if need is None else (" ok" if slack_ps >= need else f" FAIL, under {need:g} ps")
                print(f"check_margins: {kind} {mode} {corner} {slack_ps:+.1f} ps{verdict}")
                if need is not None and slack_ps < need:
                    failed = True
    if failed:
        print("check_margins: FAIL a release margin is not met or a figure is missing")
        sys.exit(1)
    print(f"check_margins: PASS setup at SS at least {args.setup_ps:g} ps in {', '.join(args.setup_modes)}, "
          f"hold at least {args.hold_ps:g} ps at FF and 0 ps at SS and TT in {', '.join(modes)}")


if __name__ == "__main__":
    main()
