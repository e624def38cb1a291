#!/usr/bin/env python3
# usage: netlist_fault.py si_cut|se_low|no_reset GOOD_NETLIST BAD_NETLIST [INSTANCE_PATTERN]
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def main():
    fault, good, bad = sys.argv[1:4]
    with open(good) as handle:
        text = handle.read()
    pattern = sys.argv[4] if len(sys.argv) > 4 else None
    count = 0
    edited = None
    for match in INSTANCE.finditer(text):
        indent, master, name, pins = match.groups()
        # the 100th scan flop loses its scan input or its scan enable
        if fault in ("si_cut", "se_low"):
            if not master.startswith("SDF"):
                continue
            count += 1
            if count < 100:
                continue
            pin = "SI" if fault == "si_cut" else "SE"
            new_pins = re.sub(r"\.%s\(\s*[^)]*\)" % pin, ".%s(1'b0)" % pin, pins)
            replacement = "%s%s %s (%s);" % (indent, master, name, new_pins)
        # a register without reset, holding its own value
        else:
            if not re.fullmatch(pattern, name.lstrip("\\")):
                continue
            output = re.search(r"\.QN\(\s*([^)]*?)\s*\)", pins).group(1)
            new_pins = re.sub(r"\.D\(\s*[^)]*\)", ".D(fault_hold)", pins)
            replacement = ("%swire fault_hold;\n%sINVx1_ASAP7_75t_L fault_hold_inverter (.A(%s), .Y(fault_hold));\n"
                           "%s%s %s (%s);" % (indent, indent, output, indent, master, name, new_pins))
        edited = text[:match.start()] + replacement + text[match.end():]
        print("%s: %s %s" % (fault, master, name.lstrip("\\")))
        break
    if edited is None:
        print("%s: no instance to edit" % fault)
        return 1
    with open(bad, "w") as handle:
        handle.write(edited)
    return 0


if __name__ == "__main__":
    sys.exit(main())
