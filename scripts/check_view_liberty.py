#!/usr/bin/env python3
"""Holds each timing model of the block to the netlist's ports, to the clock of each port and to its corner."""
import argparse
import re
import sys
import tomllib

from view_files import ViewError, bits, netlist_ports, read_liberty

CLOCKS = ("core_clk", "fab_clk")
CLOCK_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
INPUT_ARCS = {"setup_rising", "hold_rising"}
OUTPUT_ARCS = {"rising_edge"}
# corner in the library name, as in dup_slow_1p08V_125C
CORNER = re.compile(r"_(\d+)p(\d+)V_(m?)(\d+)C$")


def clocks_of(port, fab_chains):
    """The clocks that a port's arcs must refer to in mission mode."""
    chain = re.match(r"scan_(in|out)\[(\d+)\]$", port)
    if chain:
        return {"fab_clk"} if int(chain.group(2)) < fab_chains else {"core_clk"}
    if port in CLOCKS:
        return {port}
    if port == "core_rst_n":
        # synchronised into both clocks
        return {"core_clk", "fab_clk"}
    if port in ("scan_en", "scan_mode"):
        # held by the mission mode's case analysis
        return set()
    return {"fab_clk"}


def pin_arcs(pin, direction):
    """(direction, [(related pin, timing type)], {timing type: table values}) of a pin."""
    arcs = []
    tables = {}
    for timing in pin.children("timing"):
        kind = timing.attributes.get("timing_type", "combinational")
        arcs.append((timing.attributes.get("related_pin", pin.name), kind))
        for table in timing.groups:
            if "values" in table.attributes:
                tables.setdefault(kind, []).extend(float(v) for row in table.attributes["values"] for v in row.split(","))
    return (pin.attributes.get("direction", direction), arcs, tables)


def expand_buses(library, cell):
    types = {}
    for kind in library.children("type"):
        types[kind.name] = (int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))
    expanded = {}
    for bus in cell.children("bus"):
        width = types.get(bus.attributes.get("bus_type"))
        if width is None:
            raise ViewError(f"bus {bus.name} has no known type")
        direction = bus.attributes.get("direction")
        named = {pin.name: pin for pin in bus.children("pin")}
        for bit in bits(bus.name, width):
            pin = named.get(bit)
            expanded[bit] = (direction, pin)
    return expanded


def check_model(path, ports, fab_chains, unread, top):
    failures = []
    library = read_liberty(path)
    corner = CORNER.search(library.name)
    if not corner:
        return [f"{path}: library {library.name} names no corner"], None
    volts = float(f"{corner.group(1)}.{corner.group(2)}")
    degrees = float(corner.group(4)) * (-1 if corner.group(3) else 1)
    nominal = (float(library.attributes.get("nom_voltage", "nan")), float(library.attributes.get("nom_temperature", "nan")))
    if nominal != (volts, degrees):
        failures.append(f"{library.name} is characterised at {nominal[0]} V and {nominal[1]} C, not at its corner")

    cells = [cell for cell in library.children("cell") if cell.name == top]
    if len(cells) != 1:
        return failures + [f"{library.name} has {len(cells)} cells named {top}"], None
    cell = cells[0]

    pins = {pin.name: pin_arcs(pin, None) for pin in cell.children("pin")}
    for bit, (direction, pin) in expand_buses(library, cell).items():
        pins[bit] = pin_arcs(pin, direction) if pin else (direction, [], {})

    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing:
        failures.append(f"{library.name} lacks {len(missing)} ports, such as {missing[:4]}")
    if extra:
        failures.append(f"{library.name} has {len(extra)} pins that are no port, such as {extra[:4]}")

    counts = {"setup": 0, "hold": 0, "clock-to-output": 0}
    for port in sorted(set(ports) & set(pins)):
        direction, arcs, _ = pins[port]
        if direction != ports[port]:
            failures.append(f"{library.name}: {port} is {direction}, the netlist's port is {ports[port]}")
        related = {clock for clock, _ in arcs}
        kinds = {kind for _, kind in arcs}
        wanted_clocks = set() if port in unread else clocks_of(port, fab_chains)
        if port in CLOCKS:
            wanted_kinds = CLOCK_ARCS
        elif not wanted_clocks:
            wanted_kinds = set()
        elif ports[port] == "input":
            wanted_kinds = INPUT_ARCS
        else:
            wanted_kinds = OUTPUT_ARCS
        if related != wanted_clocks or kinds != wanted_kinds:
            failures.append(f"{library.name}: {port} has {sorted(kinds) or 'no'} arcs on {sorted(related) or 'no clock'}, "
                            f"not {sorted(wanted_kinds) or 'none'} on {sorted(wanted_clocks) or 'no clock'}")
        counts["setup"] += sum(1 for _, kind in arcs if kind == "setup_rising")
        counts["hold"] += sum(1 for _, kind in arcs if kind == "hold_rising")
        counts["clock-to-output"] += sum(1 for _, kind in arcs if kind == "rising_edge")

    marked = {pin.name for pin in cell.children("pin") if pin.attributes.get("clock") == "true"}
    if marked != set(CLOCKS):
        failures.append(f"{library.name} marks {sorted(marked)} as clocks, not {list(CLOCKS)}")

    summary = {
        "name": library.name,
        "insertion": {clock: pins[clock][2].get("max_clock_tree_path", [0])[0] for clock in CLOCKS if clock in pins},
        "output": max((max(pins[p][2].get("rising_edge", [0])) for p in pins), default=0),
        "counts": counts,
    }
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="Liberty files, slowest corner first")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--fab-chains", type=int, required=True, help="scan chains on fab_clk, numbered first")
    parser.add_argument("--config", required=True, help="sign-off configuration whose unread inputs have no arcs")
    parser.add_argument("--top", default="dup")
    args = parser.parse_args()

    try:
        ports = netlist_ports(args.netlist, args.top)
        settings = tomllib.load(open(args.config, "rb"))
        unread = {name for entry in settings.get("allow", []) if entry.get("what") == "unread_input"
                  for name in entry["names"]}
    except (ViewError, OSError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"FAIL liberty: {error}")
        sys.exit(1)

    failures = []
    summaries = []
    for path in args.models:
        try:
            found, summary = check_model(path, ports, args.fab_chains, unread, args.top)
        except (ViewError, OSError, ValueError) as error:
            found, summary = [f"{path}: {error}"], None
        failures += found
        if summary:
            summaries.append(summary)
            counts = summary["counts"]
            insertion = ", ".join(f"{clock} {value:.3f} ns" for clock, value in summary["insertion"].items())
            print(f"liberty: {summary['name']}, {counts['setup']} setup, {counts['hold']} hold and "
                  f"{counts['clock-to-output']} clock-to-output arcs, latest insertion at a sharp edge {insertion}")

    # each faster corner has less insertion and clock-to-output delay
    for slower, faster in zip(summaries, summaries[1:]):
        for clock in CLOCKS:
            if faster["insertion"].get(clock, 0) >= slower["insertion"].get(clock, 0):
                failures.append(f"{faster['name']} gives {clock} no less insertion than {slower['name']}")
        if faster["output"] >= slower["output"]:
            failures.append(f"{faster['name']} gives no shorter clock-to-output than {slower['name']}")

    for failure in failures:
        print(f"FAIL liberty: {failure}")
    if failures or len(summaries) != len(args.models):
        sys.exit(1)
    print(f"PASS liberty: {len(summaries)} models with the netlist's {len(ports)} ports, each port's arcs on its own clock")


if __name__ == "__main__":
    main()
