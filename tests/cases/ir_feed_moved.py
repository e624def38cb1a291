#!/usr/bin/env python3
"""Bad input for the drop check: the feed points of VDD bump B2_0 moved 4 um east, onto the neighbouring VSS strap."""
import sys

source, target = sys.argv[1:3]
moved = 0
with open(source) as stream, open(target, "w") as out:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "B2_0" and fields[1] == "VDD":
            fields[5] = f"{float(fields[5]) + 4.0:.3f}"
            moved += 1
        out.write("\t".join(fields) + "\n")
if moved == 0:
    sys.exit("ir_feed_moved: no feed point of B2_0 on VDD")
print(f"ir_feed_moved: {moved} feed points moved")
