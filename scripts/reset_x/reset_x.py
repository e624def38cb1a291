#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import netlist

CORE_PERIOD_PS = 1111
RING_PERIOD_PS = 8000
CORE_MINIMUM = 8
RING_MINIMUM = 4
RING_EDGES_BEFORE_CORE = 5
SYNC_EDGES = 4
SETTLE_EDGES = 4
RING_CYCLES_AFTER = 24
REQUIRED = ["core%d_dsp_valid" % k for k in range(8)] + ["core%d_end_ready" % k for k in range(8)] + \
    ["rx_credit", "rx_link", "tx_valid", "tx_link", "ring_out_valid"]


def valid_of(name):
    match = re.fullmatch(r"(core\d+)_dsp_data", name)
    if match:
        return match.group(1) + "_dsp_valid"
    return {"tx_flit": "tx_valid", "ring_out_data": "ring_out_valid"}.get(name)


def domain(name):
    return "ring" if name.startswith("ring_") else "core"


def find_register(library, top, pattern):
    found = []
    for path, inst in netlist.leaves(library, top):
        if re.fullmatch(pattern, "/".join(path + (inst.name,))):
            output = "QN" if "QN" in inst.pins else "Q"
            if inst.pins.get(output):
                found.append((path, inst, output))
    return found


