#!/usr/bin/env python3
"""Bad input for flat timing: a top SPEF whose nets to the lanes' pins have ten times their resistance and capacitance."""
import sys

source, target = sys.argv[1:3]
factor = 10.0
scaled = 0
with open(source) as stream:
    lines = stream.readlines()

net_start = None
touches_lane = False
for index, line in enumerate(lines):
    if line.startswith("*D_NET"):
        net_start = index
        touches_lane = False
    elif line.startswith("*I u_lane"):
        touches_lane = True
    elif line.startswith("*END") and net_start is not None and touches_lane:
        section = None
        for row in range(net_start, index):
            fields = lines[row].split()
            if fields and fields[0] in ("*CAP", "*RES"):
                section = fields[0]
            elif section and len(fields) in (3, 4) and fields[0].isdigit():
                fields[-1] = f"{float(fields[-1]) * factor:g}"
                lines[row] = " ".join(fields) + "\n"
        header = lines[net_start].split()
        lines[net_start] = f"{header[0]} {header[1]} {float(header[2]) * factor:g}\n"
        scaled += 1
        net_start = None

with open(target, "w") as stream:
    stream.writelines(lines)
print(f"flat_spef_boundary: {scaled} nets to lane pins scaled by {factor:g}")
