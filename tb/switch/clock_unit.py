#!/usr/bin/env python3
"""Finds the lane clock paths in a top netlist and prepares its SDF file for the simulator.

The run-time cell models have one plain path for each arc, so the simulator's
copy keeps one unconditional entry for each arc, the larger where several apply,
and leaves the timing checks out.
"""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "H", "L", "CON", "SN"}
REPEATERS = ("BUF", "HB", "INV")
INVERTING = ("INV", "CKINV", "NAND", "NOR")


def fail(message):
    sys.exit(f"clock_unit: {message}")


def plain(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        text = path.read_text()
        if not re.search(r"^module\s+txrs_top\b", text, re.M):
            fail(f"{path}: no module txrs_top")
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {pin: plain(net) for pin, net in PIN.findall(body)}
            self.cells[plain(name)] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (plain(name), pin)
                else:
                    self.loads.setdefault(net, []).append((plain(name), pin))
        if not self.cells:
            fail(f"{path}: no instances read")

    def cell(self, name, pattern):
        if name not in self.cells:
            fail(f"no instance {name}")
        cell, pins = self.cells[name]
        if not re.fullmatch(pattern, cell):
            fail(f"{name} is a {cell}, not {pattern}")
        return cell, pins

    def back(self, net, stop):
        """Repeaters from net back to the first other driver; returns (hops, net, inversions)."""
        chain = []
        inversions = 0
        while net not in stop and net in self.driver:
            name, output = self.driver[net]
            cell, pins = self.cells[name]
            if not cell.startswith(REPEATERS):
                break
            chain.append([name, cell, "A", output])
            inversions += cell.startswith("INV")
            net = pins["A"]
            if len(chain) > 64:
                fail(f"no end of the repeater chain at {net}")
        return chain[::-1], net, inversions


def probe(args):
    netlist = Netlist(args.netlist)
    paths = []

    # glitch-free mux and test mux
    mux = "u_clocks.u_lane_mux.u_nand"
    test = "u_clocks.u_lane_test_mux.u_select"
    nand_cell, nand_pins = netlist.cell(mux, r"NAND2x\w+")
    test_cell, test_pins = netlist.cell(test, r"AO22x\w+")
    middle, net, inversions = netlist.back(test_pins["B2"], {nand_pins["Y"]})
    if net != nand_pins["Y"] or inversions % 2:
        fail(f"the test mux input B2 does not follow the glitch-free mux output {nand_pins['Y']}")

    # DAC clock ports through each side's clock gate and inverter to its NAND input
    for side, port, mux_input in (("a", "clk_dac_a", "A"), ("b", "clk_dac_b", "B")):
        gate = f"u_clocks.u_lane_mux.u_gate_{side}.u_icg"
        gate_cell, gate_pins = netlist.cell(gate, r"ICGx\w+")
        chain, net, inversions = netlist.back(gate_pins["CLK"], {port})
        if net != port or inversions % 2:
            fail(f"{gate}/CLK is not driven from port {port} through buffers")
        inverter = f"u_clocks.u_lane_mux.u_inv_{side}"
        inverter_cell, inverter_pins = netlist.cell(inverter, r"INVx\w+")
        gated = gate_pins["GCLK"]
        ahead, net, inversions = netlist.back(inverter_pins["A"], {gated})
        if net != gated or inversions % 2:
            fail(f"{inverter}/A does not follow {gate}/GCLK")
        between, net, inversions = netlist.back(nand_pins[mux_input], {inverter_pins["Y"]})
        if net != inverter_pins["Y"] or inversions % 2:
            fail(f"{mux}/{mux_input} does not follow {inverter}/Y")
        hops = chain + [[gate, gate_cell, "CLK", "GCLK"]] + ahead + [[inverter, inverter_cell, "A", "Y"]] + between \
            + [[mux, nand_cell, mux_input, "Y"]]
        paths.append({"name": f"{port} to the mux output", "source": port, "hops": hops, "sink": None})

    # mux to every lane
    lanes = sorted(name for name, (cell, _) in netlist.cells.items() if cell == "txrs_lane")
    if lanes != [f"u_lane{index}" for index in range(4)]:
        fail(f"lane instances {lanes}, not u_lane0 to u_lane3")
    for lane in lanes:
        chain, net, inversions = netlist.back(netlist.cells[lane][1]["clk_lane"], {test_pins["Y"]})
        if net != test_pins["Y"] or inversions % 2:
            fail(f"{lane}/clk_lane is not driven from the test mux through buffers")
        hops = middle + [[test, test_cell, "B2", "Y"]] + chain
        paths.append({"name": f"the mux output to {lane}/clk_lane", "source": f"{mux}/Y", "hops": hops,
                      "sink": f"{lane}/clk_lane"})

    # monitor probes
    escaped = "\\u_clocks.u_lane_mux.u_nand "
    defines = [f"`define SWITCH_MUX_OUT {args.scope}.{escaped}.Y"]
    defines += [f"`define SWITCH_LANE_CLOCK_{index} {args.scope}.{lane}.clk_lane" for index, lane in enumerate(lanes)]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(defines) + "\n")
    args.paths.write_text(json.dumps({"paths": paths}, indent=1) + "\n")
    for path in paths:
        print(f"clock_unit: {path['name']}: " + ", ".join(f"{name} ({cell})" for name, cell, _, _ in path["hops"]))
    cells = {hop[0] for path in paths for hop in path["hops"]}
    print(f"clock_unit: {len(cells)} cells on the lane clock paths, probes written to {args.output}")


