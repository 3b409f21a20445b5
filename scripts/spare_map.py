#!/usr/bin/env python3
"""Counts the spare cells of a routed layout by kind and draws a map of their
groups.

Reads the layout's DEF: spare cells are the components named
spare_RR_CC_member, grouped by their RR_CC. Prints the count of each cell kind,
the number of groups, and how far the standard cells lie from the nearest
group (largest and 99th percentile, by the centre of each cell and of each
group). With --base (the DEF of the layout that a change started from), the spare
cells whose connections differ from the base's are in use and drawn in red. Fails if the DEF holds no spare
cell or a group lacks a member that the others have.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy as np
from PIL import Image, ImageDraw

SPARE = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")


def read_def(path):
    units = 1000
    die = None
    components = []
    text = open(path).read()
    head, _, rest = text.partition("\nCOMPONENTS ")
    section = rest.partition("\nEND COMPONENTS")[0]
    for statement in head.split(";"):
        words = statement.split()
        if len(words) >= 4 and words[0] == "UNITS":
            units = int(words[3])
        elif words and words[0] == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    for statement in section.split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = None
        for index, word in enumerate(words[:-3]):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        components.append((words[1].replace("\\", ""), words[2], place))
    if die is None or not components:
        sys.exit(f"spare_map: FAIL, no die area or no components in {path}")
    return units, die, components


def spare_pins(path):
    """The pins and nets of each spare cell, from the NETS section."""
    text = open(path).read()
    section = text.partition("\nNETS ")[2].partition("\nEND NETS")[0]
    pins = defaultdict(set)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for match in re.finditer(r"\(\s*(spare_\d+_\d+_\w+)\s+(\w+)\s*\)", statement):
            pins[match.group(1)].add((match.group(2), net))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", help="PNG of the groups")
    parser.add_argument("--base", help="DEF of the layout that a change started from")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the SRAMs, for their outlines")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    units, die, components = read_def(args.def_file)
    kinds = Counter()
    groups = defaultdict(list)
    cells = []
    blocks = []
    for name, master, place in components:
        if place is None:
            continue
        match = SPARE.match(name)
        if match:
            kinds[master] += 1
            groups[(int(match.group(1)), int(match.group(2)))].append((match.group(3), master, place[:2]))
        elif master.startswith("RM_IHPSG13"):
            blocks.append((name, master, place))
        elif not re.search(r"fill|decap|tap", master):
            cells.append(place[:2])
    if not groups:
        sys.exit("spare_map: FAIL, no spare cells in the layout")

    members = Counter(member for group in groups.values() for member, _, _ in group)
    missing = [(key, member) for key in groups for member in members
               if member not in {m for m, _, _ in groups[key]}]
    for name, count in sorted(kinds.items()):
        print(f"spare {name}: {count}")
    print(f"spare cells: {sum(kinds.values())} in {len(groups)} groups")

    centres = np.array([np.mean([p for _, _, p in group], axis=0) for group in groups.values()])
    points = np.array(cells, dtype=float)
    nearest = np.full(len(points), np.inf)
    for centre in centres:
        nearest = np.minimum(nearest, np.abs(points - centre).sum(axis=1))
    nearest /= units
    print(f"distance of a cell to the nearest group (Manhattan): largest {nearest.max():.0f} um, "
          f"99th percentile {np.percentile(nearest, 99):.0f} um, over {len(points)} cells")

    used = set()
    if args.base:
        now, before = spare_pins(args.def_file), spare_pins(args.base)
        if not before:
            sys.exit(f"spare_map: FAIL, no spare cell connections in {args.base}")
        used = {name for name in now if now[name] != before.get(name)}
        kinds_used = Counter(re.sub(r"^spare_\d+_\d+_", "", name) for name in used)
        print(f"spare cells in use: {len(used)} ({', '.join(f'{k} {n}' for k, n in sorted(kinds_used.items()))})")

    if args.out:
        scale = args.width / (die[2] - die[0])
        height = int((die[3] - die[1]) * scale)
        image = Image.new("RGB", (args.width, height), (255, 255, 255))
        draw = ImageDraw.Draw(image)

        def xy(point):
            return ((point[0] - die[0]) * scale, height - (point[1] - die[1]) * scale)

        draw.rectangle([0, 0, args.width - 1, height - 1], outline=(0, 0, 0))
        for x, y in points[:: max(1, len(points) // 40000)]:
            draw.point(xy((x, y)), fill=(200, 200, 200))
        sizes = {}
        for lef in args.lef:
            macro = None
            for line in open(lef):
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]) * units, float(words[3]) * units)
        for _, master, place in blocks:
            if master not in sizes:
                sys.exit(f"spare_map: FAIL, no size for {master} (give its LEF with --lef)")
            width, height_ = sizes[master]
            if place[2] in ("W", "E", "FW", "FE"):
                width, height_ = height_, width
            corner = (place[0] + width, place[1] + height_)
            (x0, y1), (x1, y0) = xy(place[:2]), xy(corner)
            draw.rectangle([x0, y0, x1, y1], fill=(120, 120, 120))
        for key, group in groups.items():
            centre = np.mean([p for _, _, p in group], axis=0)
            cx, cy = xy(centre)
            in_use = any(f"spare_{key[0]:02d}_{key[1]:02d}_{member}" in used for member, _, _ in group)
            size = 4
            draw.rectangle([cx - size, cy - size, cx + size, cy + size],
                           fill=(220, 30, 30) if in_use else (30, 80, 200))
        image.save(args.out)
        print(f"map written to {args.out}")

    if missing:
        for key, member in missing[:10]:
            print(f"spare_map: group {key} lacks {member}")
        sys.exit("spare_map: FAIL, incomplete groups")


if __name__ == "__main__":
    main()
