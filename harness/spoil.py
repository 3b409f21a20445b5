#!/usr/bin/env python3
"""Writes a spoiled copy of the block's LEF abstract, for the harness self-test."""
import argparse
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def pin_shapes(lines, pin):
    """(line index, layer, box) of each rectangle in the pin's ports."""
    shapes = []
    inside = False
    layer = None
    for index, line in enumerate(lines):
        if line.strip() == f"PIN {pin}":
            inside = True
        elif line.strip() == f"END {pin}":
            inside = False
        elif inside:
            found = LAYER.match(line)
            if found:
                layer = found.group(1)
            found = RECT.match(line)
            if found:
                shapes.append((index, layer, [float(value) for value in found.groups()[1:5]]))
    if not shapes:
        raise SystemExit(f"spoil: the abstract has no pin {pin}")
    return shapes


def rect_line(line, box):
    found = RECT.match(line)
    values = " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in box)
    return f"{found.group(1)}{values}{found.group(6)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--side", metavar="PIN", help="moves the pin's shape to the opposite edge")
    action.add_argument("--bury", metavar="PIN", help="puts the obstruction back over the pin's shapes")
    action.add_argument("--onto", nargs=2, metavar=("PIN", "OTHER"), help="gives the pin the other pin's shape")
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")
    size = next(re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line) for line in lines if line.strip().startswith("SIZE "))
    width, height = float(size.group(1)), float(size.group(2))

    if args.side:
        for index, layer, (x0, y0, x1, y1) in pin_shapes(lines, args.side):
            if x0 == 0:
                box = (width - (x1 - x0), y0, width, y1)
            elif x1 == width:
                box = (0, y0, x1 - x0, y1)
            elif y0 == 0:
                box = (x0, height - (y1 - y0), x1, height)
            else:
                box = (x0, 0, x1, y1 - y0)
            lines[index] = rect_line(lines[index], box)
    elif args.bury:
        start = lines.index("  OBS")
        added = []
        for _, layer, box in pin_shapes(lines, args.bury):
            added += [f"    LAYER {layer} ;", rect_line("     RECT  0 0 0 0 ;", box)]
        lines[start + 1:start + 1] = added
    else:
        pin, other = args.onto
        _, _, box = pin_shapes(lines, other)[0]
        for index, _, _ in pin_shapes(lines, pin):
            lines[index] = rect_line(lines[index], box)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
