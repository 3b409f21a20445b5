#!/usr/bin/env python3
"""Copies a flat netlist with the scan outputs turned into internal wires."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end], count=1)
body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)", r"\1wire\2", text[header_end:], flags=re.M)
if count != 1 or "scan_out" in header:
    sys.exit(f"{source}: no single scan_out port to take off")
open(target, "w").write(header + body)
