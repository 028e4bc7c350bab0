#!/usr/bin/env python3
"""Joins a block's two abstracts into the one that the parent routes against.

The grown abstract merges the block's shapes into large blockages, which also cover the pins at the
block's edges and the wires that the block runs beside them. Within a band along each pin edge the
exact shapes are used instead, on the pin layer and the layers next to it, and each pin and the
first stretch of wire behind it are left open, so that the parent's router can reach the pin along
its own track.
"""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def read_lef(path):
    with open(path) as handle:
        return handle.read().splitlines()


def obstruction_span(lines):
    start = None
    for index, line in enumerate(lines):
        if line.strip() == "OBS":
            start = index
        elif start is not None and line.strip() == "END":
            return start, index
    raise SystemExit("abstract_edges: no OBS section in the abstract")


def rects_by_layer(lines, start, end):
    layers = {}
    layer = None
    for line in lines[start + 1:end]:
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            layers.setdefault(layer, [])
            continue
        match = RECT.match(line)
        if match:
            if layer is None:
                raise SystemExit(f"abstract_edges: rectangle before any layer: {line.strip()}")
            layers[layer].append(tuple(float(value) for value in match.groups()[1:]))
            continue
        if line.strip():
            raise SystemExit(f"abstract_edges: unparsed line in OBS: {line.strip()}")
    return layers


def pin_rects(lines):
    pins = []
    name = None
    layer = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("PIN "):
            name = stripped.split()[1]
            layer = None
        elif name is not None and stripped == f"END {name}":
            name = None
        elif name is not None:
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
                continue
            match = RECT.match(line)
            if match and layer is not None:
                pins.append((name, layer, tuple(float(value) for value in match.groups()[1:])))
    return pins


def size_of(lines):
    for line in lines:
        match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise SystemExit("abstract_edges: no SIZE in the abstract")


