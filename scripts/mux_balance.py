#!/usr/bin/env python3
"""Rise and fall delay of the glitch-free mux's clock paths, timed alone for each candidate output stage.

Each candidate is a small netlist from both DAC clock ports through the clock gates and the candidate's cells to
the test mux and the trunk's first buffer. The static timer (sta) writes its SDF at one corner a session, once
without wires and once with the routed layout's parasitics on the same nets, and the paths are summed from it.
"""

import argparse
import hashlib
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

GATE = "ICGx1_ASAP7_75t_R"
SELECT_BUFFER = "BUFx2_ASAP7_75t_SL"
TEST_MUX = "AO22x2_ASAP7_75t_R"
TRUNK_BUFFER = "BUFx12f_ASAP7_75t_SL"
# shortest high or low phase allowed at the mux output, the rate-switch rule
MIN_PHASE_PS = 370.0
SIDES = (("a", "clk_dac_a"), ("b", "clk_dac_b"))
OUTPUTS = {"Y", "GCLK"}
INVERTING = ("INV", "NAND", "NOR")

# routed nets whose parasitics the candidates' nets take
LAYOUT_NETS = {
    "port_a": ("port", "clk_dac_a"),
    "port_b": ("port", "clk_dac_b"),
    "gated_a": ("driver", "u_clocks.u_lane_mux.u_gate_a.u_icg", "GCLK"),
    "gated_b": ("driver", "u_clocks.u_lane_mux.u_gate_b.u_icg", "GCLK"),
    "mux_out": ("load", "u_clocks.u_lane_test_mux.u_select", "B2"),
    "root": ("driver", "u_clocks.u_lane_test_mux.u_select", "Y"),
}


@dataclass
class Candidate:
    name: str
    cells: list
    # per side: the candidate's cells from the clock gate to the mux output, as (instance, input pin)
    paths: dict
    # the routed net whose wire each new net takes
    wires: dict = field(default_factory=dict)
    gates: dict = field(default_factory=lambda: {"a": GATE, "b": GATE})


def or_gate(cell):
    cells = [("u_or", cell, {"A": "gated_a", "B": "gated_b", "Y": "mux_out"})]
    return Candidate(cell, cells, {"a": [("u_or", "A")], "b": [("u_or", "B")]})


def nor_inverter(nor, inverter):
    cells = [("u_nor", nor, {"A": "gated_a", "B": "gated_b", "Y": "combined"}),
             ("u_inv", inverter, {"A": "combined", "Y": "mux_out"})]
    return Candidate(f"{nor}, {inverter}", cells, {"a": [("u_nor", "A"), ("u_inv", "A")],
                                                   "b": [("u_nor", "B"), ("u_inv", "A")]}, {"combined": "mux_out"})


def nand_pair(nand, pin_a, inverter_a, inverter_b=None, gate_a=GATE, gate_b=None, far=False):
    """Clock gate, inverter and one input of a NAND gate on each side; gate and inverter default to side a's.
    A far pair has the routed wire of the test mux output between each inverter and the NAND gate."""
    inverter_b = inverter_b or inverter_a
    gate_b = gate_b or gate_a
    pin_b = "B" if pin_a == "A" else "A"
    cells = [("u_inv_a", inverter_a, {"A": "gated_a", "Y": "inverted_a"}),
             ("u_inv_b", inverter_b, {"A": "gated_b", "Y": "inverted_b"}),
             ("u_nand", nand, {pin_a: "inverted_a", pin_b: "inverted_b", "Y": "mux_out"})]
    sides = []
    for side, gate, inverter, pin in (("a", gate_a, inverter_a, pin_a), ("b", gate_b, inverter_b, pin_b)):
        sides.append(f"{side}: " + ", ".join(([] if gate == GATE else [gate]) + [inverter, f"{pin}"]))
    name = f"{nand} ({'; '.join(sides)})" + (", inverters far from the NAND gate" if far else "")
    # each inverter stands between its clock gate and the NAND gate, and its output net takes the gate's wire again
    wires = {"inverted_a": "root", "inverted_b": "root"} if far else {"inverted_a": "gated_a", "inverted_b": "gated_b"}
    paths = {"a": [("u_inv_a", "A"), ("u_nand", pin_a)], "b": [("u_inv_b", "A"), ("u_nand", pin_b)]}
    return Candidate(name, cells, paths, wires, {"a": gate_a, "b": gate_b})


