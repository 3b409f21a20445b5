#!/usr/bin/env python3
"""Holds the floorplan, the placed design and the flow settings to the floorplan and scan targets."""
import argparse
import collections
import os
import re
import sys

DEPTH_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
EDGE_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# the outline fills 68% of the core at the floorplan, with flip-flops counted
# as their scan twins
UTILISATION_CEILING = 69.0
# width 1.5 times height, to a row and a site
ASPECT = 1.5
ASPECT_TOLERANCE = 0.003
CHAINS = 64
CHAIN_LIMIT = 500
TOP_SIGNAL_LAYER = "Metal5"
STRAP_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
FORBIDDEN_LAYER = "TopMetal2"


class Def:
    def __init__(self, path, site):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = die
        self.rows = [
            (int(x), int(y), int(nx) * int(sx))
            for x, y, nx, sx in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)
        ]
        # the core is the area that the rows cover
        row_height = round(site[1] * self.dbu)
        self.core = [min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                     max(r[0] + r[2] for r in self.rows), max(r[1] for r in self.rows) + row_height]
        self.components = {}
        for body in self._section(text, "COMPONENTS"):
            found = re.match(r"-\s+(\S+)\s+(\S+)", body)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
            if found:
                name, master = found.groups()
                status, x, y, orient = place.groups() if place else (None, 0, 0, None)
                self.components[name] = (master, int(x), int(y), orient, status)
        self.pins = {}
        for body in self._section(text, "PINS"):
            name = re.match(r"-\s+(\S+)", body).group(1)
            net = re.search(r"\+\s+NET\s+(\S+)", body)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", body)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            special = re.search(r"\+\s+SPECIAL", body) or re.search(r"\+\s+USE\s+(POWER|GROUND)", body)
            self.pins[name] = {
                "net": net.group(1) if net else None,
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)), int(place.group(3))) if place else None,
                "supply": bool(special),
            }
        self.nets = {}
        for body in self._section(text, "NETS"):
            name = re.match(r"-\s+(\S+)", body).group(1)
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        # supply straps, leaving out the pads of via stacks
        self.special_layers = collections.Counter()
        self.all_special_layers = set()
        for body in self._section(text, "SPECIALNETS"):
            for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+\s+(?:\+\s+SHAPE\s+\S+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)", body):
                self.all_special_layers.add(layer)
                xy = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
                if len(xy) == 2:
                    (x1, y1), (x2, y2) = xy
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    if abs(int(x2) - int(x1)) + abs(int(y2) - int(y1)) >= 10 * self.dbu:
                        self.special_layers[layer] += 1
        self.wire_layers = collections.Counter()
        for body in self._section(text, "NETS"):
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body):
                self.wire_layers[layer] += 1

    @staticmethod
    def _section(text, name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not found:
            return []
        return [s.strip() for s in re.split(r";\s*\n", found.group(1)) if s.strip().startswith("-")]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            found = re.match(r"\s*(?:MACRO|SITE)\s+(\S+)\s*$", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def make_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def box_of(design, sizes, name):
    master, x, y, orient, _ = design.components[name]
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * design.dbu), y + round(height * design.dbu))


def bank_index(name):
    found = re.search(r"\[(\d+)\][^\[]*$", name.replace("\\", ""))
    return int(found.group(1)) if found else None


