#!/usr/bin/env python3
"""Extend each top net that reaches a lane pin with the lane's own wiring of that port, so that it ends at real pins.

Both files may carry a name map (OpenROAD writes one). The top's names stay as written, under its own map;
the lane's names are written out in full under the lane instance's path, since the top's map doesn't hold them.
A top netlist always has nets into its lanes, so a run that extends none fails.
"""
import argparse
import re
import sys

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


def name_map(header):
    """The *NAME_MAP entries of a header, index to name."""
    names, inside = {}, False
    for line in header:
        if line.startswith("*NAME_MAP"):
            inside = True
        elif inside and re.match(r"^\*\d+ ", line):
            index, name = line.split(None, 1)
            names[index] = name.strip()
        elif inside and line.startswith("*") and not line.startswith("*NAME_MAP"):
            inside = False
    return names


def resolve(token, names):
    """A name or node with its mapped parts written out: *12 or *12:A or *12:5."""
    head, sep, tail = token.partition(":")
    if head.startswith("*") and head[1:].isdigit():
        if head not in names:
            sys.exit(f"stitch_spef: {token} is not in the name map")
        head = names[head]
    return head + sep + tail


# the lane's port nets, by port name, with the lane's names written out
lane_names = {}
ports = {}
for kind, lines in blocks(args.lane_spef):
    if kind == "header":
        lane_names = name_map(lines)
        continue
    port = next((line.split()[1] for line in lines if line.startswith("*P ")), None)
    if port is not None:
        ports[resolve(port, lane_names)] = lines

top_names = {}
lane_instance = re.compile(r"^u_lane\d+$")
stitched = 0
with open(args.out, "w") as out:
    for kind, lines in blocks(args.top_spef):
        if kind == "header":
            top_names = name_map(lines)
            out.writelines(lines)
            continue
        name = lines[0].split()[1]
        reached = []
        for line in lines:
            if not line.startswith("*I "):
                continue
            token = line.split()[1]
            instance_token, _, pin = token.rpartition(":")
            instance = resolve(instance_token, top_names)
            if lane_instance.match(instance) and pin in ports:
                reached.append((instance, token, pin))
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

        # lane nodes get fresh numbers on the top net, the lane's port the top's own pin name,
        # and every other lane name the instance's path
        for copy, (instance, pin_token, port) in enumerate(reached):
            lane_lines = ports[port]
            lane_net = lane_lines[0].split()[1]
            total += float(lane_lines[0].split()[2])
            offset = 1000000 * (copy + 1)

            lane_token = pin_token.rpartition(":")[0]

            def rename(node):
                if node == port or resolve(node, lane_names) == port:
                    return pin_token
                if resolve(node, lane_names) in ports:
                    return f"{lane_token}:{resolve(node, lane_names)}"
                left, _, right = node.rpartition(":")
                if left == lane_net and right.isdigit():
                    return f"{name}:{offset + int(right)}"
                return f"{instance}/{resolve(node, lane_names)}"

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
                    conn.append(["*I", f"{instance}/{resolve(fields[1], lane_names)}"] + fields[2:])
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
if not stitched:
    sys.exit("stitch_spef: no top net reaches a lane port")
