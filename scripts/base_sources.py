#!/usr/bin/env python3
"""Sources of the base layout"""
import argparse
import hashlib
import json
import pathlib
import re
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
    parser.add_argument("--config", help="the release's sign-off configuration, to write the base's from")
    parser.add_argument("--base-out", default="build/base", help="the base's flow folder")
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
    with open(out / "design_all_runs.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    design["bench"]["plusargs"] = [run for run in plusargs if run not in args.drop_run]
    with open(out / "design.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"base_sources: {out / 'design.json'} with {len(design['bench']['plusargs'])} bench runs")
    if args.config:
        write_config(args.config, out, args.base_out)


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"base_sources: FAIL the sign-off configuration holds '{old}' {text.count(old)} times, not once")
    return text.replace(old, new)


def write_config(path, out, base_out):
    """The base's sign-off configuration: the release's, on the base's sources, netlist and layout, without [frozen]"""
    text = open(path).read()
    text = replace_once(text, 'design = "design.json"', 'name = "plt_search_base"\ndesign = "$base_design"')
    text = replace_once(text, 'layout = "flow/9_final"',
                        f'layout = "{pathlib.Path(base_out).name}/9_final"\nbase_design = "{out / "design.json"}"')
    text = replace_once(text, 'synth = "build/flow/1_synth.v"', f'synth = "{base_out}/1_synth.v"')

    # Drop [frozen], which runs to the first blank line
    lines = text.split("\n")
    if "[frozen]" in lines:
        start = lines.index("[frozen]")
        end = lines.index("", start)
        del lines[start:end + 1]
    text = "\n".join(lines)

    # Plant each fault in the base's copy of the RTL
    faults = out / "faults"
    faults.mkdir()
    count = 0
    for patch in re.findall(r'patch = "([^"]+)"', text):
        source = pathlib.Path(patch).read_text()
        moved = re.sub(r"^(---|\+\+\+) (a|b)/rtl/", lambda match: f"{match.group(1)} {match.group(2)}/{out}/rtl/",
                       source, flags=re.M)
        (faults / pathlib.Path(patch).name).write_text(moved)
        text = replace_once(text, f'patch = "{patch}"', f'patch = "{faults / pathlib.Path(patch).name}"')
        count += 1
    target = out / "plt_search_base.toml"
    target.write_text(text)
    print(f"base_sources: {target} with {count} faults planted in the base's RTL")


if __name__ == "__main__":
    main()
