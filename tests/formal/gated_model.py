"""Flat formal models of the core with every clock gate as a register enable."""

import json
import re
import subprocess
import sys
import time

GATE_CELL = "sg13g2_slgcp_1"
FLOPS = ("$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe")

SRAMS = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": (64, ("A",)),
    "RM_IHPSG13_2P_256x32_c2_bm_bist": (32, ("A", "B")),
}

BOXES = f"""(* blackbox *)
module {GATE_CELL} (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
endmodule
"""


def strip_assertions(text):
    """The RTL's own concurrent assertions are left out, since yosys cannot read them."""
    return re.sub(r"\n\s*\w+\s*:\s*assert property\s*\(.*?\);", "\n", text, flags=re.S)


def boxes():
    """Black boxes of the clock gate cell and the SRAM macros."""
    text = BOXES
    for name, (width, sides) in SRAMS.items():
        ports = []
        for side in sides:
            for pin, bits, direction in (("CLK", 1, "input"), ("MEN", 1, "input"), ("WEN", 1, "input"),
                                         ("REN", 1, "input"), ("ADDR", 8, "input"), ("DIN", width, "input"),
                                         ("DLY", 1, "input"), ("DOUT", width, "output"), ("BM", width, "input"),
                                         ("BIST_CLK", 1, "input"), ("BIST_EN", 1, "input"), ("BIST_MEN", 1, "input"),
                                         ("BIST_WEN", 1, "input"), ("BIST_REN", 1, "input"),
                                         ("BIST_ADDR", 8, "input"), ("BIST_DIN", width, "input"),
                                         ("BIST_BM", width, "input")):
                ports.append(f"  {direction} [{bits - 1}:0] {side}_{pin}")
        text += f"\n(* blackbox *)\nmodule {name} (\n" + ",\n".join(ports) + "\n);\nendmodule\n"
    return text