def release_times(sequence):
    core_release = (CORE_MINIMUM + SYNC_EDGES) * CORE_PERIOD_PS
    ring_release = (RING_MINIMUM + SYNC_EDGES) * RING_PERIOD_PS
    if sequence == "powerup":
        # documented power-up order: core_rst_n rises at the first core_clk falling edge after ring_rst_n has been
        # sampled low on RING_EDGES_BEFORE_CORE ring_clk edges
        last_ring_edge = RING_PERIOD_PS // 2 + (RING_EDGES_BEFORE_CORE - 1) * RING_PERIOD_PS
        core_release = max(core_release, (last_ring_edge // CORE_PERIOD_PS + 1) * CORE_PERIOD_PS)
    return core_release, ring_release


def write_bench(top, watched, folder, sequence):
    core_release, ring_release = release_times(sequence)
    lines = ["`timescale 1ps/1ps", "module reset_x_tb;",
             "  reg core_clk = 1'b0;", "  reg ring_clk = 1'b0;",
             "  reg core_rst_n = 1'b0;", "  reg ring_rst_n = 1'b0;",
             "  integer core_edge = -1;", "  integer ring_edge = -1;", "  integer file;"]
    connections = []
    for port in top.ports:
        size = len(top.bits(port))
        if port in ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n"):
            connections.append(".%s(%s)" % (port, port))
        elif top.direction.get(port) == "output":
            lines.append("  wire [%d:0] %s;" % (size - 1, port))
            connections.append(".%s(%s)" % (port, port))
        elif port in ("scan_en", "scan_mode") or re.search(r"(_valid|_ready|_credit)$", port):
            connections.append(".%s(%d'b0)" % (port, size))
        else:
            connections.append(".%s({%d{1'bx}})" % (port, size))
    lines.append("  csu_top dut (\n    %s\n  );" % ",\n    ".join(connections))

    lines += ["",
              "  initial forever begin",
              "    #%d core_clk = 1'b1;" % (CORE_PERIOD_PS - CORE_PERIOD_PS // 2),
              "    #%d core_clk = 1'b0;" % (CORE_PERIOD_PS // 2),
              "  end", "",
              "  initial forever begin",
              "    #%d ring_clk = 1'b1;" % (RING_PERIOD_PS // 2),
              "    #%d ring_clk = 1'b0;" % (RING_PERIOD_PS // 2),
              "  end", "",
              "  always @(posedge core_clk) core_edge <= core_edge + 1;",
              "  always @(posedge ring_clk) ring_edge <= ring_edge + 1;"]

    # unknown values, sampled mid-cycle
    for clock in ("core", "ring"):
        lines += ["", "  always @(negedge %s_clk) begin" % clock]
        for name, where, expression, valid in watched:
            if where != clock:
                continue
            condition = "(^%s) === 1'bx" % expression
            if valid:
                condition = "%s === 1'b1 && %s" % (valid, condition)
            lines.append('    if (%s) $fwrite(file, "X %%0d %s\\n", %s_edge);' % (condition, name, clock))
        lines.append("  end")

    # both resets from time 0, each for its minimum and the synchronizer's edges
    lines += ["",
              "  initial begin",
              '    file = $fopen("%s/events.txt", "w");' % folder,
              "    fork",
              "      #%d core_rst_n = 1'b1;" % core_release,
              "      #%d ring_rst_n = 1'b1;" % ring_release,
              "    join",
              "    #%d;" % (RING_CYCLES_AFTER * RING_PERIOD_PS),
              '    $fwrite(file, "end %0d %0d\\n", core_edge, ring_edge);',
              "    $fclose(file);", "    $finish;", "  end", "", "endmodule", ""]
    with open(os.path.join(folder, "reset_x_tb.v"), "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--register", action="append", nargs=3, default=[], metavar=("CLOCK", "NAME", "PATTERN"),
                        help="a register inside the top, checked like an output")
    parser.add_argument("--sequence", choices=["powerup", "minimum"], default="powerup")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    started = time.time()
    os.makedirs(options.work, exist_ok=True)
    folder = os.path.abspath(options.work)

    for path in options.netlist + options.cells + options.models:
        if not os.path.isfile(path):
            print("FAIL reset X: %s is missing" % path)
            return 2
    library = netlist.read(options.netlist)
    if "csu_top" not in library:
        print("FAIL reset X: no module csu_top in the netlists")
        return 2
    top = library["csu_top"]
    failures = []

    # what is watched
    watched = []
    outputs = [p for p in top.ports if top.direction.get(p) == "output"]
    for name in REQUIRED:
        if name not in outputs:
            failures.append("output %s is missing" % name)
    for name in outputs:
        if name == "scan_out":
            continue
        valid = valid_of(name)
        if re.search(r"(_data|_flit)$", name) and not valid:
            failures.append("data output %s has no valid signal" % name)
            continue
        watched.append((name, domain(name), name, valid))
    for clock, name, pattern in options.register:
        found = find_register(library, "csu_top", pattern)
        if len(found) != 1:
            failures.append("register %s: %d matches for %s" % (name, len(found), pattern))
            continue
        path, inst, pin = found[0]
        reference = "dut." + "".join(netlist.reference(p) + "." for p in path) + netlist.reference(inst.name) + "." + pin
        watched.append((name, clock, reference, None))
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        print("FAIL reset X: the check cannot run")
        return 2

    # cells without pins get empty modules
    known = netlist.module_names(options.cells + options.models) | set(library)
    empty = set()
    missing = set()
    for path, inst in netlist.leaves(library, "csu_top"):
        if inst.master not in known:
            (missing if inst.pins else empty).add(inst.master)
    if missing:
        print("FAIL reset X: no simulation model for %s" % ", ".join(sorted(missing)))
        return 2
    stub_file = os.path.join(folder, "stubs.v")
    with open(stub_file, "w") as handle:
        for name in sorted(empty):
            handle.write("module %s;\nendmodule\n" % name)

    write_bench(top, watched, folder, options.sequence)
    program = os.path.join(folder, "reset_x.vvp")
    command = ["iverilog", "-g2005", "-o", program, "-s", "reset_x_tb", os.path.join(folder, "reset_x_tb.v")] + \
        options.netlist + options.cells + options.models + [stub_file]
    with open(os.path.join(folder, "iverilog.log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        print("FAIL reset X: iverilog stopped, see %s" % os.path.join(folder, "iverilog.log"))
        return 2
    compiled = time.time()
    events = os.path.join(folder, "events.txt")
    if os.path.exists(events):
        os.remove(events)
    with open(os.path.join(folder, "vvp.log"), "w") as log:
        status = subprocess.call(["vvp", "-n", program], stdout=log, stderr=subprocess.STDOUT)
    finished = None
    unknown = {}
    if os.path.exists(events):
        with open(events) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == "end":
                    finished = (int(fields[1]), int(fields[2]))
                else:
                    unknown.setdefault(fields[2], []).append(int(fields[1]))
    if status != 0 or finished is None:
        print("FAIL reset X: the simulation did not finish, see %s" % os.path.join(folder, "vvp.log"))
        return 2

    # reset values are due at the fourth edge after the port is first sampled low
    print("%-22s %-5s %14s  %s" % ("signal", "clock", "last X (edge)", "result"))
    for name, clock, _, valid in watched:
        edges = unknown.get(name, [])
        late = [e for e in edges if e >= SETTLE_EDGES]
        last = str(max(edges)) if edges else "-"
        print("%-22s %-5s %14s  %s" % (name + (" (valid)" if valid else ""), clock, last, "FAIL" if late else "ok"))
        if late:
            failures.append("%s is X or Z at %s edge %d and %d more times" % (name, clock, late[0], len(late) - 1))
    core_release, ring_release = release_times(options.sequence)
    print("%d core_clk and %d ring_clk edges; core_rst_n low for %d edges, ring_rst_n for %d"
          % (finished[0] + 1, finished[1] + 1, -(-core_release // CORE_PERIOD_PS), ring_release // RING_PERIOD_PS))
    print("build %.0f s, simulation %.0f s" % (compiled - started, time.time() - compiled))
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("FAIL reset X: %d signals unknown after reset" % len(failures))
        return 1
    print("PASS reset X: %d control signals known from edge %d on" % (len(watched), SETTLE_EDGES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