def cell_blocks(text):
    """Top-level (CELL ...) entries of an SDF file, with their spans."""
    depth = 0
    start = None
    for index, char in enumerate(text):
        if char == "(":
            depth += 1
            if depth == 2 and text.startswith("(CELL", index) and not text.startswith("(CELLTYPE", index):
                start = index
        elif char == ")":
            if depth == 2 and start is not None:
                yield start, index + 1
                start = None
            depth -= 1
    if depth != 0:
        fail("unbalanced parentheses in the SDF file")


IOPATH = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+((?:\([^()]*\)\s*)+)\)")
VALUE = re.compile(r"\(([^()]*)\)")


def merged(values_list):
    """One value list from several entries of a pair: per position the non-empty, larger one."""
    width = max(len(values) for values in values_list)
    result = []
    for position in range(width):
        best = ""
        for values in values_list:
            value = values[position] if position < len(values) else ""
            if value and (not best or float(value.split(":")[-1] or 0) > float(best.split(":")[-1] or 0)):
                best = value
        result.append(best)
    return result


def delay_block(block):
    """IOPATH entries of a CELL entry as {(input, output): [values]}, unconditional ones first."""
    plain_paths = {}
    conditional = {}
    under_condition = False
    folded = 0
    for line in block.splitlines():
        under_condition = under_condition or "(COND" in line
        for source, sink, values in IOPATH.findall(line):
            target = conditional if under_condition else plain_paths
            folded += under_condition
            target.setdefault((source, sink), []).append(VALUE.findall(values))
            under_condition = False
    paths = {pair: merged(entries) for pair, entries in plain_paths.items()}
    for pair, entries in conditional.items():
        if pair not in paths:
            paths[pair] = merged(entries)
    return paths, folded


def late(value):
    """The late number of an SDF triple, the only one where the others are empty."""
    numbers = [field for field in value.split(":") if field]
    if not numbers:
        return None
    return float(value.split(":")[-1] or numbers[-1])


def pin_name(text):
    """An SDF pin (u_a\\.u_b.Y) as instance/pin, or a port as it stands."""
    parts = re.split(r"(?<!\\)\.", text)
    if len(parts) == 1:
        return text.replace("\\", "")
    return ".".join(parts[:-1]).replace("\\", "") + "/" + parts[-1]


def path_delays(path, wires, arcs):
    """Late delays of a rising and a falling edge at the path's source to its end, summed arc by arc."""
    totals = []
    for edge in (0, 1):
        total = 0.0
        at = path["source"]
        for name, cell, pin_in, pin_out in path["hops"] + ([[path["sink"], None, None, None]] if path["sink"] else []):
            target = name if cell is None else f"{name}/{pin_in}"
            if (at, target) not in wires:
                fail(f"no wire from {at} to {target} in the SDF file")
            total += wires[(at, target)][min(edge, len(wires[(at, target)]) - 1)]
            if cell is None:
                break
            if cell.startswith(INVERTING):
                edge = 1 - edge
            values = [late(value) for value in arcs.get(name, {}).get((pin_in, pin_out), [])]
            values = [value for value in values if value is not None]
            if not values:
                fail(f"no delay from {pin_in} to {pin_out} of {name} in the SDF file")
            total += values[min(edge, len(values) - 1)]
            at = f"{name}/{pin_out}"
        totals.append(total)
    return totals


