#!/usr/bin/env python3
"""Clock power of each register-group change of release 2.1, before and after, from two clock-power reports

Each change names its register groups and its new clock gates. Its saving is the drop in its registers' clock pin
internal power and leaf net share, less the power of its new gates' copies (their own power and gated leaf nets are
in the gate rows of the report's clock network listing; the leaf nets are counted once, with the registers).
"""
import argparse
import collections
import re
import sys

CHANGES = [
    ("mapper record copy", [r"u_mapper\.(palette|size_code|palette_size)"], [r"u_mapper\.u_record_gate"]),
    ("mapper broadcast samples", [r"u_mapper\.(g_broadcast\[\d+\]\.copy|escape_sample)"], [r"u_mapper\.u_sample_gate"]),
    ("mapper distance columns and tree", [r"u_mapper\.(g_column\[\d+\]\.u_column|u_tree)\."],
     [r"u_mapper\.u_column_gate"]),
    ("mapper tile slots", [r"u_mapper\.(tile_(index|distance|cost|flags_h|flags_v)|g_tile_slot\[\d+\]\.)"],
     [r"u_mapper\.g_tile_slot\[\d+\]\.u_slot_gate"]),
    ("mapper line indices", [r"u_mapper\.line_index"], [r"u_mapper\.u_line_gate"]),
    ("mapper map writes", [r"mapper_map_[hv]_(wdata|addr)"], [r"u_mapper\.u_write_[hv]_gate"]),
    ("lane CU constants", [r"u_lane_[hv]\.(first_cost|new_cost|copy_cost|continue_cost|copy_run_cost|end_cost|"
                           r"palette_size|lambda|lambda3|lambda5|index_short|index_long|short_limit|first_short|"
                           r"first_long|first_short_limit|escape_bypass|first_escape_bypass|palette_continue|"
                           r"palette_copy|palette_first|palette_new|copy_escape_cost)(\[|$)"],
     [r"u_lane_[hv]\.u_constant_gate"]),
    ("lane map word", [r"u_lane_[hv]\.word(\[|$)"], [r"u_lane_[hv]\.u_word_gate"]),
    ("traceback escape flag rows", [r"u_traceback\.(escape_flag|g_flag_row\[\d+\]\.flags)"],
     [r"u_traceback\.g_flag_row\[\d+\]\.u_row_gate"]),
    ("traceback queue entries", [r"u_traceback\.(entry|g_entry\[\d+\]\.value)(\[|$)"],
     [r"u_traceback\.g_entry\[\d+\]\.u_entry_gate"]),
]


def fail(message):
    print(f"change_savings: FAIL {message}", flush=True)
    sys.exit(1)


def read_tsv(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    if not rows:
        fail(f"{path} has no rows")
    return rows


def registers_of(rows, patterns):
    total = collections.Counter()
    for row in rows:
        name = row["register"].replace("\\", "")
        if any(re.match(pattern, name) for pattern in patterns):
            total["flops"] += 1
            total["mw"] += float(row["clock_pin_internal_mw"]) + float(row["leaf_switching_mw"])
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="clock-power report of the database before the changes")
    parser.add_argument("after", help="clock-power report of the database with the changes")
    arguments = parser.parse_args()

    before = read_tsv(arguments.before + ".registers.tsv")
    after = read_tsv(arguments.after + ".registers.tsv")
    network = read_tsv(arguments.after + ".tsv")
    print("change\tflops_before\tflops_after\tclocking_before_mw\tclocking_after_mw\tcopies\tcopies_mw\tsaving_mw")
    sums = collections.Counter()
    for name, register_patterns, gate_patterns in CHANGES:
        old = registers_of(before, register_patterns)
        new = registers_of(after, register_patterns)
        if not old["flops"] or not new["flops"]:
            fail(f"{name}: no register matches before ({old['flops']}) or after ({new['flops']})")
        copies = 0
        copies_mw = 0.0
        for row in network:
            if row["part"] == "gate" and any(re.match(pattern, row["instance"]) for pattern in gate_patterns):
                copies += 1
                copies_mw += float(row["internal_mw"]) + float(row["leakage_mw"])
        if not copies:
            print(f"{name}\t{old['flops']}\t{new['flops']}\t{old['mw']:.3f}\t{new['mw']:.3f}\t0\t-\tnot in this database")
            continue
        saving = old["mw"] - new["mw"] - copies_mw
        sums["saving"] += saving
        sums["copies"] += copies
        print(f"{name}\t{old['flops']}\t{new['flops']}\t{old['mw']:.3f}\t{new['mw']:.3f}\t{copies}\t{copies_mw:.3f}\t"
              f"{saving:.3f}")
    print(f"all changes\t\t\t\t\t{sums['copies']}\t\t{sums['saving']:.3f}")


if __name__ == "__main__":
    main()
