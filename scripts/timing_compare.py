#!/usr/bin/env python3
"""Flat slack of a corner beside each level's own, from the reports of scripts/flat_timing.tcl."""
import sys

folder, mode, corner = sys.argv[1:4]


def figures(level):
    found = {}
    try:
        with open(f"{folder}/{level}_{mode}_{corner}.rpt") as stream:
            for line in stream:
                fields = line.split()
                if len(fields) == 6 and fields[0] in ("setup", "hold"):
                    found[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
                if line.startswith("flat timing check"):
                    break
    except OSError:
        pass
    return found


def worst(found, check, classes):
    values = [found[(check, name)] for name in classes if (check, name) in found]
    if not values:
        return None
    return min(value[0] for value in values), sum(value[1] for value in values)


flat, lane, top = figures("flat"), figures("lane"), figures("top")
# a level alone has no lane prefix on its own pins, so all its register paths count as top
crossing = ["into_lane", "out_of_lane", "lane_to_lane"]
rows = [
    ("inside a lane", ["lane"], lane, ["top"], "lane alone"),
    ("top only", ["top"], top, ["top"], "top with lane view"),
    ("across a lane edge", crossing, top, crossing, "top with lane view"),
    # port budgets refer to another register flat, so this row is not a like-for-like comparison
    ("top ports", ["ports"], top, ["ports"], "top with lane view (other reference)"),
]
print(f"corner {corner}, mode {mode}: worst slack and TNS in ps, flat against each level alone")
print(f"{'check':6} {'paths':20} {'flat':>8} {'flat_tns':>10} {'alone':>8} {'alone_tns':>10} {'difference':>10}  alone")
for check in ("setup", "hold"):
    for name, flat_classes, alone, alone_classes, alone_name in rows:
        flat_value = worst(flat, check, flat_classes)
        alone_value = worst(alone, check, alone_classes)
        if flat_value is None or alone_value is None:
            print(f"{check:6} {name:20} {'missing':>8}")
            continue
        print(f"{check:6} {name:20} {flat_value[0]:8.1f} {flat_value[1]:10.1f} {alone_value[0]:8.1f} "
              f"{alone_value[1]:10.1f} {flat_value[0] - alone_value[0]:10.1f}  {alone_name}")