CANDIDATES = [
    or_gate("OR2x2_ASAP7_75t_R"),
    or_gate("OR2x2_ASAP7_75t_SL"),
    nor_inverter("NOR2x1p5_ASAP7_75t_R", "INVx4_ASAP7_75t_R"),
    nand_pair("NAND2x1_ASAP7_75t_R", "A", "INVx1_ASAP7_75t_R"),
    nand_pair("NAND2xp5_ASAP7_75t_R", "B", "INVx1_ASAP7_75t_R"),
    nand_pair("NAND2xp5_ASAP7_75t_SL", "A", "INVx1_ASAP7_75t_SL", "INVx2_ASAP7_75t_R", "ICGx1_ASAP7_75t_SL", GATE),
    nand_pair("NAND2x2_ASAP7_75t_SL", "B", "INVx2_ASAP7_75t_L", gate_a="ICGx2p67DC_ASAP7_75t_SL"),
    nand_pair("NAND2xp5_ASAP7_75t_SL", "A", "INVx3_ASAP7_75t_SL", "INVx1_ASAP7_75t_R", "ICGx2_ASAP7_75t_SL", GATE),
    nand_pair("NAND2xp5_ASAP7_75t_SL", "A", "INVx3_ASAP7_75t_SL", "INVx1_ASAP7_75t_R", "ICGx2_ASAP7_75t_SL", GATE,
              far=True),
]


def fail(message):
    sys.exit(f"mux_balance: {message}")


def netlist(candidate):
    """The candidate's module, with every cell as (instance, cell, {pin: net})."""
    cells = []
    for side, port in SIDES:
        cells.append((f"u_gate_{side}", candidate.gates[side],
                      {"CLK": port, "ENA": "enable", "SE": "test_enable", "GCLK": f"gated_{side}"}))
        cells.append((f"u_select_buffer_{side}", SELECT_BUFFER, {"A": port, "Y": f"select_clock_{side}"}))
    cells += candidate.cells
    cells.append(("u_test", TEST_MUX, {"A1": "scan_mode", "A2": "scan_clk", "B1": "functional", "B2": "mux_out",
                                       "Y": "root"}))
    cells.append(("u_trunk", TRUNK_BUFFER, {"A": "root", "Y": "trunk"}))
    ports = ["clk_dac_a", "clk_dac_b", "enable", "test_enable", "scan_mode", "scan_clk", "functional"]
    nets = sorted({net for _, _, pins in cells for net in pins.values()} - set(ports))
    lines = ["module mux_candidate (" + ", ".join(f"input {port}" for port in ports) + ");"]
    lines += [f"  wire {net};" for net in nets]
    for instance, cell, pins in cells:
        lines.append(f"  {cell} {instance} (" + ", ".join(f".{pin}({net})" for pin, net in pins.items()) + ");")
    lines.append("endmodule")
    return cells, "\n".join(lines) + "\n"


def spef_names(text):
    names = {}
    block = re.search(r"^\*NAME_MAP\s*\n(.*?)^\*(?:PORTS|POWER_NETS|GROUND_NETS|D_NET)", text, re.M | re.S)
    if block:
        for line in block.group(1).splitlines():
            words = line.split(None, 1)
            if len(words) == 2:
                names[words[0]] = words[1].strip().replace("\\", "")
    return names


