#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL|DLH)")
BUFFER = re.compile(r"^(BUF|HB[0-9]|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
MARGIN = 64


class ChainError(Exception):
    pass


class Design:
    def __init__(self, library, top):
        self.library = library
        self.top = top
        self.modules = {(): library[top]}

    def module(self, path):
        if path not in self.modules:
            parent = self.module(path[:-1])
            self.modules[path] = self.library[parent.instances[path[-1]].master]
        return self.modules[path]

    # scan inputs and top outputs reached through buffers, inverters and latches
    def reach(self, path, bit):
        found = []
        passed = []
        queue = [(path, bit, 0)]
        seen = set()
        while queue:
            path, bit, parity = queue.pop()
            if (path, bit) in seen or bit[0] == "const":
                continue
            seen.add((path, bit))
            module = self.module(path)
            if module.direction.get(bit[0]) == "output":
                if not path:
                    found.append(("port", bit, parity, None))
                else:
                    parent = self.module(path[:-1])
                    inst = parent.instances[path[-1]]
                    index = module.bits(bit[0]).index(bit)
                    if inst.pins.get(bit[0]):
                        queue.append((path[:-1], inst.pins[bit[0]][index], parity))
            for sink in module.sinks(self.library).get(bit, []):
                if sink[0] == "net":
                    queue.append((path, sink[1], parity))
                    continue
                _, inst, pin, index = sink
                master = inst.master
                if master in self.library:
                    child = self.library[master]
                    queue.append((path + (inst.name,), child.bits(pin)[index], parity))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", path, parity, inst))
                elif LATCH.match(master) and pin == "D" and inst.pin_bit("Q"):
                    passed.append((path, inst))
                    queue.append((path, inst.pin_bit("Q"), parity))
                elif BUFFER.match(master) and pin == "A" and inst.pin_bit("Y"):
                    queue.append((path, inst.pin_bit("Y"), parity))
                elif INVERTER.match(master) and pin == "A" and inst.pin_bit("Y"):
                    queue.append((path, inst.pin_bit("Y"), parity ^ 1))
        return found, passed


def name_of(path, inst):
    return "/".join(path + (inst.name,))


def trace(design, index, limit):
    flops = []
    latches = 0
    path = ()
    bit = ("scan_in", index)
    parity = 0
    where = "scan_in[%d]" % index
    seen = set()
    while True:
        found, passed = design.reach(path, bit)
        latches += len(passed)
        ends = [f for f in found if f[0] == "flop" or re.fullmatch(r"scan_out", f[1][0])]
        if not ends and not flops:
            raise ChainError("%s reaches no scan flop and no scan_out" % where)
        if not ends:
            raise ChainError("broken after %s (%d flops): no scan input or scan_out reached" % (where, len(flops)))
        if len(ends) > 1:
            names = [name_of(e[1], e[3]) if e[0] == "flop" else "%s[%s]" % e[1] for e in ends[:4]]
            raise ChainError("forks after %s into %s" % (where, ", ".join(names)))
        kind, place, step, inst = ends[0]
        parity ^= step
        if kind == "port":
            if place[1] != index:
                raise ChainError("ends on scan_out[%s] after %d flops" % (place[1], len(flops)))
            return flops, parity, latches
        name = name_of(place, inst)
        if name in seen:
            raise ChainError("loops back to %s" % name)
        seen.add(name)
        output = "QN" if "QN" in inst.pins else "Q"
        parity ^= output == "QN"
        flops.append((place, inst, parity))
        if len(flops) > limit:
            raise ChainError("longer than %d flops" % limit)
        bit = inst.pin_bit(output)
        if bit is None:
            raise ChainError("broken at %s: %s is open" % (name, output))
        path = place
        where = name


def scan_ports(design):
    width = len(design.library[design.top].bits("scan_in"))
    if "scan_in" not in design.library[design.top].direction or "scan_out" not in design.library[design.top].direction:
        raise ChainError("the top has no scan_in or scan_out port")
    return width


# a marker and the chain number, then 0011 repeated
def pattern(chain, length, marker):
    bits = [int(b) for b in marker] + [int(b) for b in format(chain, "05b")] + [0, 1]
    while len(bits) < length:
        bits += [0, 0, 1, 1]
    return bits[:length]


def probe(path, inst, pin):
    return "dut." + "".join(netlist.reference(p) + "." for p in path) + netlist.reference(inst.name) + "." + pin


def write_bench(design, chains, width, cycles, folder):
    top = design.library[design.top]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clock = 1'b0;", "  reg scan_en = 1'b1;",
             "  reg [%d:0] scan_in = '0;" % (width - 1), "  wire [%d:0] scan_out;" % (width - 1)]
    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        size = len(top.bits(port))
        if port in ("scan_in", "scan_out", "scan_en"):
            connections.append(".%s(%s)" % (port, port))
        elif direction != "input":
            continue
        elif port.endswith("clk"):
            connections.append(".%s(clock)" % port)
        elif port == "scan_mode" or port.endswith("rst_n"):
            connections.append(".%s(%d'b%s)" % (port, size, "1" * size))
        else:
            connections.append(".%s(%d'b0)" % (port, size))
    lines.append("  %s dut (\n    %s\n  );" % (design.top, ",\n    ".join(connections)))

    for index, chain in chains.items():
        for kind, pin in (("d", "D"), ("q", None), ("c", "CLK")):
            refs = [probe(path, inst, pin or ("QN" if "QN" in inst.pins else "Q")) for path, inst, _ in chain[0]]
            lines.append("  wire [%d:0] %s_%d = {\n    %s\n  };" % (len(refs) - 1, kind, index, ",\n    ".join(refs)))

    lines += ["  reg [%d:0] pattern_a [0:%d];" % (width - 1, cycles - 1),
              "  reg [%d:0] pattern_b [0:%d];" % (width - 1, cycles - 1),
              "  integer file;", "  integer t;", "", "  initial begin",
              '    $readmemb("%s/pattern_a.mem", pattern_a);' % folder,
              '    $readmemb("%s/pattern_b.mem", pattern_b);' % folder,
              '    file = $fopen("%s/trace.txt", "w");' % folder, "",
              "    // shift in",
              "    for (t = 0; t < %d; t = t + 1) begin" % cycles,
              "      scan_in = pattern_a[t];",
              '      #5 $fwrite(file, "A %b\\n", scan_out);',
              "      clock = 1'b1;", "      #5 clock = 1'b0;", "    end", "",
              "    // one capture edge",
              "    scan_en = 1'b0;", "    #4;"]
    for index in chains:
        lines.append('    $fwrite(file, "D %d %%b\\nQ %d %%b\\n", d_%d, q_%d);' % (index, index, index, index))
    lines += ["    #1 clock = 1'b1;", "    #2;"]
    for index in chains:
        lines.append('    $fwrite(file, "C %d %%b\\n", c_%d);' % (index, index))
    lines += ["    #3 clock = 1'b0;", "    #1;"]
    for index in chains:
        lines.append('    $fwrite(file, "R %d %%b\\n", q_%d);' % (index, index))
    lines += ["    scan_en = 1'b1;", "", "    // shift out",
              "    for (t = 0; t < %d; t = t + 1) begin" % cycles,
              "      scan_in = pattern_b[t];",
              '      #4 $fwrite(file, "B %b\\n", scan_out);',
              "      #1 clock = 1'b1;", "      #5 clock = 1'b0;", "    end",
              "    $fclose(file);", "    $finish;", "  end", "", "endmodule", ""]
    with open(os.path.join(folder, "scan_shift_tb.sv"), "w") as handle:
        handle.write("\n".join(lines))


