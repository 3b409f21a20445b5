#!/usr/bin/env python3
"""Holds the block's LEF abstract to its GDS outline, its netlist's ports and the floorplan's pin sides and layers."""
import argparse
import re
import sys

from view_files import ViewError, netlist_ports, read_lef

# pin sides and layers of the floorplan, first match wins
SIDES = [
    (r"(guide|tof)_", "west", "Metal3"),
    (r"depth_", "east", "Metal3"),
    (r".", "south", "Metal2"),
]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CHIP_LAYERS = {"TopMetal2", "TopVia2"}
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
# outline within half a database unit
TOLERANCE = 0.0005


def gds_outline(path, top):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    names = [cell.name for cell in layout.top_cells()]
    if names != [top]:
        raise ViewError(f"GDS {path} has top cells {names}, not {top}")
    # prBoundary of the kit's layer map
    boundary = layout.find_layer(189, 4)
    cell = layout.top_cell()
    if boundary is None or cell.shapes(boundary).is_empty():
        raise ViewError(f"GDS {path} draws no outline (189/4) in {top}")
    box = cell.dbbox_per_layer(boundary)
    return box.left, box.bottom, box.right, box.top


def side_of(box, width, height):
    x0, y0, x1, y1 = box
    touches = []
    if abs(x0) <= TOLERANCE:
        touches.append("west")
    if abs(x1 - width) <= TOLERANCE:
        touches.append("east")
    if abs(y0) <= TOLERANCE:
        touches.append("south")
    if abs(y1 - height) <= TOLERANCE:
        touches.append("north")
    return touches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dup")
    args = parser.parse_args()

    failures = []
    try:
        macros = read_lef(args.lef)
        if list(macros) != [args.top]:
            raise ViewError(f"{args.lef} holds the macros {list(macros)}, not {args.top} alone")
        macro = macros[args.top]
        ports = netlist_ports(args.netlist, args.top)
        outline = gds_outline(args.gds, args.top)
    except (ViewError, OSError) as error:
        print(f"FAIL abstract: {error}")
        sys.exit(1)

    # size against the GDS outline
    if macro.size is None:
        failures.append("the abstract has no SIZE")
        width = height = 0.0
    else:
        width, height = macro.size
        drawn = (outline[2] - outline[0], outline[3] - outline[1])
        if outline[:2] != (0, 0) or abs(drawn[0] - width) > TOLERANCE or abs(drawn[1] - height) > TOLERANCE:
            failures.append(f"SIZE {width} x {height} um, but the GDS outline runs from {outline[:2]} to {outline[2:]}")

    # pins against the netlist's ports
    signals = {name: pin for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    if missing:
        failures.append(f"{len(missing)} netlist ports have no pin, such as {missing[:4]}")
    if extra:
        failures.append(f"{len(extra)} pins are no netlist port, such as {extra[:4]}")
    for name in sorted(set(ports) & set(signals)):
        if signals[name].direction != DIRECTIONS[ports[name]]:
            failures.append(f"pin {name} is {signals[name].direction}, the netlist's port is {ports[name]}")

    # sides and layers against the floorplan
    by_side = {}
    for name, pin in sorted(signals.items()):
        wanted_side, wanted_layer = next((side, layer) for pattern, side, layer in SIDES if re.match(pattern, name))
        if len(pin.shapes) != 1:
            failures.append(f"pin {name} has {len(pin.shapes)} shapes, not one")
            continue
        layer, box = pin.shapes[0]
        touches = side_of(box, width, height)
        if touches != [wanted_side]:
            failures.append(f"pin {name} touches {touches or 'no edge'}, not the {wanted_side} edge alone")
        if layer != wanted_layer:
            failures.append(f"pin {name} is on {layer}, not {wanted_layer}")
        by_side.setdefault((wanted_side, layer), []).append(name)

    # supply pins: full-height straps on the top grid layer
    for name, use in SUPPLIES.items():
        pin = macro.pins.get(name)
        if pin is None:
            failures.append(f"no supply pin {name}")
            continue
        if pin.use != use:
            failures.append(f"supply pin {name} has USE {pin.use}, not {use}")
        layers = {layer for layer, _ in pin.shapes}
        if layers != {SUPPLY_LAYER}:
            failures.append(f"supply pin {name} is on {sorted(layers)}, not {SUPPLY_LAYER} alone")
        straps = [box for _, box in pin.shapes if abs(box[1]) <= TOLERANCE and abs(box[3] - height) <= TOLERANCE]
        if not straps:
            failures.append(f"supply pin {name} has no strap across the block")
        by_side[("supply " + name, SUPPLY_LAYER)] = straps

    # the chip's layers stay free
    used = {layer for pin in macro.pins.values() for layer, _ in pin.shapes} | set(macro.obstructions)
    if used & CHIP_LAYERS:
        failures.append(f"the abstract uses {sorted(used & CHIP_LAYERS)}, which belong to the chip")

    for (side, layer), names in sorted(by_side.items()):
        print(f"abstract: {side}, {layer}: {len(names)}")
    for failure in failures:
        print(f"FAIL abstract: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS abstract: {args.top} {width} x {height} um as drawn, {len(signals)} pins as the netlist's ports, "
          f"on their floorplan sides and layers, supplies on {SUPPLY_LAYER}")


if __name__ == "__main__":
    main()