def read_layout(path):
    """The layout's parasitics of LAYOUT_NETS: {key: (conn, caps, resistors)}, names already mapped."""
    text = path.read_text()
    names = spef_names(text)
    units = {unit: re.search(rf"^\*{unit}\s+(.*)$", text, re.M) for unit in ("T_UNIT", "C_UNIT", "R_UNIT")}
    if not all(units.values()):
        fail(f"{path}: no units in the header")

    def plain(token):
        head, _, pin = token.partition(":")
        return names.get(head, head) + (f":{pin}" if pin else "")

    found = {}
    for block in re.finditer(r"^\*D_NET\s+(\S+)\s+\S+\s*\n(.*?)^\*END", text, re.M | re.S):
        net = plain(block.group(1))
        conn, caps, resistors = [], [], []
        section = None
        for line in block.group(2).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif section == "*CONN" and words[0] in ("*P", "*I"):
                master = words[words.index("*D") + 1] if "*D" in words else None
                conn.append((words[0], plain(words[1]), words[2], master))
            elif section == "*CAP" and len(words) == 3:
                caps.append((plain(words[1]), float(words[2])))
            elif section == "*CAP" and len(words) == 4:
                # coupling to another net, taken to ground
                caps.append((plain(words[1]), float(words[3])))
            elif section == "*RES" and len(words) == 4:
                resistors.append((plain(words[1]), plain(words[2]), float(words[3])))
        for key, (kind, *where) in LAYOUT_NETS.items():
            if kind == "port" and any(entry[:2] == ("*P", where[0]) for entry in conn):
                found[key] = (net, conn, caps, resistors)
            elif kind in ("driver", "load"):
                direction = "O" if kind == "driver" else "I"
                if any(entry[1] == f"{where[0]}:{where[1]}" and entry[2] == direction for entry in conn):
                    found[key] = (net, conn, caps, resistors)
    missing = sorted(set(LAYOUT_NETS) - set(found))
    if missing:
        fail(f"{path}: no routed net for {', '.join(missing)}")
    return found, {unit: match.group(1).strip() for unit, match in units.items()}


def candidate_spef(cells, layout, units, extra_wires):
    """A SPEF of the candidate's nets, each with the parasitics of its routed counterpart."""
    drivers, loads, masters = {}, {}, {}
    for instance, cell, pins in cells:
        for pin, net in pins.items():
            entry = (f"{instance}:{pin}", cell)
            masters[entry[0]] = cell
            if pin in OUTPUTS:
                drivers[net] = entry
            else:
                loads.setdefault(net, []).append(entry)
    templates = {"clk_dac_a": "port_a", "clk_dac_b": "port_b", "gated_a": "gated_a", "gated_b": "gated_b",
                 "mux_out": "mux_out", "root": "root", **extra_wires}
    lines = ["*SPEF \"ieee 1481-1999\"", "*DESIGN \"mux_candidate\"", "*DATE \"\"", "*VENDOR \"\"",
             "*PROGRAM \"mux_balance.py\"", "*VERSION \"\"", "*DESIGN_FLOW \"PIN_CAP NONE\"", "*DIVIDER /",
             "*DELIMITER :", "*BUS_DELIMITER []"]
    lines += [f"*{unit} {value}" for unit, value in units.items()] + ["*L_UNIT 1 HENRY", ""]
    for net, key in templates.items():
        routed, conn, caps, resistors = layout[key]
        mapping = {}
        sources = [entry for entry in conn if entry[2] == "O" or (entry[0] == "*P" and entry[2] == "I")]
        sinks = [entry for entry in conn if entry not in sources]
        if len(sources) != 1:
            fail(f"routed net {routed} has {len(sources)} drivers")
        mapping[sources[0][1]] = drivers[net][0] if net in drivers else net
        ours = loads.get(net, [])
        if len(sinks) != len(ours):
            fail(f"routed net {routed} has {len(sinks)} loads, candidate net {net} {len(ours)}")
        for sink in sinks:
            match = [pin for pin, cell in ours if len(ours) == 1 or cell[:3] == sink[3][:3]]
            if len(match) != 1:
                fail(f"no single load of {net} for {sink[1]} of routed net {routed}")
            mapping[sink[1]] = match[0]

        def node(name):
            if name in mapping:
                return mapping[name]
            head, _, index = name.partition(":")
            if head != routed or not index:
                fail(f"node {name} of routed net {routed} is not its own")
            return f"{net}:{index}"

        total = sum(value for _, value in caps)
        lines += [f"*D_NET {net} {total:.6g}", "*CONN"]
        for kind, name, direction, _ in conn:
            pin = mapping[name]
            if kind == "*P":
                lines.append(f"*P {pin} I")
            else:
                lines.append(f"*I {pin} {direction} *D {masters[pin]}")
        lines.append("*CAP")
        lines += [f"{index} {node(name)} {value:.6g}" for index, (name, value) in enumerate(caps, 1)]
        lines.append("*RES")
        lines += [f"{index} {node(start)} {node(end)} {value:.6g}" for index, (start, end, value)
                  in enumerate(resistors, 1)]
        lines += ["*END", ""]
    return "\n".join(lines)