def write_patterns(width, cycles, folder):
    streams = {}
    for name, marker in (("a", "11101"), ("b", "10110")):
        streams[name] = [pattern(i, cycles, marker) for i in range(width)]
        with open(os.path.join(folder, "pattern_%s.mem" % name), "w") as handle:
            for t in range(cycles):
                handle.write("".join(str(streams[name][i][t]) for i in range(width - 1, -1, -1)) + "\n")
    return streams


# taps and fill have no pins and no model
def stubs(design, models, folder):
    known = netlist.module_names(models) | set(design.library)
    empty = set()
    missing = set()
    for path, inst in netlist.leaves(design.library, design.top):
        if inst.master in known:
            continue
        if inst.pins:
            missing.add(inst.master)
        else:
            empty.add(inst.master)
    if missing:
        raise ChainError("no simulation model for %s" % ", ".join(sorted(missing)))
    path = os.path.join(folder, "stubs.v")
    with open(path, "w") as handle:
        for name in sorted(empty):
            handle.write("module %s;\nendmodule\n" % name)
    return path


def observed_latency(inputs, outputs):
    for delay in range(0, len(outputs) - 16):
        for polarity in (0, 1):
            if all(outputs[t] == inputs[t - delay] ^ polarity for t in range(delay, len(outputs))):
                return delay, polarity
    return None


def read_trace(path):
    records = {"A": [], "B": []}
    probes = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] in records:
                records[fields[0]].append(fields[1])
            else:
                probes[(fields[0], int(fields[1]))] = [int(c) if c in "01" else None for c in fields[2]]
    return records, probes


def bit_of(word, index):
    char = word[len(word) - 1 - index]
    return int(char) if char in "01" else None


