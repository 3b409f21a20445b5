#!/usr/bin/env python3
"""Gives the spare flip-flops that hold the confidence floor the register names
of the patched RTL, in a copy of a flat netlist.

The change keeps the spares' instance names in the layout. A copy for the
equivalence check names each one as the register that it implements,
u_loader.u_tof.floor_value[k], so that the checker pairs them; the circuit is
unchanged. The pairs come from the plan's report (section "floor register").
Fails unless all eight bits are found, each once, in the netlist.
"""
import re
import sys


def main():
    report, source, target = sys.argv[1:4]
    pairs = {}
    section = False
    for line in open(report):
        if line.rstrip() == "floor register":
            section = True
            continue
        if section:
            match = re.match(r"^  floor_value\[(\d)\]: (\S+)$", line.rstrip())
            if not match:
                break
            pairs[match.group(2)] = int(match.group(1))
    if sorted(pairs.values()) != list(range(8)):
        sys.exit(f"floor names: {report} gives no spare for each of the eight floor bits")
    text = open(source).read()
    for spare, bit in pairs.items():
        cell = f"\\u_loader.u_tof.floor_value[{bit}]$_DFFE_PP0P_ "
        text, count = re.subn(rf"(^\s*sg13g2_\w+\s+){re.escape(spare)}(\s*\()",
                              lambda match: match.group(1) + cell + match.group(2), text, flags=re.M)
        if count != 1:
            sys.exit(f"floor names: {spare} is instantiated {count} times in {source}")
        # its output net takes the register's name too
        net = f"\\u_loader.u_tof.floor_value[{bit}] "
        text, count = re.subn(rf"(?<![\w\\]){re.escape(spare)}__q\b", lambda match: net, text)
        if count < 2:
            sys.exit(f"floor names: the output net of {spare} is missing in {source}")
    open(target, "w").write(text)
    print(f"floor names: {len(pairs)} spare flip-flops named as the floor register")


if __name__ == "__main__":
    main()