def path_pins(candidate, side, port):
    """Pins from the port to the mux output."""
    pins = [port, f"u_gate_{side}/CLK", f"u_gate_{side}/GCLK"]
    for instance, pin in candidate.paths[side]:
        pins += [f"{instance}/{pin}", f"{instance}/Y"]
    return pins


def session_script(libraries, netlist_file, spef, driver, sdf):
    lines = [f"read_liberty {library}" for library in libraries]
    lines += [f"read_verilog {netlist_file}", "link_design mux_candidate"]
    lines += ["set_case_analysis 0 [get_ports scan_mode]", "set_case_analysis 1 [get_ports functional]"]
    lines.append(f"set_driving_cell -lib_cell {driver} -pin Y [get_ports {{clk_dac_a clk_dac_b}}]")
    if spef:
        lines.append(f"read_spef {spef}")
    lines.append(f"write_sdf -divider . -digits 3 {sdf}")
    return "\n".join(lines) + "\n"


def run_session(script_file):
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script_file)], capture_output=True,
                            text=True, timeout=600)
    log = script_file.with_suffix(".log")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or re.search(r"^Error", result.stdout + result.stderr, re.M):
        fail(f"the timer failed on {script_file}, see {log}")


TRIPLE = re.compile(r"\(([^()]*)\)")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
IOPATH = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+((?:\([^()]*\)\s*)+)\)")


def late_values(text):
    """The late number of each (early::late) triple; a single triple holds for both edges."""
    values = []
    for triple in TRIPLE.findall(text):
        fields = [field for field in triple.split(":") if field]
        values.append(float(triple.split(":")[-1] or fields[-1]) if fields else None)
    return values * 2 if len(values) == 1 else values


def read_sdf(path):
    """Late wire and cell delays, rise and fall, as the rate-switch simulation takes them: each cell arc from its
    unconditional entry, or from the largest conditional one where it has none."""
    wires, plain, conditional = {}, {}, {}
    instance = None
    under_condition = False
    for line in path.read_text().splitlines():
        found = re.search(r"\(INSTANCE\s*([^)]*)\)", line)
        if found:
            instance = found.group(1).strip()
        wire = INTERCONNECT.match(line)
        if wire:
            wires[(wire.group(1), wire.group(2))] = late_values(wire.group(3))
            continue
        under_condition = under_condition or "(COND" in line
        for source, sink, values in IOPATH.findall(line):
            target = conditional if under_condition else plain
            target.setdefault((instance, source, sink), []).append(late_values(values))
            under_condition = False
    arcs = {}
    for key in set(plain) | set(conditional):
        entries = plain.get(key) or conditional[key]
        arcs[key] = [max((entry[edge] for entry in entries if len(entry) > edge and entry[edge] is not None),
                         default=None) for edge in (0, 1)]
    if not wires or not arcs:
        fail(f"{path}: no delays read")
    return wires, arcs


