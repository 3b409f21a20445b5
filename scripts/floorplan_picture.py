#!/usr/bin/env python3
"""Draws the placed cells coloured by unit, with the SRAMs and the pins, and
optionally the global route's congestion from its guides."""

import argparse
import colorsys
import sys
from collections import defaultdict

import numpy as np
from PIL import Image, ImageDraw

CENTRE = {
    "window": (220, 40, 40),
    "prolong": (240, 140, 20),
    "sequencer": (200, 0, 200),
    "sample_file": (230, 210, 30),
    "depth_store": (0, 190, 210),
    "edge_store": (0, 120, 110),
    "loader": (140, 70, 200),
    "input_crossing": (250, 120, 180),
    "output_crossing": (250, 170, 120),
    "fab_input": (150, 90, 40),
    "drain": (30, 150, 60),
    "fab_output": (120, 140, 20),
    "other": (150, 150, 150),
}

# routing layers: direction, track pitch (um) and global-route adjustment
LAYERS = {
    "Metal2": ("V", 0.48, 0.65),
    "Metal3": ("H", 0.42, 0.5),
    "Metal4": ("V", 0.48, 0.15),
    "Metal5": ("H", 0.42, 0.15),
}


def colour(unit):
    if unit.startswith("lane"):
        lane = int(unit[4:])
        hue = 0.55 + 0.1 * ((lane % 8) / 7.0)
        value = 0.95 if lane % 2 == 0 else 0.65
        return tuple(int(255 * c) for c in colorsys.hsv_to_rgb(hue, 0.75, value))
    return CENTRE.get(unit, CENTRE["other"])


def read_map(path):
    die, macros, pins, cells = None, [], [], defaultdict(list)
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "die":
            die = tuple(map(float, fields[1:5]))
        elif kind == "macro":
            macros.append((fields[1], tuple(map(float, fields[2:6]))))
        elif kind == "pin":
            pins.append((fields[1], fields[2], tuple(map(float, fields[3:7]))))
        elif kind == "cell":
            cells[fields[1]].append(tuple(map(float, fields[2:6])))
        else:
            sys.exit(f"floorplan picture: unknown line in {path}: {line.strip()}")
    if die is None or not cells:
        sys.exit(f"floorplan picture: {path} has no die or no cells")
    return die, macros, pins, cells


def frame(die, width):
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    margin = 64

    def to_pixels(x, y):
        return margin + (x - die[0]) * scale, margin + height - (y - die[1]) * scale

    return scale, height, margin, to_pixels


def draw_units(die, macros, pins, cells, width, out):
    scale, height, margin, to_pixels = frame(die, width)
    image = Image.new("RGB", (width + 2 * margin, height + 2 * margin + 70), "white")
    draw = ImageDraw.Draw(image)
    x0, y0 = to_pixels(die[0], die[3])
    x1, y1 = to_pixels(die[2], die[1])
    draw.rectangle([x0, y0, x1, y1], fill=(25, 25, 25))

    for unit in sorted(cells, key=lambda name: name != "other"):
        fill = colour(unit)
        for box in cells[unit]:
            a = to_pixels(box[0], box[3])
            b = to_pixels(box[2], box[1])
            draw.rectangle([a[0], a[1], max(a[0], b[0] - 1), max(a[1], b[1] - 1)], fill=fill)

    for name, box in macros:
        a = to_pixels(box[0], box[3])
        b = to_pixels(box[2], box[1])
        draw.rectangle([a[0], a[1], b[0], b[1]], fill=(90, 90, 90), outline="white")
        label = name.replace("\\", "").replace("u_solver.", "").replace(".u_sram.u_macro", "")
        draw.text((a[0] + 4, a[1] + 3), label, fill="white")

    # pins as ticks outside the die edge they sit on, signals longer and in red
    groups = defaultdict(set)
    for name, _, box in pins:
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        px, py = to_pixels(cx, cy)
        distances = {"west": cx - die[0], "east": die[2] - cx, "south": cy - die[1], "north": die[3] - cy}
        side = min(distances, key=distances.get)
        supply = name in ("VDD", "VSS")
        length = 6 if supply else 14
        ink = (160, 160, 160) if supply else (220, 0, 0)
        if not supply:
            groups[side].add(name.split("[")[0].split("_")[0])
        if side == "west":
            draw.line([x0 - 2 - length, py, x0 - 2, py], fill=ink, width=1 if supply else 2)
        elif side == "east":
            draw.line([x1 + 2, py, x1 + 2 + length, py], fill=ink, width=1 if supply else 2)
        elif side == "south":
            draw.line([px, y1 + 2, px, y1 + 2 + length], fill=ink, width=1 if supply else 2)
        else:
            draw.line([px, y0 - 2 - length, px, y0 - 2], fill=ink, width=1 if supply else 2)
    for side, names in groups.items():
        label = ", ".join(sorted(names))
        if side == "west":
            draw.text((2, (y0 + y1) / 2 + 30), label, fill=(220, 0, 0))
        elif side == "east":
            draw.text((x1 + 4, (y0 + y1) / 2 + 30), label, fill=(220, 0, 0))
        elif side == "south":
            draw.text(((x0 + x1) / 2 - 3 * len(label), y1 + 18), label, fill=(220, 0, 0))
        else:
            draw.text(((x0 + x1) / 2 - 3 * len(label), y0 - 30), label, fill=(220, 0, 0))

    # legend
    entries = [("lanes 0-15", colour("lane3"))] + [(name, rgb) for name, rgb in CENTRE.items()]
    x, y = margin, height + 2 * margin + 18
    for name, rgb in entries:
        draw.rectangle([x, y, x + 12, y + 12], fill=rgb)
        draw.text((x + 16, y), name, fill="black")
        x += 24 + 7 * len(name)
        if x > width - 60:
            x, y = margin, y + 20
    counts = ", ".join(f"{unit} {len(boxes)}" for unit, boxes in sorted(cells.items()) if not unit.startswith("lane"))
    draw.text((margin, 8), f"cells by unit; signal pins in red, supply pins in grey; SRAMs grey", fill="black")
    image.save(out)
    print(f"floorplan picture: {out}, {sum(len(b) for b in cells.values())} cells; {counts}")