def check_outline(check, design, sizes, settings):
    area = 0.0
    for master, *_ in design.components.values():
        width, height = sizes[master]
        area += width * height
    core_width = (design.core[2] - design.core[0]) / design.dbu
    core_height = (design.core[3] - design.core[1]) / design.dbu
    utilisation = 100.0 * area / (core_width * core_height)
    die = [v / design.dbu for v in design.die]
    core = [v / design.dbu for v in design.core]
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core_width:.2f} x {core_height:.2f} um, "
          f"utilisation {utilisation:.2f} %")
    outline = [float(v) for v in settings["DIE_AREA"].split()]
    core_area = [float(v) for v in settings["CORE_AREA"].split()]
    check.expect(all(abs(a - b) < 1e-6 for a, b in zip(die, outline)), f"die {die} is not the outline {outline} of the settings")
    check.expect(all(abs(a - b) < 1e-6 for a, b in zip(core, core_area)), f"core {core} is not the core {core_area} of the settings")
    aspect = core_width / core_height
    check.expect(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"core width {aspect:.4f} times its height, not {ASPECT}")
    for x, y, length in design.rows:
        inside = design.core[0] <= x and x + length <= design.core[2] and design.core[1] <= y < design.core[3]
        check.expect(inside, f"row at {x / design.dbu} {y / design.dbu} lies outside the core")
    check.expect(utilisation <= UTILISATION_CEILING, f"utilisation at the floorplan {utilisation:.2f} %, over {UTILISATION_CEILING} %")


