#!/usr/bin/env python3
"""Traces the scan chains of a flat gate-level netlist, through the partitions it instantiates."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
LATCH_OR_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_")


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group()
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")


class Parser:
    def __init__(self, path):
        self.path = path
        self.items = list(tokens(Path(path).read_text(), path))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {value!r} (token {self.index})")
        self.index += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: expected a name, found {value!r} (token {self.index})")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            raise NetlistError(f"{self.path}: expected an integer, found {value!r}")
        return int(value)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.identifier())
            self.take("(")
            while self.peek() != ")":
                self.identifier()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def statement(self, module):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            bits = self.range()
            names = [self.identifier()]
            while self.peek() == ",":
                self.take(",")
                names.append(self.identifier())
            self.take(";")
            for name in names:
                module.declare(keyword, name, bits)
        elif keyword == "assign":
            self.take()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
        else:
            master = self.identifier()
            name = self.identifier()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.identifier()
                self.take("(")
                pins[pin] = self.expression(module) if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append((master, name, pins))

    def expression(self, module):
        """Returns the bits of a net expression, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, value = self.take()
        if kind == "number":
            return [f"const:{value}"] * constant_width(value)
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: unexpected {value!r} in a net expression")
        if self.peek() == "[":
            self.take("[")
            msb = self.integer()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.integer()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        return module.bits(value)


def constant_width(value):
    if "'" not in value:
        return 32
    width = value.split("'")[0]
    return int(width) if width else 32


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.vectors = {}
        self.assigns = []
        self.instances = []

    def declare(self, keyword, name, bits):
        if bits is not None:
            self.vectors[name] = bits
        if keyword != "wire":
            self.directions[name] = keyword

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, name):
        if name not in self.directions:
            raise NetlistError(f"module {self.name} has no port {name}")
        return self.bits(name)