def read_guides(path, die, gcell):
    columns = int((die[2] - die[0]) / gcell) + 1
    rows = int((die[3] - die[1]) / gcell) + 1
    demand = {"H": np.zeros((rows, columns)), "V": np.zeros((rows, columns))}
    segments = 0
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in LAYERS:
                continue
            direction = LAYERS[fields[4]][0]
            xa, ya, xb, yb = (int(value) / 1000.0 for value in fields[:4])
            c0, c1 = round((xa - die[0]) / gcell), round((xb - die[0]) / gcell) - 1
            r0, r1 = round((ya - die[1]) / gcell), round((yb - die[1]) / gcell) - 1
            if direction == "H" and c1 > c0:
                demand["H"][r0:r1 + 1, c0:c1 + 1] += 1
                segments += 1
            elif direction == "V" and r1 > r0:
                demand["V"][r0:r1 + 1, c0:c1 + 1] += 1
                segments += 1
    if segments == 0:
        sys.exit(f"floorplan picture: no wire segments in {path}")
    return demand


def draw_congestion(die, macros, demand, gcell, width, out):
    capacity = {"H": 0.0, "V": 0.0}
    for direction, pitch, adjustment in LAYERS.values():
        capacity[direction] += int(gcell / pitch) * (1 - adjustment)
    ratio = np.maximum(demand["H"] / capacity["H"], demand["V"] / capacity["V"])
    ratio = ratio[::-1]
    red = np.clip(ratio * 2 - 0.6, 0, 1)
    green = np.clip(1.4 - np.abs(ratio - 0.7) * 2.5, 0, 1) * (ratio < 0.95)
    blue = np.clip(0.6 - ratio, 0, 1)
    over = ratio >= 1.0
    rgb = np.stack([red, green, blue], axis=-1)
    rgb[over] = 1.0
    heat = Image.fromarray((rgb * 255).astype(np.uint8))
    scale, height, margin, to_pixels = frame(die, width)
    heat = heat.resize((width, height), Image.NEAREST)
    image = Image.new("RGB", (width + 2 * margin, height + 2 * margin + 30), "white")
    image.paste(heat, (margin, margin))
    draw = ImageDraw.Draw(image)
    for _, box in macros:
        a = to_pixels(box[0], box[3])
        b = to_pixels(box[2], box[1])
        draw.rectangle([a[0], a[1], b[0], b[1]], outline=(160, 160, 160))
    hot = int(over.sum())
    draw.text((margin, 8), f"guide demand against an estimate of the adjusted capacity, {gcell} um gcells; white is at or over it ({hot} gcells), "
              f"blue empty, red near full", fill="black")
    image.save(out)
    print(f"congestion picture: {out}, peak {ratio.max():.2f}, {hot} gcells at or above the estimated capacity, "
          f"{int((ratio >= 0.9).sum())} at 90% or more")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("map", help="unit map written by flow/unit_map.tcl")
    parser.add_argument("--out", required=True, help="PNG of the cells by unit")
    parser.add_argument("--guides", help="route guides of the global route")
    parser.add_argument("--congestion", help="PNG of the congestion")
    parser.add_argument("--gcell", type=float, default=7.2)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    die, macros, pins, cells = read_map(args.map)
    draw_units(die, macros, pins, cells, args.width, args.out)
    if args.guides:
        if not args.congestion:
            sys.exit("floorplan picture: --guides needs --congestion")
        draw_congestion(die, macros, read_guides(args.guides, die, args.gcell), args.gcell, args.width, args.congestion)


if __name__ == "__main__":
    main()
