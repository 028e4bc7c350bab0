#!/usr/bin/env python3
"""Proof of the shift-mode exceptions of the top's constraints on a netlist.

In shift the constraints leave the D pins of the scan flops and the ENA pins of the clock gates untimed. That
holds if, with scan_en high, no scan flop's next state depends on D and every clock gate passes its clock
whatever ENA holds, and if scan_en reaches every SE pin through buffers and pairs of inverters. The first two are read from
the cells' Liberty functions and checked for every input value, the third by tracing the netlist.
"""
import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(paths, pattern):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(%s)\"?\s*\)\s*\{" % pattern, text):
            name = match.group(1)
            depth = 0
            for index in range(match.end() - 1, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        cells[name] = text[match.end():index]
                        break
    return cells


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("&", " and ") \
        .replace("|", " or ")
    return bool(eval(python, {"__builtins__": {}}, dict(values)))


def check_scan_flop(name, body):
    match = re.search(r'next_state\s*:\s*"([^"]+)"', body)
    if not match:
        return f"{name}: no next_state in its Liberty"
    expression = match.group(1)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    if not {"D", "SE", "SI"} <= set(names):
        return f"{name}: next_state '{expression}' does not use D, SE and SI"
    others = [n for n in names if n not in ("D", "SE")]
    for values in itertools.product((False, True), repeat=len(others)):
        base = dict(zip(others, values), SE=True)
        if evaluate(expression, {**base, "D": False}) != evaluate(expression, {**base, "D": True}):
            return f"{name}: with SE high the next state still follows D ({expression})"
    return None


def check_clock_gate(name, body):
    match = re.search(r'statetable\s*\(\s*"([^"]+)"\s*,\s*"([^"]+)"\s*\)\s*\{\s*\\?\s*table\s*:\s*"(.*?)"\s*;', body,
                      re.S)
    if not match:
        return f"{name}: no statetable in its Liberty"
    inputs = match.group(1).split()
    if inputs != ["CLK", "ENA", "SE"]:
        return f"{name}: statetable inputs {inputs}, not CLK ENA SE"
    rows = [row.replace("\\", " ").split(":") for row in match.group(3).split(",")]
    latched = {}
    for row in rows:
        if len(row) != 3:
            return f"{name}: unparsed statetable row {row}"
        levels, _, state = (part.split() for part in row)
        if levels[0] == "L":
            latched[(levels[1], levels[2])] = state[0]
    for enable in ("L", "H"):
        if latched.get((enable, "H")) != "H":
            return f"{name}: with SE high and ENA {enable} the latch holds {latched.get((enable, 'H'))}, not H"
    function = re.search(r'state_function\s*:\s*"([^"]+)"', body)
    if not function or function.group(1).replace(" ", "") not in ("CLK&IQ", "IQ&CLK"):
        return f"{name}: GCLK is not CLK & IQ"
    return None


def parse_netlist(path, module):
    text = read_text(path)
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise SystemExit(f"check_shift_exceptions: no module {module} in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    instances = []
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        instances.append((cell, name, connections))
    return instances


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--module", default="txrs_top")
    parser.add_argument("--liberty", nargs="+", required=True, type=Path, help="the sequential cells' Liberty files")
    parser.add_argument("--enable", default="scan_en", help="the scan enable port")
    args = parser.parse_args(argv)

    failures = []
    instances = parse_netlist(args.netlist, args.module)
    used = {cell for cell, _, _ in instances}
    flops = sorted(cell for cell in used if cell.startswith("SDFH"))
    gates = sorted(cell for cell in used if cell.startswith("ICG"))
    if not flops or not gates:
        failures.append(f"the netlist holds {len(flops)} scan flop and {len(gates)} clock gate types")

    cells = liberty_cells(args.liberty, "|".join(re.escape(cell) for cell in flops + gates) or "none")
    for cell in flops + gates:
        if cell not in cells:
            failures.append(f"{cell}: not found in the Liberty files")
            continue
        problem = check_scan_flop(cell, cells[cell]) if cell.startswith("SDFH") else check_clock_gate(cell, cells[cell])
        if problem:
            failures.append(problem)

    # drivers through buffers and inverters back to the port, with an even number of inversions
    driver = {}
    for cell, name, pins in instances:
        # repair also takes the kit's clock inverters (CKINVDC) for inverter pairs
        if re.match(r"(BUF|INV|CKINV)", cell) and "Y" in pins and "A" in pins:
            driver[pins["Y"]] = (pins["A"], not cell.startswith("BUF"))
    reached = 0
    for cell, name, pins in instances:
        if not (cell.startswith("SDFH") or cell.startswith("ICG")):
            continue
        net = pins.get("SE")
        inverted = False
        seen = set()
        while net is not None and net != args.enable and net not in seen:
            seen.add(net)
            net, inverts = driver.get(net, (None, False))
            inverted ^= inverts
        if net == args.enable and not inverted:
            reached += 1
        else:
            failures.append(f"{name} ({cell}): SE is not driven from {args.enable} through buffers and inverter "
                            f"pairs (net {pins.get('SE')})")

    print(f"scan flop cells {', '.join(flops)}; clock gate cells {', '.join(gates)}")
    print(f"{reached} SE pins reached from {args.enable} through buffers and inverter pairs")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    if failures:
        return 1
    print("PASS with scan_en high no scan flop takes D and every clock gate passes its clock whatever ENA holds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
