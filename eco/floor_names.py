#!/usr/bin/env python3
"""Gives the spare flip-flops that hold the confidence floor and the two keep
flags the register names of the patched RTL, in a copy of a flat netlist.

The change keeps the spares' instance names in the layout. A copy for the
equivalence check names each one as the register that it implements,
u_loader.u_tof.floor_value[k], u_loader.u_tof.keep_low or
u_loader.u_tof.keep_word, so that the checker pairs them; the circuit is
unchanged. The pairs come from the plan's report (sections "floor register"
and "keep flags"). Fails unless all eight floor bits and both flags are found,
each once, in the netlist.
"""
import re
import sys

FLAGS = ("keep_low", "keep_word")


def read_pairs(report):
    pairs = {}
    section = None
    for line in open(report):
        line = line.rstrip()
        if line in ("floor register", "keep flags"):
            section = line
            continue
        if section == "floor register":
            match = re.match(r"^  floor_value\[(\d)\]: (\S+)$", line)
            if match:
                pairs[match.group(2)] = (f"floor_value[{match.group(1)}]", "$_DFFE_PP0P_")
                continue
        if section == "keep flags":
            match = re.match(r"^  (keep_low|keep_word): (\S+)$", line)
            if match:
                pairs[match.group(2)] = (match.group(1), "$_DFF_P_")
                continue
        section = None
    return pairs


def main():
    report, source, target = sys.argv[1:4]
    pairs = read_pairs(report)
    names = sorted(name for name, suffix in pairs.values())
    wanted = sorted([f"floor_value[{bit}]" for bit in range(8)] + list(FLAGS))
    if names != wanted:
        sys.exit(f"floor names: {report} gives no spare for each of the eight floor bits and two keep flags")
    text = open(source).read()
    for spare, (name, suffix) in pairs.items():
        cell = f"\\u_loader.u_tof.{name}{suffix} "
        text, count = re.subn(rf"(^\s*sg13g2_\w+\s+){re.escape(spare)}(\s*\()",
                              lambda match: match.group(1) + cell + match.group(2), text, flags=re.M)
        if count != 1:
            sys.exit(f"floor names: {spare} is instantiated {count} times in {source}")
        # its output net takes the register's name too
        net = f"\\u_loader.u_tof.{name} "
        text, count = re.subn(rf"(?<![\w\\]){re.escape(spare)}__q\b", lambda match: net, text)
        if count < 2:
            sys.exit(f"floor names: the output net of {spare} is missing in {source}")
    open(target, "w").write(text)
    print(f"floor names: {len(pairs)} spare flip-flops named as the floor register and the keep flags")


if __name__ == "__main__":
    main()