def clip_y(rect, low, high):
    x0, y0, x1, y1 = rect
    y0 = max(y0, low)
    y1 = min(y1, high)
    if y1 <= y0:
        return None
    return (x0, y0, x1, y1)


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    h0, g0, h1, g1 = hole
    if h1 <= x0 or h0 >= x1 or g1 <= y0 or g0 >= y1:
        return [rect]
    pieces = []
    if g0 > y0:
        pieces.append((x0, y0, x1, g0))
    if g1 < y1:
        pieces.append((x0, g1, x1, y1))
    middle0 = max(y0, g0)
    middle1 = min(y1, g1)
    if h0 > x0:
        pieces.append((x0, middle0, h0, middle1))
    if h1 < x1:
        pieces.append((h1, middle0, x1, middle1))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grown", required=True)
    parser.add_argument("--exact", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--band", type=float, default=1.0, help="depth of the exact band at each pin edge, um")
    parser.add_argument("--layers", default="M4 M5 M6", help="layers drawn exactly in the band")
    parser.add_argument("--opening", type=float, default=0.1, help="wire behind a pin left open, um")
    parser.add_argument("--cuts", default="V4 V5", help="cut layers between the band layers, bottom up")
    parser.add_argument("--closed", default="M4", help="band layers without pins, closed across the north band")
    parser.add_argument("--whole", default="M6", help="layers drawn exactly over the whole block")
    arguments = parser.parse_args()

    grown = read_lef(arguments.grown)
    exact = read_lef(arguments.exact)
    width, height = size_of(grown)
    if (width, height) != size_of(exact):
        raise SystemExit("abstract_edges: the two abstracts differ in size")
    band_layers = arguments.layers.split()

    grown_start, grown_end = obstruction_span(grown)
    exact_start, exact_end = obstruction_span(exact)
    grown_rects = rects_by_layer(grown, grown_start, grown_end)
    exact_rects = rects_by_layer(exact, exact_start, exact_end)

    # bands along the edges that hold pins
    pins = pin_rects(grown)
    edges = set()
    for name, layer, (x0, y0, x1, y1) in pins:
        if y0 <= 0.0:
            edges.add("south")
        if y1 >= height:
            edges.add("north")
        if x0 <= 0.0 or x1 >= width:
            raise SystemExit(f"abstract_edges: pin {name} on a side edge, which has no band")
    bands = []
    if "south" in edges:
        bands.append((0.0, arguments.band))
    if "north" in edges:
        bands.append((height - arguments.band, height))
    if not bands:
        raise SystemExit("abstract_edges: no pin on the north or south edge")

    # openings: each pin, and the wire behind it on its own track
    openings = {}
    for name, layer, (x0, y0, x1, y1) in pins:
        if layer not in band_layers:
            continue
        if y0 <= 0.0:
            y1 += arguments.opening
        elif y1 >= height:
            y0 -= arguments.opening
        else:
            continue
        openings.setdefault(layer, []).append((x0, y0, x1, y1))

    # The lane uses about 6% of its M6 tracks, and the grown shapes still closed 40% of M6 over it. The top's
    # east-west traffic between the middle gap and the outer lanes needs that room (runs top_17 to top_26), so
    # M6 is drawn exactly over the whole lane.
    whole_layers = arguments.whole.split()
    joined = {}
    for layer, rects in grown_rects.items():
        if layer in whole_layers:
            rects = exact_rects.get(layer, [])
        if layer not in band_layers:
            joined[layer] = list(rects)
            continue
        kept = []
        for rect in rects:
            pieces = [rect]
            for low, high in bands:
                pieces = [piece for part in pieces for piece in subtract(part, (-1.0, low, width + 1.0, high))]
            kept.extend(pieces)
        joined[layer] = kept
    exact_in_band = {}
    for layer in band_layers:
        inside = []
        for rect in exact_rects.get(layer, []):
            for low, high in bands:
                clipped = clip_y(rect, low, high)
                if clipped is not None:
                    inside.append(clipped)
        exact_in_band[layer] = inside
        for hole in openings.get(layer, []):
            inside = [piece for part in inside for piece in subtract(part, hole)]
        joined.setdefault(layer, []).extend(inside)

    # The exact abstract has no cut shapes, so a via of the parent beside one of the block's broke the cut
    # spacing (V4.S.1-2-3 at the lanes' north pins). Wherever two adjacent band layers overlap, pins
    # included, the cut layer between them is closed.
    for lower, cut, upper in zip(band_layers, arguments.cuts.split(), band_layers[1:]):
        upper_rects = exact_in_band[upper] + [rect for name, layer, rect in pins if layer == upper]
        lower_rects = exact_in_band[lower] + [rect for name, layer, rect in pins if layer == lower]
        buckets = {}
        for rect in upper_rects:
            for key in range(int(rect[0] // 2.0), int(rect[2] // 2.0) + 1):
                buckets.setdefault(key, []).append(rect)
        overlaps = set()
        for a in lower_rects:
            for key in range(int(a[0] // 2.0), int(a[2] // 2.0) + 1):
                for b in buckets.get(key, []):
                    x0, y0 = max(a[0], b[0]), max(a[1], b[1])
                    x1, y1 = min(a[2], b[2]), min(a[3], b[3])
                    if x1 > x0 and y1 > y0:
                        overlaps.add((x0, y0, x1, y1))
        # Under a north pin's opening the block's own cut joins the pin to the wire behind it, on the pin's net.
        # The parent's wire may run over it there, and with the lower layer closed across the north band the
        # parent has no via of that layer anywhere near. Closed, such a cut read as a short with the parent's
        # wire over it (runs top_16, top_17); without the opening, the pin's wire end met the block's wire
        # behind it, and the sign-off's end-of-line rule on M5 failed at 5,977 places (run top_29).
        if lower in arguments.closed.split():
            holes = [hole for hole in openings.get(upper, []) if hole[3] >= height]
            overlaps = {cut_rect for cut_rect in overlaps
                        if not any(cut_rect[0] < hole[2] and hole[0] < cut_rect[2] and cut_rect[1] < hole[3]
                                   and hole[1] < cut_rect[3] for hole in holes)}
        joined.setdefault(cut, []).extend(sorted(overlaps))

    # The parent needs no wire of its own on a band layer without pins. Left open between the block's shapes at
    # the north edge, M4 let the parent reach an input pin from below, onto the block's own cut under the pin.
    # Closed at the south edge as well, it sent the parent's DAC wires round and broke their slew limit.
    pin_layers = {layer for name, layer, rect in pins}
    for layer in arguments.closed.split():
        if layer in pin_layers:
            raise SystemExit(f"abstract_edges: {layer} holds pins and cannot be closed")
        joined.setdefault(layer, []).extend((0.0, low, width, high) for low, high in bands if high >= height)

    body = ["  OBS"]
    order = list(grown_rects.keys()) + [layer for layer in joined if layer not in grown_rects]
    for layer in order:
        rects = joined.get(layer, [])
        if not rects:
            continue
        body.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in rects:
            body.append(f"     RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    body.append("  END")

    out = grown[:grown_start] + body + grown[grown_end + 1:]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    counts = ", ".join(f"{layer} {len(joined[layer])}" for layer in band_layers + arguments.cuts.split() if layer in joined)
    print(f"abstract_edges: {len(pins)} pin shapes, bands {bands}, blockages by layer: {counts}")


if __name__ == "__main__":
    sys.exit(main())