def judge(index, chain, streams, records, probes, cycles):
    flops, parity, _ = chain
    length = len(flops)
    out_a = [bit_of(w, index) for w in records["A"]]
    out_b = [bit_of(w, index) for w in records["B"]]
    found = observed_latency(streams["a"][index], out_a)
    problems = []
    if found is None:
        problems.append("shift-in output matches no delay of the pattern")
    elif found != (length, parity):
        problems.append("shift-in output is the pattern delayed %d cycles%s, the trace gives %d%s"
                        % (found[0], " inverted" if found[1] else "", length, " inverted" if parity else ""))

    # state after shift-in, flop by flop
    before = probes[("Q", index)]
    for j, (path, inst, pre) in enumerate(flops):
        if before[j] is None or before[j] != streams["a"][index][cycles - 1 - j] ^ pre:
            problems.append("flop %d (%s) holds %s after shift-in" % (j, name_of(path, inst), before[j]))
            break

    # capture: clocked flops load D, the others hold
    data = probes[("D", index)]
    clocked = probes[("C", index)]
    after = probes[("R", index)]
    wrong = 0
    first = None
    for j, (path, inst, _) in enumerate(flops):
        invert = "QN" in inst.pins
        expected = before[j] if clocked[j] == 0 else (None if data[j] is None else data[j] ^ invert)
        if after[j] != expected:
            wrong += 1
            first = first or name_of(path, inst)
    if wrong:
        problems.append("%d flops did not capture D, first %s" % (wrong, first))
    captured = sum(1 for j in range(length) if clocked[j] == 1)

    # shift-out of the captured state, then the second pattern
    for k in range(cycles):
        if k < length:
            j = length - 1 - k
            expected = None if after[j] is None else after[j] ^ parity ^ flops[j][2]
        else:
            expected = streams["b"][index][k - length] ^ parity
        if expected is None or out_b[k] != expected:
            problems.append("shift-out differs at cycle %d%s" % (k, " (flop %s)" % name_of(flops[length - 1 - k][0], flops[length - 1 - k][1]) if k < length else ""))
            break
    return problems, captured


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()
    started = time.time()
    os.makedirs(options.work, exist_ok=True)
    folder = os.path.abspath(options.work)

    for path in options.netlist + options.cells + options.models:
        if not os.path.isfile(path):
            print("FAIL scan shift: %s is missing" % path)
            return 2
    library = netlist.read(options.netlist)
    if options.top not in library:
        print("FAIL scan shift: no module %s in the netlists" % options.top)
        return 2
    design = Design(library, options.top)
    try:
        width = scan_ports(design)
    except ChainError as error:
        print("FAIL scan shift: %s" % error)
        return 2

    # chains by structure
    all_flops = {}
    for path, inst in netlist.leaves(library, options.top):
        if SCAN_FLOP.match(inst.master):
            all_flops[name_of(path, inst)] = inst
    failures = []
    chains = {}
    for index in range(options.chains):
        if index >= width:
            failures.append("chain %d: the top has only %d scan ports" % (index, width))
            continue
        try:
            chains[index] = trace(design, index, len(all_flops) + 1)
        except ChainError as error:
            failures.append("chain %d: %s" % (index, error))
    chained = set()
    for flops, _, _ in chains.values():
        chained.update(name_of(p, i) for p, i, _ in flops)
    outside = sorted(set(all_flops) - chained)
    if outside and len(chains) == options.chains:
        failures.append("%d scan flops are in no chain, first %s" % (len(outside), outside[0]))
    print("traced %d scan flops in %d chains (%.0f s)" % (len(chained), len(chains), time.time() - started))
    if not chains:
        for failure in failures:
            print("FAIL " + failure)
        print("FAIL scan shift: no chain could be traced")
        return 1

    # shift simulation of the traced chains
    cycles = max(len(c[0]) for c in chains.values()) + MARGIN
    streams = write_patterns(width, cycles, folder)
    write_bench(design, chains, width, cycles, folder)
    try:
        stub_file = stubs(design, options.cells + options.models, folder)
    except ChainError as error:
        print("FAIL scan shift: %s" % error)
        return 2
    build = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--top-module", "scan_shift_tb", "-j", str(options.threads),
               "--Mdir", build, "-o", "scan_shift", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               os.path.join(folder, "scan_shift_tb.sv")] + options.netlist + options.cells + options.models + [stub_file]
    with open(os.path.join(folder, "verilator.log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        print("FAIL scan shift: Verilator stopped, see %s" % os.path.join(folder, "verilator.log"))
        return 2
    compiled = time.time()
    trace_file = os.path.join(folder, "trace.txt")
    if os.path.exists(trace_file):
        os.remove(trace_file)
    with open(os.path.join(folder, "run.log"), "w") as log:
        status = subprocess.call([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                                 stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(trace_file):
        print("FAIL scan shift: the simulation did not finish, see %s" % os.path.join(folder, "run.log"))
        return 2
    records, probes = read_trace(trace_file)

    print("%-6s %7s %9s %8s %9s  %s" % ("chain", "flops", "inverted", "latches", "captured", "result"))
    for index in range(options.chains):
        if index not in chains:
            print("%-6d %7s %9s %8s %9s  FAIL" % (index, "-", "-", "-", "-"))
            continue
        flops, parity, latches = chains[index]
        problems, captured = judge(index, chains[index], streams, records, probes, cycles)
        print("%-6d %7d %9s %8d %9d  %s" % (index, len(flops), "yes" if parity else "no", latches, captured,
                                             "FAIL" if problems else "ok"))
        failures += ["chain %d: %s" % (index, p) for p in problems]
    print("build %.0f s, simulation %.0f s, %d shift cycles each way" % (compiled - started, time.time() - compiled, cycles))
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("FAIL scan shift: %d problems in %s" % (len(failures), options.top))
        return 1
    print("PASS scan shift: %d chains of %s, %d scan flops" % (options.chains, options.top, len(chained)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
