#!/usr/bin/env python3
"""Extend each top net that reaches a lane pin with the lane's own wiring of that port, so that it ends at real pins."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("top_spef")
parser.add_argument("lane_spef")
parser.add_argument("out")
args = parser.parse_args()


def blocks(path):
    """Header lines, then each net as its list of lines from *D_NET to *END."""
    header, net = [], None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                if header is not None:
                    yield "header", header
                    header = None
                net = [line]
            elif net is not None:
                net.append(line)
                if line.startswith("*END"):
                    yield "net", net
                    net = None
            elif header is not None:
                header.append(line)


# the lane's port nets, by port name
ports = {}
for kind, lines in blocks(args.lane_spef):
    if kind != "net":
        continue
    port = next((line.split()[1] for line in lines if line.startswith("*P ")), None)
    if port is not None:
        ports[port] = lines

lane_pin = re.compile(r"^\*I (u_lane\d+):(\S+) ")
stitched = 0
with open(args.out, "w") as out:
    for kind, lines in blocks(args.top_spef):
        if kind == "header":
            out.writelines(lines)
            continue
        name = lines[0].split()[1]
        reached = [match.groups() for match in map(lane_pin.match, lines) if match and match.group(2) in ports]
        if not reached:
            out.writelines(lines)
            continue
        conn, caps, resistors = [], [], []
        section = None
        total = float(lines[0].split()[2])
        for line in lines[1:-1]:
            if line.startswith("*CONN"):
                section = conn
            elif line.startswith("*CAP"):
                section = caps
            elif line.startswith("*RES"):
                section = resistors
            elif line.strip() and section is not None:
                section.append(line.split())

        # lane nodes get fresh numbers on the top net, lane pins the instance path
        for copy, (instance, port) in enumerate(reached):
            lane_lines = ports[port]
            lane_net = lane_lines[0].split()[1]
            total += float(lane_lines[0].split()[2])
            offset = 1000000 * (copy + 1)

            def rename(node):
                if node == port:
                    return f"{instance}:{port}"
                left, _, right = node.rpartition(":")
                if left == lane_net and right.isdigit():
                    return f"{name}:{offset + int(right)}"
                return f"{instance}/{node}"

            lane_section = None
            for line in lane_lines[1:-1]:
                fields = line.split()
                if line.startswith("*CONN"):
                    lane_section = "conn"
                elif line.startswith("*CAP"):
                    lane_section = "cap"
                elif line.startswith("*RES"):
                    lane_section = "res"
                elif not fields:
                    continue
                elif lane_section == "conn" and fields[0] == "*I":
                    conn.append(["*I", f"{instance}/{fields[1]}"] + fields[2:])
                elif lane_section == "cap":
                    caps.append(["0"] + [rename(node) for node in fields[1:-1]] + [fields[-1]])
                elif lane_section == "res":
                    resistors.append(["0", rename(fields[1]), rename(fields[2]), fields[3]])

        out.write(f"*D_NET {name} {total:g}\n*CONN\n")
        out.writelines(" ".join(fields) + "\n" for fields in conn)
        out.write("*CAP\n")
        out.writelines(" ".join([str(index + 1)] + fields[1:]) + "\n" for index, fields in enumerate(caps))
        out.write("*RES\n")
        out.writelines(" ".join([str(index + 1)] + fields[1:]) + "\n" for index, fields in enumerate(resistors))
        out.write("*END\n\n")
        stitched += 1

print(f"stitch_spef: {stitched} top nets extended into {len(ports)} lane ports")