def elaborate(build, sources, top):
    """Flat model with the clock gates and SRAMs left as cells, as JSON.

    The SRAMs are black boxes while the design is read, so that the logic
    that feeds them is kept.
    """
    (build / "rtl").mkdir(exist_ok=True)
    files = []
    for path in sources:
        copy = build / "rtl" / path.name
        copy.write_text(strip_assertions(path.read_text()))
        files.append(copy)
    (build / "boxes.sv").write_text(boxes())
    files.append(build / "boxes.sv")

    names = " ".join(str(path) for path in files)
    script = (f"read_slang {names} --top {top}; hierarchy -top {top}; proc; flatten; memory_map; "
              f"opt_clean; write_json {build / 'design.json'}")
    result = subprocess.run(["yosys", "-q", "-l", str(build / "design.log"), "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.exit(f"elaboration failed, see {build / 'design.log'}")
    return json.loads((build / "design.json").read_text())


def rtl_files(folder):
    """The RTL of a folder, with the package first."""
    return [folder / "dup_pkg.sv"] + sorted(path for path in folder.glob("*.sv") if path.name != "dup_pkg.sv")


def flag(cell, name):
    """A one-bit parameter of a cell."""
    return cell["parameters"][name].lstrip("0") == "1"


class Netlist:
    """Just enough of a yosys JSON module to add cells to it."""

    def __init__(self, module):
        self.module = module
        used = [bit for net in module["netnames"].values() for bit in net["bits"]]
        used += [bit for cell in module["cells"].values() for bits in cell["connections"].values() for bit in bits]
        self.next_bit = 1 + max(bit for bit in used if isinstance(bit, int))
        self.count = 0

    def bits(self, width):
        start = self.next_bit
        self.next_bit += width
        return list(range(start, start + width))

    def add(self, kind, connections, parameters, outputs, name=None):
        self.count += 1
        directions = {pin: "output" if pin in outputs else "input" for pin in connections}
        self.module["cells"][name or f"$gated_model${self.count}"] = {
            "hide_name": 0 if name else 1, "type": kind, "attributes": {}, "port_directions": directions,
            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
            "connections": connections,
        }

    def logic(self, kind, inputs):
        """A one-bit result of a gate or comparison."""
        output = self.bits(1)
        ports = dict(zip("AB", inputs))
        parameters = {f"{port}_SIGNED": 0 for port in ports}
        parameters.update({f"{port}_WIDTH": len(bits) for port, bits in ports.items()})
        parameters["Y_WIDTH"] = len(output)
        self.add(kind, {**ports, "Y": output}, parameters, ("Y",))
        return output

    def mux(self, low, high, select):
        output = self.bits(len(low))
        self.add("$mux", {"A": low, "B": high, "S": select, "Y": output}, {"WIDTH": len(low)}, ("Y",))
        return output


def active(netlist, cell, pin):
    """The bit that is high while a control pin of a register is asserted."""
    bit = cell["connections"][pin]
    return bit if flag(cell, f"{pin}_POLARITY") else netlist.logic("$not", (bit,))


def gates_as_enables(module, netlist):
    """Every clock gate becomes the enable of the registers below it.

    A register on a gated clock is moved to the free clock, with the enables
    of all gates on its clock path (each GATE or SCE) as its own enable. The
    enable is read at the edge, as the gate's latch holds it through the high
    phase. Returns the registers below the root gate with the gated clock of
    each, the clock gates by their gated clock, and the enable of each gated
    clock.
    """
    root = module["ports"]["clk"]["bits"][0]
    gates = {}
    for name, cell in list(module["cells"].items()):
        if cell["type"] == GATE_CELL:
            pins = {pin: bits[0] for pin, bits in cell["connections"].items()}
            gates[pins["GCLK"]] = dict(pins, name=name)
            del module["cells"][name]
    enables = {}

    def enable(clock):
        if clock == root:
            return None
        if clock not in gates:
            sys.exit("a register clock is neither the root clock nor a gated clock")
        if clock not in enables:
            pins = gates[clock]
            own = netlist.logic("$or", ([pins["GATE"]], [pins["SCE"]]))
            parent = enable(pins["CLK"])
            enables[clock] = own if parent is None else netlist.logic("$and", (parent, own))
        return enables[clock]

    gated = {}
    clocks = {}
    for name, cell in list(module["cells"].items()):
        if cell["type"] not in FLOPS:
            if cell["type"].startswith("$") and re.search(r"ff|latch|mem", cell["type"]):
                sys.exit(f"register cell {cell['type']} is not handled")
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input" and any(bit in gates for bit in bits):
                    if cell["type"] not in SRAMS:
                        sys.exit(f"a gated clock reaches {name} {pin}")
            continue
        if not flag(cell, "CLK_POLARITY"):
            sys.exit("a register takes the falling edge")
        clock = cell["connections"]["CLK"][0]
        clock_enable = enable(clock)
        if clock_enable is None:
            continue
        clocks[name] = clock
        if cell["type"].endswith("e"):
            clock_enable = netlist.logic("$and", (active(netlist, cell, "EN"), clock_enable))
        else:
            cell["type"] += "e"
        cell["parameters"]["EN_POLARITY"] = format(1, "032b")
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["EN"] = clock_enable
        cell["connections"]["CLK"] = [root]
        gated[name] = cell
    return gated, clocks, gates, enable


def model_srams(module, netlist, enable):
    """Each SRAM port becomes a register for its read data.

    The register takes any value at an edge where the port is enabled and
    holds otherwise, as the macro's output does. The contents are not kept,
    which only widens what the proof covers.
    """
    root = module["ports"]["clk"]["bits"][0]
    ports = {}
    for name, cell in list(module["cells"].items()):
        if cell["type"] not in SRAMS:
            continue
        width, sides = SRAMS[cell["type"]]
        for side in sides:
            pins = cell["connections"]
            clock_enable = enable(pins[f"{side}_CLK"][0])
            port_enable = pins[f"{side}_MEN"]
            if clock_enable is not None:
                port_enable = netlist.logic("$and", (clock_enable, port_enable))
            register = f"{name}.{side}"
            netlist.add("$dffe", {"CLK": [root], "EN": port_enable, "D": netlist.bits(width), "Q": pins[f"{side}_DOUT"]},
                        {"WIDTH": width, "CLK_POLARITY": 1, "EN_POLARITY": 1}, ("Q",), register)
            ports[register] = module["cells"][register]
        del module["cells"][name]
    return ports


def run_sby(build, name, text):
    """Run a proof task; returns its verdict, the failing step if any, and the time taken."""
    started = time.time()
    (build / f"{name}.sby").write_text(text)
    result = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=build,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (build / f"{name}.log").write_text(result.stdout)
    verdicts = re.findall(r"DONE \((\w+), rc=\d+\)", result.stdout)
    steps = re.findall(r"failed assertion .* step (\d+)", result.stdout)
    verdict = verdicts[-1] if verdicts else "ERROR"
    return verdict, int(steps[0]) if steps else None, time.time() - started


def gates_above(gates, clock):
    """The names of the clock gates on the path of a gated clock."""
    names = []
    while clock in gates:
        names.append(gates[clock]["name"])
        clock = gates[clock]["CLK"]
    return names
