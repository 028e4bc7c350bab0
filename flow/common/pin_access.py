#!/usr/bin/env python3
"""Joins the top's grown and exact abstracts into the LEF that is handed to chip integration.

The grown abstract merges the block's shapes into large obstructions, which also cover its signal pins. Within a
band along each edge that holds pins, the pin layers and the layers next to them are drawn from the exact abstract
instead, and each pin and a short opening behind it on its own track are left free, so that a router outside the
block reaches the pin and keeps its spacing to the wires beside it.
"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

NUMBER = r"(-?\d+(?:\.\d+)?)"
RECT = re.compile(rf"^\s*RECT\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
SIZE = re.compile(rf"^\s*SIZE\s+{NUMBER}\s+BY\s+{NUMBER}\s*;\s*$")
UNITS = re.compile(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;\s*$")
METAL = re.compile(r"^M(\d+)$")
PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "PORT", "END", "LAYER", "RECT"}
SUPPLY = {"POWER", "GROUND"}
EDGES = ("north", "south", "west", "east")


def fail(message):
    raise SystemExit(f"pin_access: {message}")


class Abstract:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.size = None
        self.pins = []
        self.order = []
        self.head = []
        self.tail = []

    def rect(self, values, where):
        if self.units is None:
            fail(f"{where}: rectangle before DATABASE MICRONS")
        x0, y0, x1, y1 = (round(float(value) * self.units) for value in values)
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    def read_pin(self, name, lines, where):
        uses = [line.split()[1] for line in lines if line.split()[:1] == ["USE"]]
        if uses and uses[0].rstrip(";") in SUPPLY:
            return
        layer = None
        for line in lines[1:-1]:
            words = line.split()
            if not words:
                continue
            if words[0] not in PIN_WORDS and not words[0].startswith("ANTENNA"):
                fail(f"{where}: unparsed line in pin {name}: {line.strip()}")
            if words[0] == "LAYER":
                match = LAYER.match(line)
                if not match:
                    fail(f"{where}: unparsed layer in pin {name}: {line.strip()}")
                layer = match.group(1)
            elif words[0] == "RECT":
                match = RECT.match(line)
                if not match or layer is None:
                    fail(f"{where}: unparsed rectangle in pin {name}: {line.strip()}")
                self.pins.append((name, layer, self.rect(match.groups(), where)))


def read_abstract(path, take, wanted=None, keep_text=False):
    """Reads a one-macro abstract line by line and hands each OBS rectangle on a wanted layer to take()."""
    abstract = Abstract(path)
    state = "head"
    layer = None
    pin = None
    pin_lines = []
    macros = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            if state == "obs":
                match = RECT.match(line)
                if match:
                    if layer is None:
                        fail(f"{where}: rectangle before any layer in OBS")
                    if wanted is None or layer in wanted:
                        take(layer, abstract.rect(match.groups(), where))
                    continue
                match = LAYER.match(line)
                if match:
                    layer = match.group(1)
                    abstract.order.append(layer)
                    continue
                words = line.split()
                if words == ["END"]:
                    state = "tail"
                elif words:
                    fail(f"{where}: unparsed line in OBS: {line.strip()}")
                continue

            words = line.split()
            if keep_text and state != "tail":
                abstract.head.append(line)
            if state == "pin":
                pin_lines.append(line)
                if words == ["END", pin]:
                    abstract.read_pin(pin, pin_lines, where)
                    state = "head"
                continue
            if state == "tail":
                if words and words[0] in ("MACRO", "PIN", "OBS"):
                    fail(f"{where}: more than one macro or OBS section")
                if keep_text:
                    abstract.tail.append(line)
                continue

            if not words:
                continue
            if words[0] == "MACRO":
                macros += 1
                if macros > 1:
                    fail(f"{where}: more than one macro")
            elif words[0] == "PIN":
                if macros == 0 or len(words) != 2:
                    fail(f"{where}: unparsed pin: {line.strip()}")
                pin = words[1]
                pin_lines = [line]
                state = "pin"
            elif words[0] == "OBS":
                if keep_text:
                    abstract.head.pop()
                state = "obs"
            elif words[0] == "SIZE":
                match = SIZE.match(line)
                if not match or abstract.units is None:
                    fail(f"{where}: unparsed size: {line.strip()}")
                abstract.size = tuple(round(float(value) * abstract.units) for value in match.groups())
            elif words[0] == "DATABASE":
                match = UNITS.match(line)
                if not match:
                    fail(f"{where}: unparsed units: {line.strip()}")
                abstract.units = int(match.group(1))

    if state != "tail":
        fail(f"{path}: ends inside a {state} section, or has no OBS section")
    if abstract.size is None:
        fail(f"{path}: no SIZE")
    if not abstract.pins:
        fail(f"{path}: no signal pin")
    return abstract


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def clip(rect, window):
    piece = (max(rect[0], window[0]), max(rect[1], window[1]), min(rect[2], window[2]), min(rect[3], window[3]))
    if piece[2] <= piece[0] or piece[3] <= piece[1]:
        return None
    return piece


def subtract(rect, hole):
    if not overlaps(rect, hole):
        return [rect]
    x0, y0, x1, y1 = rect
    h0, g0, h1, g1 = hole
    pieces = []
    if g0 > y0:
        pieces.append((x0, y0, x1, g0))
    if g1 < y1:
        pieces.append((x0, g1, x1, y1))
    low, high = max(y0, g0), min(y1, g1)
    if h0 > x0:
        pieces.append((x0, low, h0, high))
    if h1 < x1:
        pieces.append((h1, low, x1, high))
    return pieces


class Grid:
    """Rectangles filed under each cell of a square grid that they touch."""

    def __init__(self, rects, pitch):
        self.pitch = pitch
        self.cells = defaultdict(list)
        for rect in rects:
            for key in self.keys(rect):
                self.cells[key].append(rect)

    def keys(self, rect):
        x0, y0, x1, y1 = (value // self.pitch for value in rect)
        return ((x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1))

    def near(self, rect):
        found = set()
        for key in self.keys(rect):
            found.update(self.cells.get(key, ()))
        return sorted(found)


def subtract_all(rects, holes, pitch):
    grid = Grid(holes, pitch)
    kept = []
    for rect in rects:
        pieces = [rect]
        for hole in grid.near(rect):
            pieces = [piece for part in pieces for piece in subtract(part, hole)]
        kept.extend(pieces)
    return kept


def metal_number(layer):
    match = METAL.match(layer)
    if not match:
        fail(f"pin layer {layer} is not a metal layer")
    return int(match.group(1))


def pin_edges(rect, width, height):
    x0, y0, x1, y1 = rect
    touched = {"north": y1 >= height, "south": y0 <= 0, "west": x0 <= 0, "east": x1 >= width}
    return [edge for edge in EDGES if touched[edge]]


def band(edge, depth, width, height):
    return {"north": (0, height - depth, width, height), "south": (0, 0, width, depth),
            "west": (0, 0, depth, height), "east": (width - depth, 0, width, height)}[edge]


def opening(rect, edge, depth):
    x0, y0, x1, y1 = rect
    return {"north": (x0, y0 - depth, x1, y1), "south": (x0, y0, x1, y1 + depth),
            "west": (x0, y0, x1 + depth, y1), "east": (x0 - depth, y0, x1, y1)}[edge]


def openings(abstract, depth):
    width, height = abstract.size
    holes = []
    for name, layer, rect in abstract.pins:
        edges = pin_edges(rect, width, height)
        if not edges:
            x0, y0, x1, y1 = (value / abstract.units for value in rect)
            fail(f"pin {name} on {layer} at ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f}) lies on no edge")
        holes.extend((name, layer, edge, opening(rect, edge, depth)) for edge in edges)
    return holes


def blocked_pins(path, opening_depth):
    """Signal pins whose shape, or whose opening, an OBS rectangle of the pin's own layer overlaps."""
    obstructions = defaultdict(list)
    abstract = read_abstract(path, lambda layer, rect: obstructions[layer].append(rect))
    pitch = 2 * abstract.units
    grids = {layer: Grid(rects, pitch) for layer, rects in obstructions.items()}
    covered = set()
    closed = set()
    for name, layer, rect in abstract.pins:
        if layer in grids and any(overlaps(rect, other) for other in grids[layer].near(rect)):
            covered.add(name)
    depth = round(opening_depth * abstract.units)
    for name, layer, edge, hole in openings(abstract, depth):
        if layer in grids and any(overlaps(hole, other) for other in grids[layer].near(hole)):
            closed.add(name)
    return abstract, covered, closed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grown", required=True)
    parser.add_argument("--exact", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--band", type=float, default=1.0, help="depth of the exact band at each pin edge, um")
    parser.add_argument("--opening", type=float, default=0.1, help="wire behind a pin left open, um")
    arguments = parser.parse_args()

    grown_rects = defaultdict(list)
    grown = read_abstract(arguments.grown, lambda layer, rect: grown_rects[layer].append(rect), keep_text=True)
    units = grown.units
    width, height = grown.size
    band_depth = round(arguments.band * units)
    opening_depth = round(arguments.opening * units)
    if opening_depth <= 0 or band_depth <= opening_depth:
        fail("the opening must be deeper than zero and shallower than the band")
    pitch = 2 * units

    # pins and their openings by edge
    counts = Counter()
    edge_layers = defaultdict(set)
    holes = defaultdict(list)
    for name, layer, edge, hole in openings(grown, opening_depth):
        if not inside(hole, band(edge, band_depth, width, height)):
            fail(f"pin {name} and its opening reach past the {arguments.band} um band at the {edge} edge")
        counts[edge, layer] += 1
        edge_layers[edge].add(layer)
        holes[layer].append(hole)

    # band windows by layer
    known = set(grown.order) | {layer for name, layer, rect in grown.pins}
    windows = defaultdict(list)
    for edge in EDGES:
        numbers = sorted({metal_number(layer) + step for layer in edge_layers[edge] for step in (-1, 0, 1)})
        for layer in (f"M{number}" for number in numbers):
            if layer not in known:
                continue
            pieces = [band(edge, band_depth, width, height)]
            for window in windows[layer]:
                pieces = [piece for part in pieces for piece in subtract(part, window)]
            windows[layer].extend(pieces)

    # exact shapes inside the bands
    exact_rects = defaultdict(list)

    def take_exact(layer, rect):
        for window in windows[layer]:
            piece = clip(rect, window)
            if piece:
                exact_rects[layer].append(piece)

    exact = read_abstract(arguments.exact, take_exact, wanted=set(windows))
    if (exact.units, exact.size) != (grown.units, grown.size):
        fail("the two abstracts differ in units or size")
    if sorted(exact.pins) != sorted(grown.pins):
        fail("the two abstracts differ in their signal pins")
    missing = [layer for layer in exact.order if layer not in grown.order]
    if missing:
        fail(f"the exact abstract has layers that the grown one lacks: {' '.join(missing)}")

    # grown shapes outside the bands, exact ones inside
    joined = {}
    for layer in grown.order:
        rects = grown_rects[layer]
        for window in windows.get(layer, []):
            rects = [piece for rect in rects for piece in subtract(rect, window)]
        joined[layer] = rects
    for layer in windows:
        joined.setdefault(layer, []).extend(subtract_all(exact_rects[layer], holes[layer], pitch))

    # The exact abstract has no cut shapes, so a cut between two band layers is closed wherever both layers have
    # shapes, where the block may have a via that a via from outside must keep its spacing to. Over an opening
    # it stays open, so that the pin can be reached from the layer above or below as well.
    for layer in sorted(windows, key=metal_number):
        number = metal_number(layer)
        upper = f"M{number + 1}"
        if upper not in windows:
            continue
        grid = Grid(exact_rects[upper], pitch)
        closed = set()
        for rect in exact_rects[layer]:
            for other in grid.near(rect):
                piece = clip(rect, other)
                if piece:
                    closed.add(piece)
        cut = f"V{number}"
        joined.setdefault(cut, []).extend(subtract_all(sorted(closed), holes[layer] + holes[upper], pitch))

    order = grown.order + sorted((layer for layer in joined if layer not in grown.order),
                                 key=lambda layer: (layer[0], int(layer[1:]) if layer[1:].isdigit() else 0))
    digits = math.ceil(math.log10(units))
    comments = next(index for index, line in enumerate(grown.head) if not line.startswith("#"))
    note = "# obstructions along the pin edges joined from the exact abstract by flow/common/pin_access.py\n"
    with open(arguments.out, "w") as handle:
        handle.writelines(grown.head[:comments] + [note] + grown.head[comments:])
        handle.write("  OBS\n")
        for layer in order:
            if not joined[layer]:
                continue
            handle.write(f"    LAYER {layer} ;\n")
            for rect in joined[layer]:
                x0, y0, x1, y1 = (value / units for value in rect)
                handle.write(f"     RECT {x0:.{digits}f} {y0:.{digits}f} {x1:.{digits}f} {y1:.{digits}f} ;\n")
        handle.write("  END\n")
        handle.writelines(grown.tail)

    # the written file, read back
    written, covered, closed = blocked_pins(arguments.out, arguments.opening)
    if sorted(written.pins) != sorted(grown.pins):
        fail(f"{arguments.out}: signal pins differ from the grown abstract's")
    if covered or closed:
        fail(f"{arguments.out}: {len(covered)} signal pins under an obstruction of their own layer "
             f"and {len(closed)} with a closed opening, such as {sorted(covered | closed)[0]}")

    pins = ", ".join(f"{edge} {layer} {counts[edge, layer]}" for edge in EDGES
                     for layer in sorted(edge_layers[edge], key=metal_number))
    rects = ", ".join(f"{layer} {len(joined[layer])}" for layer in order if joined[layer])
    band_layers = " ".join(sorted(windows, key=metal_number))
    print(f"pin_access: {len(grown.pins)} signal pins ({pins}), band {arguments.band:.3f} um on {band_layers}, "
          f"opening {arguments.opening:.3f} um, rectangles ({rects}), no pin or opening under an obstruction")


if __name__ == "__main__":
    sys.exit(main())
