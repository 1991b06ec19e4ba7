#!/usr/bin/env python3
"""Sort the path ends of scripts/path_ends.tcl into classes by unit and pipeline stage."""
import collections
import csv
import re
import sys

# units on the loop of dependent 4x4 TUs, from the neighbour read to the edge capture
LOOP_UNITS = {"u_nbr", "u_pred", "u_fwd", "u_requant", "u_inv", "u_recon"}

# end register patterns, first match wins
CLASSES = [
    (r"^u_(in_side|wr_in|core|wr_core)_rst_sync\.", "reset synchronizers"),
    (r"^u_(fwd|inv)\.u_engine\..*\.group_sum", "{unit} engine partial sums"),
    (r"^u_(fwd|inv)\.u_engine\..*\.lane_sum", "{unit} engine lane sums"),
    (r"^u_(fwd|inv)\.u_tpose\.stage_", "{unit} transpose staging"),
    (r"^u_(fwd|inv)\.u_tpose\.", "{unit} transpose control"),
    (r"^u_(fwd|inv)\.(g_)?v[12]_", "{unit} operand registers"),
    (r"^u_requant\.(requant_product|part|product)", "u_requant multipliers"),
    (r"^u_pred\.s\d_", "u_pred prediction stages"),
    (r"^u_pred\.g_ref\[", "u_pred reference line"),
    (r"^u_pred\.dc_sum", "u_pred DC sum"),
    (r"\.u_macro/", "{unit} SRAM inputs"),
]


def unit_of(name):
    return name.split(".")[0].split("/")[0]


def classify(end):
    name = re.sub(r"\$_.*", "", end)
    for pattern, label in CLASSES:
        if re.search(pattern, name):
            return label.format(unit=unit_of(name))
    if "." not in name and "/" not in name:
        return "output ports"
    return f"{unit_of(name)} other"


def main():
    rows = list(csv.DictReader(open(sys.argv[1])))
    if not rows:
        print("no path ends under the bound")
    worst = {}
    failing = collections.Counter()
    total = collections.Counter()
    example = {}
    for row in rows:
        try:
            slack = float(row["slack_ps"])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"unparsed line: {row}")
        label = classify(row["end"])
        total[label] += 1
        if slack < 0:
            failing[label] += 1
        if label not in worst or slack < worst[label]:
            worst[label] = slack
            example[label] = f"{row['start']} -> {row['end']}"
    print(f"{'class':34} {'loop':5} {'worst ps':>9} {'failing':>8} {'ends':>6}  worst path")
    for label in sorted(worst, key=worst.get):
        # 4x4 TUs never use the transpose memory
        unit = label.split()[0]
        loop = "yes" if unit in LOOP_UNITS and "transpose" not in label else "no"
        print(f"{label:34} {loop:5} {worst[label]:9.1f} {failing[label]:8d} {total[label]:6d}  {example[label]}")


if __name__ == "__main__":
    main()