def sdf(args):
    text = args.sdf.read_text()
    spans = list(cell_blocks(text))
    if not spans:
        fail(f"{args.sdf}: no CELL entries")
    header = text[:spans[0][0]]
    if "(DELAYFILE" not in header or "(TIMESCALE" not in header or "(TIMESCALE 1ps)" not in header:
        fail(f"{args.sdf}: no SDF header in picoseconds")
    clock_paths = json.loads(args.paths.read_text())["paths"]
    required = {hop[0] for path in clock_paths for hop in path["hops"]}
    # the simulator cannot delay a wire into a module that runs as RTL, so those wires are left out
    untimed = set()
    for start, end in spans:
        block = text[start:end]
        celltype = re.search(r'\(CELLTYPE\s+"([^"]+)"\)', block)
        if celltype and celltype.group(1) in args.untimed:
            untimed.add(re.search(r"\(INSTANCE\s*([^)]*)\)", block).group(1).strip().replace("\\", ""))
    wires = []
    kept = []
    types = Counter()
    dropped = Counter()
    arcs = {}
    folded = 0
    for start, end in spans:
        block = text[start:end]
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", block)
        celltype = re.search(r'\(CELLTYPE\s+"([^"]+)"\)', block)
        if not instance or not celltype:
            fail(f"{args.sdf}: a CELL entry without INSTANCE or CELLTYPE")
        name = instance.group(1).strip().replace("\\", "")
        kind = celltype.group(1)
        if not name:
            wires.append(block)
            continue
        if kind in args.untimed:
            dropped[kind] += 1
            continue
        paths, conditional = delay_block(block)
        folded += conditional
        if not paths:
            dropped[kind] += 1
            continue
        rows = "".join(f"    (IOPATH {source} {sink} " + " ".join(f"({value})" for value in values) + ")\n"
                       for (source, sink), values in paths.items())
        kept.append(f'(CELL\n  (CELLTYPE "{kind}")\n  (INSTANCE {instance.group(1).strip()})\n'
                    f"  (DELAY\n   (ABSOLUTE\n{rows}   )\n  )\n )")
        types[kind.split("_")[0]] += 1
        if name in required:
            arcs[name] = paths
    cut = 0
    delays = {}
    for block in wires:
        lines = []
        for line in block.splitlines():
            wire = re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+((?:\([^()]*\)\s*)+)\)", line)
            if wire:
                values = [late(value) for value in VALUE.findall(wire.group(3))]
                delays[(pin_name(wire.group(1)), pin_name(wire.group(2)))] = [value for value in values
                                                                              if value is not None] or [0.0]
            if wire and re.split(r"(?<!\\)\.", wire.group(2))[0].replace("\\", "") in untimed:
                cut += 1
                continue
            lines.append(line)
        kept.insert(0, "\n".join(lines))
    missing = sorted(required - set(arcs))
    if missing:
        fail(f"no delays for {len(missing)} cells on the lane clock paths, such as {', '.join(missing[:4])}")

    # late delays of both edges along each lane clock path, as the timer wrote them
    rows = []
    for path in clock_paths:
        rise, fall = path_delays(path, delays, arcs)
        rows.append(f"{path['name']}\t{rise:.2f}\t{fall:.2f}")
        print(f"clock_unit: {path['name']}: {rise:.2f} ps rising, {fall:.2f} ps falling")
    args.delays.write_text("\n".join(rows) + "\n")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(header + "\n ".join(kept) + "\n)\n")
    print(f"clock_unit: {sum(types.values())} cells timed, {len(required)} of them on the lane clock paths, "
          f"{folded} conditional entries folded, timing checks left out, untimed: "
          + (", ".join(f"{count} {kind}" for kind, count in sorted(dropped.items())) or "none")
          + f" with {cut} wires into them; written to {args.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("probe")
    trace.add_argument("netlist", type=Path)
    trace.add_argument("--scope", default="txrs_tb.dut")
    trace.add_argument("--output", required=True, type=Path, help="the monitor's probe defines")
    trace.add_argument("--paths", required=True, type=Path, help="the lane clock paths, cell by cell")
    trace.set_defaults(run=probe)

    cut = commands.add_parser("sdf")
    cut.add_argument("sdf", type=Path)
    cut.add_argument("--paths", required=True, type=Path, help="the list written by probe")
    cut.add_argument("--untimed", nargs="*", default=["txrs_lane"])
    cut.add_argument("--output", required=True, type=Path)
    cut.add_argument("--delays", required=True, type=Path, help="late delays of both edges along each path")
    cut.set_defaults(run=sdf)

    args = parser.parse_args()
    for path in (getattr(args, "netlist", None), getattr(args, "sdf", None), getattr(args, "paths", None)
                 if args.command == "sdf" else None):
        if path is not None and not path.is_file():
            fail(f"{path} is missing")
    args.run(args)


if __name__ == "__main__":
    main()