def check_macros(check, design, sizes, keepout, site_width):
    core = design.core
    step = round(site_width * design.dbu)
    depth = sorted((bank_index(n), n) for n, c in design.components.items() if c[0] == DEPTH_MASTER)
    edge = sorted((bank_index(n), n) for n, c in design.components.items() if c[0] == EDGE_MASTER)
    check.expect([i for i, _ in depth] == list(range(8)), f"depth banks found: {[i for i, _ in depth]}")
    check.expect([i for i, _ in edge] == list(range(4)), f"edge banks found: {[i for i, _ in edge]}")
    boxes = {}
    for index, name in depth + edge:
        status = design.components[name][4]
        check.expect(status in ("FIXED", "FIRM", "PLACED"), f"{name} is not placed")
        boxes[name] = box_of(design, sizes, name)
    for index, name in depth:
        box = boxes[name]
        orient = design.components[name][3]
        if index < 4:
            check.expect(orient == "N", f"depth bank {index} is {orient}, not N (R0)")
            check.expect(box[3] == core[3], f"depth bank {index} is not on the north edge")
        else:
            check.expect(orient == "FS", f"depth bank {index} is {orient}, not FS (MX)")
            check.expect(box[1] == core[1], f"depth bank {index} is not on the south edge")
    for row in (depth[:4], depth[4:]):
        xs = [boxes[name][0] for _, name in row]
        check.expect(xs == sorted(xs), f"depth banks {[i for i, _ in row]} are not in order from west to east")
    for index, name in edge:
        box = boxes[name]
        orient = design.components[name][3]
        if index < 2:
            check.expect(orient == "W", f"edge bank {index} is {orient}, not W (R90, pins east)")
            check.expect(box[0] == core[0], f"edge bank {index} is not on the west edge")
        else:
            check.expect(orient == "E", f"edge bank {index} is {orient}, not E (R270, pins west)")
            check.expect(0 <= core[2] - box[2] < step, f"edge bank {index} is not on the east edge")
    for upper, lower in ((0, 1), (2, 3)):
        check.expect(boxes[edge[upper][1]][1] > boxes[edge[lower][1]][3], f"edge bank {upper} is not above edge bank {lower}")
    names = list(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
            check.expect(not overlap, f"{first} overlaps {second}")
    margin = round(keepout * design.dbu)
    intruders = 0
    for name, (master, x, y, orient, status) in design.components.items():
        if master in (DEPTH_MASTER, EDGE_MASTER) or status is None:
            continue
        cell = box_of(design, sizes, name)
        for box in boxes.values():
            if cell[0] < box[2] + margin and box[0] - margin < cell[2] and cell[1] < box[3] + margin and box[1] - margin < cell[3]:
                intruders += 1
                break
    print(f"cells inside a macro keep-out of {keepout} um: {intruders}")
    check.expect(intruders == 0, f"{intruders} cells lie inside a macro keep-out")
    return boxes


def check_pins(check, design):
    die = design.die
    centre = (die[0] + die[2]) / 2
    sides = collections.Counter()
    for name, pin in design.pins.items():
        if pin["supply"]:
            continue
        if pin["at"] is None:
            check.expect(False, f"port {name} is not placed")
            continue
        x, y = pin["at"]
        reach = design.dbu
        side = {x - die[0] <= reach: "west", die[2] - x <= reach: "east",
                y - die[1] <= reach: "south", die[3] - y <= reach: "north"}.get(True)
        if re.match(r"(guide|tof)_", name):
            wanted = "west"
        elif name.startswith("depth_"):
            wanted = "east"
        else:
            wanted = "south"
        sides[side] += 1
        check.expect(side == wanted, f"port {name} is on the {side} edge, not {wanted}")
        check.expect(pin["layer"] is not None and layer_rank(pin["layer"]) <= layer_rank(TOP_SIGNAL_LAYER),
                     f"port {name} is on {pin['layer']}")
        if name in ("core_clk", "fab_clk"):
            offset = abs(x - centre) / (die[2] - die[0])
            check.expect(offset < 0.05, f"{name} lies {100 * offset:.1f} % of the width from the centre")
    print("ports by edge: " + ", ".join(f"{k} {v}" for k, v in sorted(sides.items(), key=str)))


def layer_rank(layer):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    return order.index(layer) if layer in order else len(order)


def check_layers(check, design, settings):
    check.expect(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_SIGNAL_LAYER}")
    for layer in design.wire_layers:
        check.expect(layer_rank(layer) <= layer_rank(TOP_SIGNAL_LAYER), f"signal wires on {layer}")
    supply = set(design.special_layers)
    check.expect(FORBIDDEN_LAYER not in design.all_special_layers, f"the grid draws on {FORBIDDEN_LAYER}")
    check.expect(supply <= STRAP_LAYERS, f"the grid has straps on {sorted(supply - STRAP_LAYERS)}")
    check.expect({"Metal5", "TopMetal1"} <= supply, f"the grid lacks Metal5 or TopMetal1 straps: {sorted(supply)}")
    print("grid straps on " + ", ".join(sorted(supply)))


def check_chains(check, design, fab_chains):
    components = design.components
    drivers = {}
    readers = collections.defaultdict(list)
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = components.get(inst, ("",))[0]
            if pin in ("Q", "X", "Y", "GCLK", "L_HI", "L_LO", "Q_N") or (master.startswith("RM_") and "DOUT" in pin):
                drivers[net] = (inst, pin)
            else:
                readers[net].append((inst, pin))
    net_of = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in design.pins.items()}

    def through_buffers(net, inverted=False, depth=0):
        # readers of a net past buffers and inverter pairs that the layout added,
        # with the polarity at which each is reached
        found = []
        if net is None or depth > 50:
            return found
        for inst, pin in readers.get(net, []):
            master = components[inst][0]
            if re.match(r"sg13g2_buf_", master) and pin == "A":
                found += through_buffers(net_of.get((inst, "X")), inverted, depth + 1)
            elif re.match(r"sg13g2_inv_", master) and pin == "A":
                found += through_buffers(net_of.get((inst, "Y")), not inverted, depth + 1)
            else:
                found.append((inst, pin, inverted))
        return found

    port_of_net = collections.defaultdict(list)
    for name, pnet in port_net.items():
        port_of_net[pnet].append(name)

    def reaches_port(net, port):
        frontier = [(net, False)]
        for _ in range(50):
            following = []
            for current, inverted in frontier:
                if port in port_of_net.get(current, []):
                    return not inverted
                for inst, pin in readers.get(current, []):
                    master = components[inst][0]
                    if re.match(r"sg13g2_buf_", master) and pin == "A":
                        following.append((net_of.get((inst, "X")), inverted))
                    elif re.match(r"sg13g2_inv_", master) and pin == "A":
                        following.append((net_of.get((inst, "Y")), not inverted))
            frontier = following
        return False

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(200):
            for name, pnet in port_net.items():
                if pnet == net and name in ("core_clk", "fab_clk"):
                    return name
            driver = drivers.get(net)
            if driver is None:
                return None
            master = components[driver[0]][0]
            if master.startswith("sg13g2_slgcp"):
                net = net_of.get((driver[0], "CLK"))
            elif re.match(r"sg13g2_(buf|inv)_", master):
                net = net_of.get((driver[0], "A"))
            else:
                return None
        return None

    scan_flops = {n for n, c in components.items() if c[0].startswith("sg13g2_sdf")}
    seen = set()
    for chain in range(CHAINS):
        wanted_clock = "fab_clk" if chain < fab_chains else "core_clk"
        net = port_net.get(f"scan_in[{chain}]")
        members = []
        while True:
            scan_readers = [(i, inverted) for i, p, inverted in through_buffers(net) if p == "SCD"]
            if len(scan_readers) != 1:
                break
            inst, inverted = scan_readers[0]
            check.expect(not inverted, f"chain {chain} inverts ahead of {inst}")
            if inst in seen or inst in members:
                check.expect(False, f"chain {chain} runs into {inst} twice")
                break
            members.append(inst)
            net = net_of.get((inst, "Q"))
        seen.update(members)
        reaches_out = bool(members) and reaches_port(net_of.get((members[-1], "Q")), f"scan_out[{chain}]")
        clocks = {clock_port(inst) for inst in members}
        check.expect(0 < len(members) <= CHAIN_LIMIT, f"chain {chain} has {len(members)} flops")
        check.expect(reaches_out, f"chain {chain} does not end at scan_out[{chain}]")
        check.expect(clocks == {wanted_clock}, f"chain {chain} is clocked by {sorted(map(str, clocks))}, not {wanted_clock}")
        if members:
            last = members[-1].replace("\\", "")
            check.expect(not re.search(r"\.stage1[\[$]", last), f"chain {chain} ends on a synchroniser's first stage {last}")
    missing = scan_flops - seen
    print(f"scan: {len(seen)} of {len(scan_flops)} scan flops in {CHAINS} chains")
    check.expect(not missing, f"{len(missing)} scan flops in no chain, such as {sorted(missing)[:3]}")
    plain = [n for n, c in components.items() if re.match(r"sg13g2_df", c[0])]
    check.expect(not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--sdc", default="constraints/common.sdc", help="constraints that split the chains by clock")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = make_settings(args.config)
    sizes = lef_sizes(args.lef)
    keepout = float(settings["MACRO_KEEPOUT"])
    found = re.search(r"^set fab_scan_chains (\d+)", open(args.sdc).read(), re.M)
    if not found:
        sys.exit(f"{args.sdc} sets no fab_scan_chains")
    fab_chains = int(found.group(1))
    check = Checker()

    site = sizes["CoreSite"]
    floorplan = Def(args.floorplan, site)
    missing = {c[0] for c in floorplan.components.values()} - set(sizes)
    if missing:
        sys.exit("no LEF size for " + " ".join(sorted(missing)))
    check_outline(check, floorplan, sizes, settings)
    check_macros(check, floorplan, sizes, keepout, site[0])
    check_layers(check, floorplan, settings)

    if args.placed:
        placed = Def(args.placed, site)
        missing = {c[0] for c in placed.components.values()} - set(sizes)
        if missing:
            sys.exit("no LEF size for " + " ".join(sorted(missing)))
        check.expect(placed.die == floorplan.die and placed.core == floorplan.core, "the outline changed after the floorplan")
        check_macros(check, placed, sizes, keepout, site[0])
        check_pins(check, placed)
        check_layers(check, placed, settings)
        unplaced = [n for n, c in placed.components.items() if c[4] is None]
        check.expect(not unplaced, f"{len(unplaced)} cells are not placed, such as {unplaced[:3]}")
        check_chains(check, placed, fab_chains)

    for failure in check.failures:
        print("FAIL " + failure)
    print(f"{check.passes} checks passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