class Nets:
    """Connectivity of one module, with the nets that assigns join merged."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.pins = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                for position, net in enumerate(bits):
                    self.loads.setdefault(self.find(net), []).append((master, name, pin, position, len(bits)))
            self.pins[name] = pins

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


class Tracer:
    def __init__(self, modules, keep):
        self.modules = modules
        self.keep = keep
        self.traced = {}

    def trace_module(self, name, chains):
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        nets = Nets(module)
        scan_in = module.port_bits("scan_in")
        scan_out = module.port_bits("scan_out")
        if len(scan_in) != chains or len(scan_out) != chains:
            raise NetlistError(f"{name}: {len(scan_in)} scan inputs and {len(scan_out)} scan outputs "
                               f"for {chains} chains")
        output_of = {nets.find(bit): index for index, bit in enumerate(reversed(scan_out))}
        results = []
        seen = {}
        for chain, start in enumerate(reversed(scan_in)):
            results.append(self.trace_chain(module, nets, chain, start, output_of, seen))
        scan_flops = [inst for master, inst, _ in module.instances if SCAN_FLOP.match(master)]
        unchained = [inst for inst in scan_flops if inst not in seen]
        for master, inst, _ in module.instances:
            if master in self.modules:
                for inner in range(self.partition_chains(master)):
                    if (inst, inner) not in seen:
                        unchained.append(f"{inst} chain {inner}")
        others = sorted({master for master, inst, _ in module.instances
                         if LATCH_OR_FLOP.match(master) and not SCAN_FLOP.match(master)
                         and not any(fnmatch.fnmatchcase(master, pattern) for pattern in self.keep)})
        summary = {"chains": results, "scan_flops": len(scan_flops), "unchained": unchained[:20],
                   "unchained_count": len(unchained), "unscanned_masters": others}
        self.traced[name] = summary
        return summary

    def next_hops(self, nets, net, output_of):
        """Follows a net through buffers and inverters to the next chain element."""
        hops = []
        pending = [(net, 0, [])]
        visited = set()
        while pending:
            current, inversions, path = pending.pop()
            root = nets.find(current)
            if root in visited:
                continue
            visited.add(root)
            if root in output_of:
                hops.append(("port", output_of[root], inversions, path))
            for master, inst, pin, position, width in nets.loads.get(root, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    hops.append(("flop", inst, inversions, path))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = nets.pins[inst].get("Y")
                    if not output:
                        continue
                    flip = 1 if INVERTER.match(master) else 0
                    if len(path) < 64:
                        pending.append((output[0], inversions + flip, path + [inst]))
                elif master in self.modules and pin == "scan_in":
                    if width != self.partition_chains(master):
                        raise NetlistError(f"{inst}: {width} bits on scan_in of {master}")
                    hops.append(("partition", (inst, master, width - 1 - position), inversions, path))
        return hops

    def trace_chain(self, module, nets, chain, start, output_of, seen):
        length = 0
        inversions = 0
        cells = 0
        net = start
        parts = []
        while True:
            hops = self.next_hops(nets, net, output_of)
            where = f"{module.name} chain {chain} after {length} flops"
            if not hops:
                raise NetlistError(f"{where}: net {net} reaches no scan input, partition or scan output")
            if len(hops) > 1:
                listed = ", ".join(f"{kind} {target}" for kind, target, _, _ in hops[:4])
                raise NetlistError(f"{where}: net {net} forks to {listed}")
            kind, target, flips, path = hops[0]
            inversions += flips
            cells += len(path)
            if kind == "port":
                if target != chain:
                    raise NetlistError(f"{where}: ends on scan_out[{target}]")
                return {"chain": chain, "length": length, "inverts": inversions % 2, "buffers": cells,
                        "partitions": parts}
            if kind == "flop":
                if target in seen:
                    raise NetlistError(f"{where}: {target} is already on chain {seen[target]}")
                seen[target] = chain
                length += 1
                inversions += 1
                pins = nets.pins[target]
                if not pins.get("QN"):
                    raise NetlistError(f"{where}: {target} has no QN connection")
                net = pins["QN"][0]
                continue
            inst, master, inner = target
            inner_summary = self.trace_module(master, self.partition_chains(master))
            inner_chain = inner_summary["chains"][inner]
            if (inst, inner) in seen:
                raise NetlistError(f"{where}: {inst} chain {inner} is passed twice")
            seen[(inst, inner)] = chain
            length += inner_chain["length"]
            inversions += inner_chain["inverts"]
            cells += inner_chain["buffers"]
            parts.append(f"{inst}:{inner}")
            outputs = nets.pins[inst].get("scan_out")
            if not outputs or len(outputs) != self.partition_chains(master):
                raise NetlistError(f"{where}: {inst} has no full scan_out connection")
            net = outputs[len(outputs) - 1 - inner]

    def partition_chains(self, master):
        return len(self.modules[master].port_bits("scan_in"))


def write_header(path, top, summary):
    chains = summary["chains"]
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(f"1'b{chain['inverts']}" for chain in chains)
    path.write_text(
        f"// generated by tb/gate/scan_chains.py from the netlist of {top}\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LONGEST_CHAIN = {max(chain['length'] for chain in chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=Path, help="the level's netlist first, then its partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="scan chains of the level")
    parser.add_argument("--keep", nargs="*", default=[], help="flop masters allowed off the chains")
    parser.add_argument("--header", type=Path, help="SystemVerilog include with the chain lengths")
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlists:
            if not path.is_file():
                raise NetlistError(f"{path} is missing")
            for name, module in Parser(path).modules().items():
                if name in modules:
                    raise NetlistError(f"module {name} is defined twice")
                modules[name] = module
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {', '.join(map(str, args.netlists))}")
        tracer = Tracer(modules, args.keep)
        summary = tracer.trace_module(args.top, args.chains)
    except NetlistError as error:
        print(f"scan_chains: FAIL: {error}", file=sys.stderr)
        return 1

    problems = []
    for name, traced in tracer.traced.items():
        if traced["unchained_count"]:
            problems.append(f"{name}: {traced['unchained_count']} scan flops or partition chains are on no "
                            f"chain, such as {', '.join(traced['unchained'][:3])}")
        if traced["unscanned_masters"]:
            problems.append(f"{name}: flops or latches off the chains: {', '.join(traced['unscanned_masters'])}")

    print(f"{args.top}: {summary['scan_flops']} scan flops in the level itself")
    print(f"{'chain':>5} {'length':>7} {'inverts':>7} {'buffers':>7}  partitions")
    for chain in summary["chains"]:
        print(f"{chain['chain']:>5} {chain['length']:>7} {chain['inverts']:>7} {chain['buffers']:>7}  "
              f"{' '.join(chain['partitions']) or '-'}")
    if args.header:
        write_header(args.header, args.top, summary)
    for problem in problems:
        print(f"scan_chains: FAIL: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
