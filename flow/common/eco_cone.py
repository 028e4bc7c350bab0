#!/usr/bin/env python3
"""Fan-in cones of changed registers, from a new synthesized netlist, as a plan for the routed database.

Registers keep their names through synthesis and layout, gate and net names do not. Each changed register's
D input is followed back through buffers to the gate that computes it, and that gate's cone is copied up to
register outputs, block outputs and ports, which exist in the routed database under the same names.
"""

import argparse
import difflib
import fnmatch
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE")


def read_directions(lefs):
    directions = {}
    macro = pin = None
    for path in lefs:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def read_netlist(path, allow_assign=False):
    text = open(path).read()
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise SystemExit(f"eco_cone: no module in {path}")
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(x) for x in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    cells = {}
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\").strip()
        cells[name.lstrip("\\")] = (master, pins)
    if not allow_assign and re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit(f"eco_cone: {path} has assign statements, which this script does not follow")
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--new-registers", nargs="*", default=[],
                        help="registers of the new netlist that the routed database lacks, added with their cones")
    parser.add_argument("--routed", help="the routed netlist: registers of the new netlist that it lacks are new")
    parser.add_argument("--anchor", nargs="*", default=[],
                        help="PATTERN=PREFIX: a new register that matches PATTERN takes its clock net and place "
                             "from an existing register whose name starts with PREFIX")
    parser.add_argument("--places", action="store_true",
                        help="name for each copied cell the register that it feeds, as its start place")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, cells = read_netlist(args.netlist)

    def is_output(master, pin):
        if master not in directions or pin not in directions[master]:
            raise SystemExit(f"eco_cone: no direction for {master}/{pin}")
        return directions[master][pin] == "OUTPUT"

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers[net] = (name, pin)

    def is_leaf(master):
        return bool(SEQUENTIAL.match(master)) or master not in directions or \
            not any(d == "OUTPUT" for d in directions[master].values()) or \
            master.startswith("txrs_") or master.startswith("fakeregfile")

    # registers may be given as patterns, each of which must match
    registers = []
    for pattern in args.registers:
        if any(character in pattern for character in "*?["):
            matched = sorted(name for name, (master, _) in cells.items()
                             if SEQUENTIAL.match(master) and fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")))
            if not matched:
                raise SystemExit(f"eco_cone: no register matches {pattern}")
            registers += [name for name in matched if name not in registers]
        elif pattern not in registers:
            registers.append(pattern)
    if args.routed:
        _, routed_cells = read_netlist(args.routed, allow_assign=True)
        routed = {name for name, (master, _) in routed_cells.items() if SEQUENTIAL.match(master)}
        present = {name for name, (master, _) in cells.items() if SEQUENTIAL.match(master)}
        args.new_registers = sorted(set(args.new_registers) | (present - routed))
        registers = [name for name in registers if name not in args.new_registers]
        for name in sorted(routed - present):
            print(f"eco_cone: routed register {name} is not in the new netlist")
    args.registers = registers

    # each register's D back through buffers to the gate that computes it
    roots = {}
    for register in args.registers:
        if register not in cells:
            raise SystemExit(f"eco_cone: no register {register} in {args.netlist}")
        master, pins = cells[register]
        if not SEQUENTIAL.match(master) or "D" not in pins:
            raise SystemExit(f"eco_cone: {register} ({master}) is not a flop with a D pin")
        net = pins["D"]
        while True:
            if net in ports:
                raise SystemExit(f"eco_cone: {register} is driven by port {net} through buffers only")
            if net not in drivers:
                raise SystemExit(f"eco_cone: net {net} before {register} has no driver")
            cell, pin = drivers[net]
            if not BUFFER.match(cells[cell][0]):
                break
            net = cells[cell][1]["A"]
        roots[register] = (cell, pin)

    # A new register is copied with its cone, and its clock pin joins the leaf clock net of an existing register
    # on the same clock net, the one in its own module whose name is most like its own.
    new_registers = set(args.new_registers)
    clocks = {}
    for register in sorted(new_registers):
        if register not in cells or not SEQUENTIAL.match(cells[register][0]):
            raise SystemExit(f"eco_cone: no new register {register} in {args.netlist}")
        clock_net = cells[register][1].get("CLK")
        candidates = [name for name, (master, pins) in cells.items()
                      if SEQUENTIAL.match(master) and name not in new_registers and pins.get("CLK") == clock_net]
        for rule in args.anchor:
            pattern, _, prefix = rule.partition("=")
            if fnmatch.fnmatchcase(register, pattern.replace("[", "[[]")):
                candidates = [name for name in candidates if name.startswith(prefix)]
        if not candidates:
            raise SystemExit(f"eco_cone: no existing register shares the clock of {register}")
        def likeness(name):
            scope = register.rsplit(".", 1)[0] if "." in register else ""
            return (name.startswith(scope + "."), difflib.SequenceMatcher(None, name, register).ratio(), name)
        clocks[register] = max(candidates, key=likeness)

    # the cones, up to register and block outputs and ports
    copied = []
    seen = set()
    feeds = {}
    stack = [(cell, register) for register, (cell, _) in sorted(roots.items())]
    stack += [(register, register) for register in sorted(new_registers)]
    stack.reverse()
    while stack:
        cell, register = stack.pop()
        if cell in seen:
            continue
        seen.add(cell)
        copied.append(cell)
        feeds[cell] = clocks.get(register, register)
        master, pins = cells[cell]
        for pin, net in pins.items():
            if is_output(master, pin) or net in ports:
                continue
            if cell in new_registers and pin == "CLK":
                continue
            if net not in drivers:
                raise SystemExit(f"eco_cone: net {net} into {cell} has no driver")
            source, _ = drivers[net]
            source_master = cells[source][0]
            if TIE.match(source_master) or not is_leaf(source_master):
                stack.append((source, register))

    # every load of a new register must be copied too, or the routed database would keep reading the old logic
    for name, (master, pins) in cells.items():
        if name in copied:
            continue
        for pin, net in pins.items():
            if not is_output(master, pin) and net in drivers and drivers[net][0] in new_registers:
                raise SystemExit(f"eco_cone: {name}/{pin} reads new register {drivers[net][0]} outside the cones")

    gates = sorted(cell for cell in copied if cell not in new_registers)
    numbers = {cell: index for index, cell in enumerate(gates)}
    names = {cell: f"{args.prefix}_{index}" for cell, index in numbers.items()}
    names.update({register: register for register in new_registers})
    new_nets = {}

    def reference(net, master, pin):
        if net in ports:
            return f"port {net}"
        source, source_pin = drivers[net]
        if source in names:
            if net not in new_nets:
                new_nets[net] = f"{args.prefix}_net{len(new_nets)}"
            return f"net {new_nets[net]}"
        return f"inst {source} {source_pin}"

    lines = []
    ordered = gates + sorted(new_registers)
    for cell in ordered:
        master, pins = cells[cell]
        lines.append(f"cell {names[cell]} {master} {'new' if cell in new_registers else cell}")
    for cell in ordered:
        master, pins = cells[cell]
        for pin in sorted(pins):
            net = pins[pin]
            if cell in new_registers and pin == "CLK":
                lines.append(f"clock {names[cell]} {pin} {clocks[cell]}")
            elif is_output(master, pin):
                if net not in new_nets:
                    new_nets[net] = f"{args.prefix}_net{len(new_nets)}"
                lines.append(f"pin {names[cell]} {pin} net {new_nets[net]}")
            else:
                lines.append(f"pin {names[cell]} {pin} {reference(net, master, pin)}")
    for register in args.registers:
        cell, pin = roots[register]
        lines.append(f"root {register} {names[cell]} {pin}")
    if args.places:
        for cell in ordered:
            lines.append(f"near {names[cell]} {feeds[cell]}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    leaves = sum(1 for line in lines if line.startswith("pin") and " inst " in line or " port " in line)
    print(f"eco_cone: {len(copied)} cells, {len(new_nets)} nets, {leaves} leaf pins, "
          f"{len(set(roots.values()))} roots for {len(args.registers)} registers, "
          f"{len(new_registers)} new registers")


if __name__ == "__main__":
    sys.exit(main())
