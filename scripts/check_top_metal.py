#!/usr/bin/env python3
"""Fails where a layout draws on TopMetal2 or TopVia2, which belong to the chip.

A GDS is read with every cell below its top, a DEF by its wires, pins and the
vias that they use.
"""
import argparse
import re
import sys

# TopVia2 and TopMetal2 in the kit's layer map, every datatype
CHIP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}


def check_gds(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    used = set(top.called_cells()) | {top.cell_index()}
    found = 0
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if info.layer not in CHIP_LAYERS:
            continue
        for cell_index in used:
            shapes = layout.cell(cell_index).shapes(index).size()
            if shapes:
                print(f"FAIL {layout.cell(cell_index).name} has {shapes} shapes on {CHIP_LAYERS[info.layer]} ({info.layer}/{info.datatype})")
                found += shapes
    return found, f"{len(used)} cells of {top.name}"


def section(text, name):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return found.group(1) if found else ""


def check_def(path):
    text = open(path).read()
    names = set(CHIP_LAYERS.values())
    chip_vias = set()
    for body in section(text, "VIAS").split(";"):
        found = re.match(r"\s*-\s+(\S+)", body)
        if found and names & set(re.findall(r"\b(\w+)\b", body)):
            chip_vias.add(found.group(1))
    found = 0
    for name in ("NETS", "SPECIALNETS", "PINS"):
        for statement in section(text, name).split(";"):
            tokens = set(re.findall(r"[^\s()]+", statement))
            hits = tokens & (names | chip_vias)
            if hits:
                net = re.match(r"\s*-\s+(\S+)", statement)
                print(f"FAIL {name} {net.group(1) if net else '?'} uses {', '.join(sorted(hits))}")
                found += 1
    return found, f"wires, pins and {len(chip_vias)} chip vias defined"


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("layout", help="GDS or DEF")
args = parser.parse_args()
if args.layout.endswith(".def"):
    found, read = check_def(args.layout)
else:
    found, read = check_gds(args.layout)
if found:
    sys.exit(1)
print(f"PASS nothing on TopMetal2 or TopVia2 ({read})")