def path_delays(pins, cells, wires, arcs):
    """Rise and fall delay from the first pin to the last, summed and with each arc rounded to 1 ps."""
    figures = []
    for start in (0, 1):
        edge = start
        total = rounded = 0.0
        for here, there in zip(pins, pins[1:]):
            instance, pin_in = here.split("/") if "/" in here else (None, here)
            next_instance, pin_out = there.split("/")
            if instance == next_instance:
                edge ^= cells[instance].startswith(INVERTING)
                values = arcs.get((instance, pin_in, pin_out))
                what = f"{instance} {pin_in} to {pin_out}"
            else:
                values = wires.get((here.replace("/", "."), there.replace("/", ".")))
                what = f"wire {here} to {there}"
            if values is None or len(values) <= edge or values[edge] is None:
                fail(f"no {'fall' if edge else 'rise'} delay of {what} in the SDF")
            total += values[edge]
            rounded += round(values[edge])
        if edge != start:
            fail(f"the path from {pins[0]} inverts the clock")
        figures.append((total, int(rounded)))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIBERTY"),
                        help="a corner's name and its Liberty files, one session each")
    parser.add_argument("--constraints", required=True, type=Path, help="the top's constraints folder")
    parser.add_argument("--spef", required=True, type=Path, help="the routed layout's SPEF")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    clocks = (args.constraints / "clocks.sdc").read_text()
    periods = {}
    for _, port in SIDES:
        found = re.search(rf"^\s*{port}\s+([\d.]+)\s*$", clocks, re.M)
        if not found:
            fail(f"no period of {port} in {args.constraints / 'clocks.sdc'}")
        periods[port] = float(found.group(1))
    driver = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)", (args.constraints / "drivers.sdc").read_text())
    if not driver:
        fail(f"no driving cell in {args.constraints / 'drivers.sdc'}")
    driver = driver.group(1)
    layout, units = read_layout(args.spef)
    for corner in args.corner:
        if len(corner) < 2:
            fail(f"corner {corner[0]} has no Liberty files")
        for library in corner[1:]:
            if not Path(library).is_file():
                fail(f"{library} is missing")

    args.work.mkdir(parents=True, exist_ok=True)
    wire_cases = ("none", "layout")
    masters = []
    jobs = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for number, candidate in enumerate(CANDIDATES):
            folder = args.work / f"candidate_{number}"
            folder.mkdir(exist_ok=True)
            cells, text = netlist(candidate)
            masters.append({instance: cell for instance, cell, _ in cells})
            (folder / "netlist.v").write_text(text)
            (folder / "layout.spef").write_text(candidate_spef(cells, layout, units, candidate.wires))
            for corner, *libraries in args.corner:
                for wires in wire_cases:
                    script = folder / f"{corner}_{wires}.tcl"
                    sdf = folder / f"{corner}_{wires}.sdf"
                    spef = folder / "layout.spef" if wires == "layout" else None
                    sdf.unlink(missing_ok=True)
                    script.write_text(session_script(libraries, folder / "netlist.v", spef, driver, sdf))
                    jobs[(number, corner, wires)] = (pool.submit(run_session, script), sdf)
        results = {}
        for key, (job, sdf) in jobs.items():
            job.result()
            results[key] = read_sdf(sdf)

    rows = []
    passed = {}
    for number, candidate in enumerate(CANDIDATES):
        for corner, *_ in args.corner:
            for wires in wire_cases:
                for side, port in SIDES:
                    half = periods[port] / 2
                    (rise, rise_rounded), (fall, fall_rounded) = path_delays(
                        path_pins(candidate, side, port), masters[number], *results[(number, corner, wires)])
                    difference = round(fall - rise, 2)
                    low, high = round(half - difference, 2), round(half + difference, 2)
                    good = low >= round(half, 2) and min(low, high) >= MIN_PHASE_PS
                    passed[number] = passed.get(number, True) and good
                    rows.append((number, corner, wires, port, f"{rise:.2f}", f"{fall:.2f}", f"{difference:+.2f}",
                                 f"{low:.2f}", f"{high:.2f}", f"{fall_rounded - rise_rounded:+d}",
                                 "yes" if good else "no"))

    header = ("#", "corner", "wire", "clock", "rise", "fall", "fall-rise", "low", "high", "fall-rise at 1 ps",
              "meets")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    checksum = hashlib.sha256(args.spef.read_bytes()).hexdigest()[:16]
    lines = ["Glitch-free mux paths timed alone, from the DAC clock port to the mux output, in ps",
             f"ports driven by {driver}, {', '.join(f'{port} period {periods[port]} ps' for _, port in SIDES)}",
             f"wire: none, or that of the routed nets in {args.spef} (sha256 {checksum})",
             "delays: late values of each wire and of each cell's unconditional arc, as the netlist simulation "
             "takes them from the SDF",
             "fall-rise at 1 ps: the same with every arc and wire rounded to 1 ps, as in that simulation",
             f"meets: low phase at least half the period, both phases at least {MIN_PHASE_PS:.0f} ps", ""]
    lines += [f"{number}  {candidate.name}" for number, candidate in enumerate(CANDIDATES)] + [""]
    lines.append("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append("")
    for number, candidate in enumerate(CANDIDATES):
        lines.append(f"{'MEETS' if passed[number] else 'MISSES'} {number} {candidate.name}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
