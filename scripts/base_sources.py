#!/usr/bin/env python3
"""Base sources: the RTL of the signed-off layout, rebuilt from the current RTL and the functional change."""
import argparse
import hashlib
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the current RTL")
    parser.add_argument("change", help="the functional change, as a unified diff of the RTL against the base")
    parser.add_argument("hashes", help="sha256sum list of the base's RTL files")
    parser.add_argument("out", help="folder for the base's RTL and design.json")
    parser.add_argument("--drop-run", action="append", default=[], help="a bench run that only the change has")
    args = parser.parse_args()

    design = json.load(open(args.design))
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)

    # Copy the current RTL and take the change out of it
    for name in design["files"]:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)
    result = subprocess.run(["patch", "-R", "-p1", "--no-backup-if-mismatch", "-d", str(out), "-i",
                             str(pathlib.Path(args.change).resolve())], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode:
        print(result.stderr, end="")
        sys.exit(f"base_sources: FAIL the change does not come out of the current RTL ({args.change})")

    # Check every file against the base's hashes
    expected = {}
    for line in open(args.hashes):
        digest, name = line.split()
        expected[name] = digest
    if sorted(expected) != sorted(design["files"]):
        sys.exit("base_sources: FAIL the hash list and design.json name different RTL files")
    failed = 0
    for name in design["files"]:
        digest = hashlib.sha256((out / name).read_bytes()).hexdigest()
        if digest != expected[name]:
            print(f"base_sources: FAIL {name} differs from the base")
            failed += 1
    if failed:
        sys.exit(1)
    print(f"base_sources: {len(design['files'])} RTL files match the base")

    # Write the base's design.json: its RTL, and the bench without the change's runs
    plusargs = design["bench"]["plusargs"]
    for run in args.drop_run:
        if run not in plusargs:
            sys.exit(f"base_sources: FAIL no bench run {run}")
    design["files"] = [str(out / name) for name in design["files"]]
    design["bench"]["plusargs"] = [run for run in plusargs if run not in args.drop_run]
    with open(out / "design.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"base_sources: {out / 'design.json'} with {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
