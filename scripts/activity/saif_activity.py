#!/usr/bin/env python3
"""Toggle rate and duty of every bit under one scope of a SAIF file, as a table for the power scripts."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("saif")
parser.add_argument("scope", help="instance path of the design, such as activity_dump/bench/dut")
parser.add_argument("--clock", default="core_clk", help="net at the scope that sets the cycle count")
parser.add_argument("--start-ns", type=float, default=2800.0, help="time at which dumping starts")
parser.add_argument("--out", required=True)
args = parser.parse_args()

net_line = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
stack = []
in_net = False
found = {}
duration = None
with open(args.saif) as saif:
    for line in saif:
        text = line.strip()
        if text.startswith("(DURATION"):
            duration = int(re.findall(r"\d+", text)[0])
        elif text.startswith("(INSTANCE"):
            stack.append(text.split(None, 1)[1].replace("\\", ""))
        elif text == "(NET":
            in_net = True
        elif text == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
        elif in_net:
            match = net_line.match(line)
            if match:
                path = "/".join(stack)
                if path == args.scope or path.startswith(args.scope + "/"):
                    inner = path[len(args.scope) + 1:].replace("/", ".")
                    name = match.group(1).replace("\\", "")
                    key = f"{inner}.{name}" if inner else name
                    found[key] = tuple(int(value) for value in match.group(2, 3, 4))

if args.clock not in found or duration is None:
    sys.exit(f"saif_activity: no {args.clock} at {args.scope} in {args.saif}")

# dumping starts after the warm-up, while T0 and T1 count from time zero
window = duration - args.start_ns * 1000
cycles = found[args.clock][2] / 2
with open(args.out, "w") as out:
    out.write(f"# {cycles:.0f} cycles of {args.clock} in {window / 1000:.0f} ns\n")
    for key, (low, high, toggles) in sorted(found.items()):
        duty = min(1.0, high / window)
        out.write(f"{key}\t{toggles / cycles:.5f}\t{duty:.4f}\n")
print(f"saif_activity: {len(found)} bits, {cycles:.0f} cycles")
