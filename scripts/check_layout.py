#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

LEVELS = {
    "txrs_lane": {"utilization": 68.0, "max_routing_layer": "M6"},
    "txrs_top": {"utilization": 62.0, "max_routing_layer": "M7"},
}
UTILIZATION_ABOVE = 3.0
UTILIZATION_BELOW = 10.0
# the lane is sized from its placed cell area, so it is held close at placement; routed, its figure is reported
LANE_PLACED_TOLERANCE = 0.5
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
KEEPOUT_WIDTH_SHARE = 1.0 / 8.0
KEEPOUT_HEIGHT_SHARE = 1.0 / 3.0
KEEPOUT_LAYERS = [f"M{index}" for index in range(1, 10)]
CLOCK_PIN_SPREAD = 0.10
CHANNEL_LIMIT_UM = 10.0
SOUTH_EDGE_LIMIT_UM = 10.0
# macros.tcl may step a FIFO macro down by whole pin tracks to put its pins on tracks
FLUSH_TOLERANCE_UM = 0.1
FIFO_MASTER = "fakeregfile_128x64"
FIFO_COUNT = 16
LANE_MASTER = "txrs_lane"
LANE_COUNT = 4
DAC_LANE_ORDER = ["dac_xi", "dac_xq", "dac_yi", "dac_yq"]
SYNC_FIRST_STAGE = r"(^|[./])(u_)?stage1(?![0-9A-Za-z])|_meta(?![0-9A-Za-z])"
TRANSPARENT_MASTER = re.compile(r"^(BUF|HB|INV)")
PLATFORM_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
]
DEF_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS",
    "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
    "GROUPS", "STYLES", "BEOLSTYLES", "EXTENSION",
}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENT_STATUS = {"PLACED", "FIXED", "COVER"}


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def bus_bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


# lef

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.origin = (0.0, 0.0)
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_dir, use) in self.pins.items()
                if pin_dir == direction and use not in ("POWER", "GROUND")]

    @property
    def is_scan_flop(self):
        return "SI" in self.pins and "SE" in self.pins and "CLK" in self.pins

    @property
    def is_flop(self):
        return "CLK" in self.pins and ("Q" in self.pins or "QN" in self.pins)

    @property
    def is_clock_gate(self):
        return "GCLK" in self.pins and "CLK" in self.pins

    @property
    def is_transparent(self):
        return (TRANSPARENT_MASTER.match(self.name) is not None
                and len(self.signal_pins("INPUT")) == 1 and len(self.signal_pins("OUTPUT")) == 1)

    @property
    def is_cell(self):
        return (self.kind.startswith("CORE") and self.kind != "CORE SPACER") or self.kind.startswith("ENDCAP")


class Lef:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.layers = []
        self.layer_widths = {}
        self.vias = {}

    def layer_index(self, name):
        if name not in self.layers:
            raise LayoutError(f"layer {name} is not a routing layer of the technology LEF")
        return self.layers.index(name)

    def read(self, path):
        try:
            handle = open(path)
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error.strerror}") from None
        stack = []
        with handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0]
                tokens = line.split()
                if not tokens:
                    continue
                try:
                    self._line(tokens, stack)
                except (ValueError, IndexError):
                    raise LayoutError(f"{path}:{number}: cannot parse '{line.strip()}'") from None

    def _line(self, tokens, stack):
        word = tokens[0]
        if word == "END":
            if stack and (len(tokens) == 1 or tokens[1] == stack[-1][1]):
                stack.pop()
            return
        opens_block = tokens[-1] != ";"
        if opens_block and word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "PIN", "NONDEFAULTRULE") \
                and len(tokens) >= 2:
            record = None
            if not stack and word == "LAYER":
                record = {"type": None, "width": None}
            elif not stack and word == "VIA":
                record = {"layers": [], "box": None, "layer": None}
                self.vias[tokens[1]] = record
            elif not stack and word == "SITE":
                record = {}
            elif not stack and word == "MACRO":
                record = Macro(tokens[1])
                self.macros[tokens[1]] = record
            elif stack and stack[-1][0] == "MACRO" and word == "PIN":
                record = ["", ""]
                stack[-1][2].pins[tokens[1]] = record
            stack.append((word, tokens[1], record))
            return
        if opens_block and word in ("PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS"):
            stack.append((word, word if word in ("UNITS", "PROPERTYDEFINITIONS") else "", None))
            return
        if not stack:
            return
        kind, name, record = stack[-1]
        if record is None:
            return
        if kind == "LAYER":
            if word == "TYPE":
                record["type"] = tokens[1]
                if tokens[1] == "ROUTING" and name not in self.layers:
                    self.layers.append(name)
            elif word == "WIDTH" and len(tokens) == 3 and record["width"] is None:
                record["width"] = float(tokens[1])
                self.layer_widths[name] = record["width"]
        elif kind == "VIA":
            if word == "LAYER":
                record["layer"] = tokens[1]
                record["layers"].append(tokens[1])
            elif word == "RECT" and tokens[1] != "MASK":
                x0, y0, x1, y1 = (float(value) for value in tokens[1:5])
                record["box"] = merge_box(record["box"], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif kind == "SITE" and word == "SIZE":
            self.sites[name] = (float(tokens[1]), float(tokens[3]))
        elif kind == "MACRO":
            if word == "CLASS":
                record.kind = " ".join(tokens[1:-1])
            elif word == "SIZE":
                record.width, record.height = float(tokens[1]), float(tokens[3])
            elif word == "ORIGIN":
                record.origin = (float(tokens[1]), float(tokens[2]))
        elif kind == "PIN":
            if word == "DIRECTION":
                record[0] = tokens[1]
            elif word == "USE":
                record[1] = tokens[1]


def merge_box(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


# geometry in DEF units, boxes are (x0, y0, x1, y1)

def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def clip(box, window):
    x0, y0 = max(box[0], window[0]), max(box[1], window[1])
    x1, y1 = min(box[2], window[2]), min(box[3], window[3])
    if x0 >= x1 or y0 >= y1:
        return None
    return (x0, y0, x1, y1)


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def covers(boxes, window):
    pieces = [piece for piece in (clip(box, window) for box in boxes) if piece]
    full = (window[2] - window[0]) * (window[3] - window[1])
    return union_area(pieces) >= full * (1.0 - 1e-9)


def transform(dx, dy, orient):
    return {
        "N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
        "FN": (-dx, dy), "FS": (dx, -dy), "FW": (dy, dx), "FE": (-dy, -dx),
    }[orient]


def shape_box(x, y, orient, rect):
    corners = [transform(dx, dy, orient) for dx, dy in ((rect[0], rect[1]), (rect[2], rect[3]))]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


# def

def def_tokens(path):
    with open(path) as handle:
        for line in handle:
            if "#" in line:
                kept = []
                for token in line.split():
                    if token.startswith("#"):
                        break
                    kept.append(token)
                tokens = kept
            else:
                tokens = line.split()
            for token in tokens:
                if len(token) > 1 and token.endswith(";"):
                    yield token[:-1]
                    yield ";"
                else:
                    yield token


def def_statements(path):
    tokens = def_tokens(path)
    section = None
    statement = []
    for token in tokens:
        if not statement and token == "END":
            name = next(tokens, None)
            if name == "DESIGN":
                yield "end-design", None, None
                return
            if name != section:
                raise LayoutError(f"END {name} inside section {section}")
            yield "end", section, None
            section = None
            continue
        statement.append(token)
        if token == ";":
            if section is None and statement[0] in DEF_SECTIONS:
                section = statement[0]
                yield "begin", section, statement
            else:
                yield "statement", section, statement
            statement = []
    raise LayoutError("the DEF ends without END DESIGN")


class WireCheck:
    def __init__(self):
        self.wires = 0
        self.vias = 0
        self.keepout_hits = []
        self.layer_hits = []


class Design:
    def __init__(self, lef, max_signal_layer, keepout):
        self.lef = lef
        self.has_keepout = keepout
        self.max_signal_index = lef.layer_index(max_signal_layer) if max_signal_layer in lef.layers else None
        self.units = None
        self.die = None
        self.keepout = None
        self.rows = []
        self.sections = set()
        self.names = []
        self.masters = []
        self.places = []
        self.index = {}
        self.pins = {}
        self.placement_blockages = []
        self.layer_blockages = {}
        self.vias = {}
        self.net_drivers = {}
        self.sink_net = {}
        self.input_net = {}
        self.net_names = {}
        self.net_count = 0
        self.signal = WireCheck()
        self.supply = WireCheck()
        self.unknown_vias = set()
        self.missing_masters = {}

    def dbu(self, microns):
        return microns * self.units

    def um(self, value):
        return value / self.units

    def read(self, path):
        if not os.path.isfile(path):
            raise LayoutError(f"DEF {path} does not exist")
        handlers = {
            "VIAS": self._via, "COMPONENTS": self._component, "PINS": self._pin,
            "BLOCKAGES": self._blockage, "NETS": self._net, "SPECIALNETS": self._special_net,
        }
        ended = False
        for kind, section, statement in def_statements(path):
            if kind == "end-design":
                ended = True
                break
            if kind == "begin":
                self.sections.add(section)
                continue
            if kind == "end":
                continue
            try:
                if section is None:
                    self._header(statement)
                elif section in handlers:
                    handlers[section](statement)
            except (ValueError, IndexError, KeyError) as error:
                text = " ".join(statement[:12])
                raise LayoutError(f"cannot parse {section or 'header'} statement '{text} ...' ({error!r})") from None
        if not ended:
            raise LayoutError("the DEF ends without END DESIGN")
        if self.units is None or self.die is None:
            raise LayoutError("the DEF has no UNITS or DIEAREA")

    def _header(self, statement):
        word = statement[0]
        if word == "UNITS":
            self.units = int(statement[3])
        elif word == "DIEAREA":
            self.die = box_of(points_of(statement))
            x0, y0, x1, y1 = self.die
            if self.has_keepout:
                self.keepout = (x1 - (x1 - x0) * KEEPOUT_WIDTH_SHARE, y0, x1, y0 + (y1 - y0) * KEEPOUT_HEIGHT_SHARE)
        elif word == "ROW":
            site = statement[2]
            if site not in self.lef.sites:
                raise LayoutError(f"row site {site} is in no LEF")
            width, height = self.lef.sites[site]
            x, y = int(statement[3]), int(statement[4])
            orient = statement[5]
            across, down = int(statement[7]), int(statement[9])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.rows.append((x, y, x + self.dbu(width) * across, y + self.dbu(height) * down))

    def _via(self, statement):
        name = statement[1]
        box = None
        layers = []
        if "VIARULE" in statement:
            cut_w, cut_h = (int(v) for v in after(statement, "CUTSIZE", 2))
            bottom, _, top = after(statement, "LAYERS", 3)
            space_x, space_y = (int(v) for v in after(statement, "CUTSPACING", 2))
            enclosure = [int(v) for v in after(statement, "ENCLOSURE", 4)]
            rows, columns = (int(v) for v in after(statement, "ROWCOL", 2)) if "ROWCOL" in statement else (1, 1)
            array_w = columns * cut_w + (columns - 1) * space_x
            array_h = rows * cut_h + (rows - 1) * space_y
            half_w = array_w / 2 + max(enclosure[0], enclosure[2])
            half_h = array_h / 2 + max(enclosure[1], enclosure[3])
            box = (-half_w, -half_h, half_w, half_h)
            layers = [bottom, top]
        else:
            for position, token in enumerate(statement):
                if token == "RECT":
                    layers.append(statement[position + 1])
                    box = merge_box(box, box_of(points_of(statement[position + 2:position + 10])[:2]))
                elif token == "POLYGON":
                    layers.append(statement[position + 1])
                    end = statement.index("+", position) if "+" in statement[position:] else len(statement) - 1
                    box = merge_box(box, box_of(points_of(statement[position + 2:end])))
        metals = [layer for layer in layers if layer in self.lef.layers]
        self.vias[name] = (box, metals)

    def _lef_via(self, name):
        record = self.lef.vias.get(name)
        if record is None or record["box"] is None:
            return None
        x0, y0, x1, y1 = (self.dbu(value) for value in record["box"])
        metals = [layer for layer in record["layers"] if layer in self.lef.layers]
        self.vias[name] = ((x0, y0, x1, y1), metals)
        return self.vias[name]

    def _component(self, statement):
        name, master = statement[1], statement[2]
        place = None
        for position, token in enumerate(statement):
            if token in PLACEMENT_STATUS and statement[position - 1] == "+":
                place = (int(statement[position + 2]), int(statement[position + 3]), statement[position + 5], token)
                break
        self.index[name] = len(self.names)
        self.names.append(name)
        self.masters.append(master)
        self.places.append(place)
        if master not in self.lef.macros:
            self.missing_masters[master] = self.missing_masters.get(master, 0) + 1

    def component_box(self, position):
        place = self.places[position]
        macro = self.lef.macros.get(self.masters[position])
        if place is None or macro is None:
            return None
        x, y, orient, _ = place
        width, height = self.dbu(macro.width), self.dbu(macro.height)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def _pin(self, statement):
        name = statement[1]
        record = {"net": None, "direction": "", "use": "SIGNAL", "boxes": [], "placed": False}
        shapes = []
        position = 2
        while position < len(statement):
            token = statement[position]
            following = statement[position + 1] if position + 1 < len(statement) else ""
            if token == "+" and following == "NET":
                record["net"] = statement[position + 2]
                position += 3
            elif token == "+" and following == "DIRECTION":
                record["direction"] = statement[position + 2]
                position += 3
            elif token == "+" and following == "USE":
                record["use"] = statement[position + 2]
                position += 3
            elif token == "+" and following == "PORT":
                shapes = []
                position += 2
            elif token == "+" and following == "LAYER":
                cursor = position + 3
                while statement[cursor] != "(":
                    cursor += 1
                points = points_of(statement[cursor:cursor + 8])[:2]
                shapes.append((points[0][0], points[0][1], points[1][0], points[1][1]))
                position = cursor + 8
            elif token == "+" and following == "POLYGON":
                cursor = position + 3
                while statement[cursor] not in ("+", ";"):
                    cursor += 1
                shapes.append(box_of(points_of(statement[position + 3:cursor])))
                position = cursor
            elif token == "+" and following in PLACEMENT_STATUS:
                x, y = int(statement[position + 3]), int(statement[position + 4])
                orient = statement[position + 6]
                for rect in shapes:
                    record["boxes"].append(shape_box(x, y, orient, rect))
                record["placed"] = True
                position += 7
            else:
                position += 1
        self.pins[name] = record

    def _blockage(self, statement):
        kind = statement[1]
        boxes = []
        for position, token in enumerate(statement):
            if token == "RECT":
                boxes.append(box_of(points_of(statement[position + 1:position + 9])[:2]))
            elif token == "POLYGON":
                end = position + 1
                while statement[end] not in ("RECT", "POLYGON", ";"):
                    end += 1
                boxes.append(box_of(points_of(statement[position + 1:end])))
        if kind == "PLACEMENT":
            # a blockage tied to a component is that instance's halo, not a channel of the floorplan
            if "COMPONENT" in statement:
                softness = "halo"
            elif "PARTIAL" in statement:
                softness = "partial"
            elif "SOFT" in statement:
                softness = "soft"
            else:
                softness = "hard"
            self.placement_blockages.extend((softness, box) for box in boxes)
        elif kind == "LAYER":
            self.layer_blockages.setdefault(statement[2], []).extend(boxes)
        else:
            raise LayoutError(f"blockage of kind {kind} is not understood")

    def _net(self, statement):
        net = self.net_count
        self.net_count += 1
        drivers = []
        relevant = False
        position = 2
        while position < len(statement) and statement[position] == "(":
            owner, pin = statement[position + 1], unescape(statement[position + 2])
            end = statement.index(")", position)
            position = end + 1
            if owner == "PIN":
                port = self.pins.get(pin)
                direction = port["direction"] if port else ""
                if direction == "INPUT":
                    drivers.append(("PIN", pin))
                elif direction == "OUTPUT":
                    self.sink_net[("PIN", pin)] = net
                    relevant = True
                continue
            if owner == "*":
                continue
            component = self.index.get(owner)
            if component is None:
                raise LayoutError(f"net {statement[1]} names component {owner}, which COMPONENTS lacks")
            macro = self.lef.macros.get(self.masters[component])
            if macro is None:
                continue
            direction = macro.pins.get(pin, ("", ""))[0]
            if direction == "OUTPUT":
                drivers.append((component, pin))
            elif direction == "INPUT":
                self.input_net[(component, pin)] = net
                relevant = True
                if (pin == "SI" and macro.is_scan_flop) or macro.is_transparent \
                        or (pin == "CLK" and (macro.is_scan_flop or macro.is_clock_gate)) \
                        or (macro.kind.startswith("BLOCK") and pin.startswith("scan_in")):
                    self.sink_net[(component, pin)] = net
                    relevant = True
        if relevant:
            self.net_drivers[net] = drivers
            self.net_names[net] = statement[1]
        self._wiring(statement, position, special=False, check=self.signal)

    def _special_net(self, statement):
        self._wiring(statement, 2, special=True, check=self.supply)

    def _wiring(self, statement, position, special, check):
        length = len(statement)
        while position < length:
            if statement[position] == "+" and position + 1 < length:
                word = statement[position + 1]
                if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    position = self._route(statement, position + 2, special, check)
                    continue
                if word == "SHIELD":
                    position = self._route(statement, position + 3, special, check)
                    continue
                if special and word == "RECT":
                    layer = statement[position + 2]
                    box = box_of(points_of(statement[position + 3:position + 11])[:2])
                    self._shape(check, layer, box, statement[1])
                    position += 11
                    continue
                if special and word == "POLYGON":
                    layer = statement[position + 2]
                    end = position + 3
                    while statement[end] not in ("+", ";", "NEW"):
                        end += 1
                    self._shape(check, layer, box_of(points_of(statement[position + 3:end])), statement[1])
                    position = end
                    continue
                if special and word == "VIA":
                    via = statement[position + 2]
                    cursor = position + 3
                    if statement[cursor] in ORIENTS:
                        cursor += 1
                    while statement[cursor] == "(":
                        self._via_at(check, via, int(statement[cursor + 1]), int(statement[cursor + 2]),
                                     statement[1])
                        cursor += 4
                    position = cursor
                    continue
            position += 1

    def _route(self, statement, position, special, check):
        net = statement[1]
        layer = statement[position]
        position += 1
        width = None
        if special:
            width = int(statement[position])
            position += 1
        last = None
        while position < len(statement):
            token = statement[position]
            if token == ";":
                return position
            if token == "+":
                word = statement[position + 1]
                if special and word in ("SHAPE", "STYLE", "MASK"):
                    position += 3
                    continue
                return position
            if token == "NEW":
                layer = statement[position + 1]
                position += 2
                last = None
                if special:
                    width = int(statement[position])
                    position += 1
                continue
            if token == "TAPER":
                position += 1
                continue
            if token in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
                continue
            if token == "(":
                x_text, y_text = statement[position + 1], statement[position + 2]
                cursor = position + 3
                extension = None
                if statement[cursor] != ")":
                    extension = int(statement[cursor])
                    cursor += 1
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                if last is not None:
                    self._segment(check, layer, last, (x, y), width, extension, special, net)
                last = (x, y)
                position = cursor + 1
                continue
            if token == "RECT":
                values = [int(v) for v in statement[position + 2:position + 6]]
                if last is not None:
                    box = (last[0] + min(values[0], values[2]), last[1] + min(values[1], values[3]),
                           last[0] + max(values[0], values[2]), last[1] + max(values[1], values[3]))
                    self._shape(check, layer, box, net)
                position += 7
                continue
            if token == "VIRTUAL":
                last = (int(statement[position + 2]), int(statement[position + 3]))
                position += 5
                continue
            via = token
            position += 1
            if position < len(statement) and statement[position] in ORIENTS:
                position += 1
            if last is None:
                raise LayoutError(f"via {via} of net {net} has no point")
            metals = self._via_at(check, via, last[0], last[1], net)
            if position < len(statement) and statement[position] == "DO":
                count_x, count_y = int(statement[position + 1]), int(statement[position + 3])
                step_x, step_y = int(statement[position + 6]), int(statement[position + 7])
                for column in range(count_x):
                    for row in range(count_y):
                        if column or row:
                            self._via_at(check, via, last[0] + column * step_x, last[1] + row * step_y, net)
                position += 8
            if metals and layer in metals and len(metals) == 2:
                layer = metals[1] if metals[0] == layer else metals[0]
        return position

    def _segment(self, check, layer, start, end, width, extension, special, net):
        if width is None:
            if layer not in self.lef.layer_widths:
                raise LayoutError(f"net {net} has a wire on {layer}, which has no width in the LEF")
            width = self.dbu(self.lef.layer_widths[layer])
        half = width / 2
        if extension is None:
            extension = 0 if special else half
        x0, x1 = sorted((start[0], end[0]))
        y0, y1 = sorted((start[1], end[1]))
        if y0 == y1:
            box = (x0 - extension, y0 - half, x1 + extension, y1 + half)
        elif x0 == x1:
            box = (x0 - half, y0 - extension, x1 + half, y1 + extension)
        else:
            box = (x0 - half, y0 - half, x1 + half, y1 + half)
        self._shape(check, layer, box, net)

    def _shape(self, check, layer, box, net):
        check.wires += 1
        if self.keepout and overlaps(box, self.keepout):
            check.keepout_hits.append(f"{unescape(net)} on {layer}")
        if check is self.signal and self.max_signal_index is not None:
            if self.lef.layer_index(layer) > self.max_signal_index:
                check.layer_hits.append(f"{unescape(net)} on {layer}")

    def _via_at(self, check, via, x, y, net):
        definition = self.vias.get(via) or self._lef_via(via)
        check.vias += 1
        if definition is None:
            self.unknown_vias.add(via)
            return []
        box, metals = definition
        if box is not None and self.keepout:
            if overlaps((x + box[0], y + box[1], x + box[2], y + box[3]), self.keepout):
                check.keepout_hits.append(f"{unescape(net)} via {via}")
        if check is self.signal and self.max_signal_index is not None and metals:
            top = max(self.lef.layer_index(layer) for layer in metals)
            if top > self.max_signal_index:
                check.layer_hits.append(f"{unescape(net)} via {via}")
        return metals


def after(statement, word, count):
    position = statement.index(word)
    return statement[position + 1:position + 1 + count]


def box_of(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def points_of(tokens):
    points = []
    position = 0
    while position < len(tokens):
        if tokens[position] == "(":
            points.append((int(tokens[position + 1]), int(tokens[position + 2])))
            position = tokens.index(")", position) + 1
        else:
            position += 1
    return points


# report

class Report:
    def __init__(self, level="", pending=()):
        self.failed = False
        self.level = level
        self.pending = set(pending)

    def add(self, status, name, text):
        # a miss listed in the pending file is printed as open and does not fail the run
        if status == "FAIL" and f"layout.{self.level}.{name}" in self.pending:
            status = "OPEN"
        if status == "FAIL":
            self.failed = True
        print(f"{status} {name}: {text}", flush=True)

    def result(self, name, passed, text):
        self.add("PASS" if passed else "FAIL", name, text)


def sample(items, count=3):
    items = list(items)
    text = ", ".join(str(item) for item in items[:count])
    if len(items) > count:
        text += f" and {len(items) - count} more"
    return text


# checks

def read_max_routing_layer(path):
    if path is None:
        raise LayoutError("no flow configuration given (--config)")
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}") from None
    values = re.findall(r"^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)\s*$", text, re.MULTILINE)
    if not values:
        raise LayoutError(f"{path} sets no MAX_ROUTING_LAYER")
    return values[-1]


def check_routing_config(report, args, target):
    try:
        value = read_max_routing_layer(args.config)
    except LayoutError as error:
        report.add("FAIL", "routing-layers", str(error))
        return
    report.result("routing-layers", value == target,
                  f"MAX_ROUTING_LAYER = {value} in {args.config} (target {target})")


def check_utilization(report, design, level, target, stage):
    if not design.rows:
        report.add("FAIL", "utilization", "the DEF has no ROW statements, so the core is unknown")
        return
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))
    cells = 0.0
    obstacles = []
    for position, master in enumerate(design.masters):
        macro = design.lef.macros.get(master)
        if macro is None:
            continue
        if macro.is_cell:
            cells += macro.width * macro.height
        elif macro.kind == "CORE SPACER":
            # filler and decap cells of a routed layout take free room, not placeable area
            continue
        elif design.places[position] is not None:
            obstacles.append(design.component_box(position))
    obstacles.extend(box for softness, box in design.placement_blockages if softness in ("hard", "soft"))
    blocked = [piece for piece in (clip(box, core) for box in obstacles) if piece]
    placeable = ((core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)) / design.units ** 2
    if placeable <= 0:
        report.add("FAIL", "utilization", "blockages and macros cover the whole core")
        return

    value = 100.0 * cells / placeable
    if level == "txrs_lane":
        if stage == "routed":
            report.add("INFO", "utilization", f"{value:.2f}% of the core routed ({cells:.2f} of {placeable:.2f} um2; "
                       f"held to {target:.0f}% at placement, with the tree and later repair on top)")
            return
        low, high = target - LANE_PLACED_TOLERANCE, target + LANE_PLACED_TOLERANCE
        report.result("utilization", low <= value <= high,
                      f"{value:.2f}% of the core ({cells:.2f} of {placeable:.2f} um2; "
                      f"target {target:.0f}%, accepted {low:.1f} to {high:.1f}%)")
        return
    low, high = target - UTILIZATION_BELOW, target + UTILIZATION_ABOVE
    report.result("utilization", low <= value <= high,
                  f"{value:.1f}% of the placeable area ({cells:.2f} of {placeable:.2f} um2; "
                  f"target {target:.0f}%, accepted {low:.0f} to {high:.0f}%)")


def check_outline(report, design):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    ratio = width / height
    report.result("outline", abs(ratio / ASPECT - 1.0) <= ASPECT_TOLERANCE,
                  f"die {design.um(width):.3f} x {design.um(height):.3f} um, width:height {ratio:.4f} "
                  f"(target 1.5 within 1%)")


def pin_side(design, record):
    if not record["placed"] or not record["boxes"]:
        return None
    x0, y0, x1, y1 = design.die
    sides = set()
    for box in record["boxes"]:
        if box[0] <= x0:
            sides.add("west")
        if box[2] >= x1:
            sides.add("east")
        if box[1] <= y0:
            sides.add("south")
        if box[3] >= y1:
            sides.add("north")
    return sides.pop() if len(sides) == 1 else ("corner" if sides else "inside")


def pin_x(record):
    box = record["boxes"][0]
    return (box[0] + box[2]) / 2


def signal_pins(design):
    return {name: record for name, record in design.pins.items() if record["use"] not in ("POWER", "GROUND")}


def check_lane_pins(report, design):
    if "PINS" not in design.sections:
        report.add("FAIL", "pins", "the DEF has no PINS section")
        return
    problems = []
    dac = []
    for name, record in signal_pins(design).items():
        side = pin_side(design, record)
        want = "south" if name == "clk_lane" or name.startswith("dac_data[") else "north"
        if side != want:
            problems.append(f"{name} on {side or 'no'} edge, wants {want}")
            continue
        if name == "clk_lane":
            centre = (design.die[0] + design.die[2]) / 2
            offset = abs(pin_x(record) - centre) / (design.die[2] - design.die[0])
            if offset > CLOCK_PIN_SPREAD:
                problems.append(f"clk_lane {100 * offset:.1f}% of the width off the centre")
        elif want == "south":
            dac.append((bus_bit(name), pin_x(record), name))
    dac.sort()
    for before, after_pin in zip(dac, dac[1:]):
        if after_pin[1] <= before[1]:
            problems.append(f"{after_pin[2]} is not east of {before[2]}")
    if not dac:
        problems.append("no dac_data port")
    report.result("pins", not problems,
                  f"{len(signal_pins(design))} ports, {len(dac)} dac_data west to east" if not problems
                  else sample(problems))


def lanes_of(design):
    lanes = {}
    for position, master in enumerate(design.masters):
        if master == LANE_MASTER:
            match = re.search(r"u_lane(\d+)$", unescape(design.names[position]))
            if match:
                lanes[int(match.group(1))] = position
    return lanes


def top_pin_rule(name):
    if name.startswith("host_") or name in ("clk_host", "rst_host_n"):
        return "north"
    if name.startswith("dac_") or name in ("clk_dac_a", "clk_dac_b", "rst_dac_n"):
        return "south"
    if name.startswith(("rx_", "ahb_", "scan_")) or name in ("clk_rx", "clk_ahb", "rst_rx_n", "rst_ahb_n"):
        return "west"
    return None


def check_top_pins(report, design):
    if "PINS" not in design.sections:
        report.add("FAIL", "pins", "the DEF has no PINS section")
        return
    problems = []
    groups = {base: [] for base in DAC_LANE_ORDER}
    clocks = []
    pins = signal_pins(design)
    for name, record in pins.items():
        want = top_pin_rule(name)
        if want is None:
            problems.append(f"{name} has no edge rule")
            continue
        side = pin_side(design, record)
        if side != want:
            problems.append(f"{name} on {side or 'no'} edge, wants {want}")
            continue
        base = name.split("[", 1)[0]
        if base in groups:
            groups[base].append(pin_x(record))
        elif base.startswith("dac_"):
            problems.append(f"{name} is not a port of lane order {', '.join(DAC_LANE_ORDER)}")
        elif name in ("clk_dac_a", "clk_dac_b", "rst_dac_n"):
            clocks.append((name, pin_x(record)))
    for west, east in zip(DAC_LANE_ORDER, DAC_LANE_ORDER[1:]):
        if groups[west] and groups[east] and max(groups[west]) >= min(groups[east]):
            problems.append(f"{west} is not wholly west of {east}")
    for base in DAC_LANE_ORDER:
        if not groups[base]:
            problems.append(f"no {base} port")
    lanes = lanes_of(design)
    if LANE_COUNT - 1 in lanes and design.component_box(lanes[LANE_COUNT - 1]):
        lane_east = design.component_box(lanes[LANE_COUNT - 1])[2]
        for name, x in clocks:
            if not lane_east < x < design.keepout[0]:
                problems.append(f"{name} at x {design.um(x):.3f} um is not between lane 3 and the keep-out")
    else:
        problems.append(f"u_lane{LANE_COUNT - 1} is missing or unplaced, so the DAC clock pins cannot be judged")
    if len(clocks) != 3:
        problems.append(f"{len(clocks)} of clk_dac_a, clk_dac_b, rst_dac_n found")
    counts = ", ".join(f"{base} {len(groups[base])}" for base in DAC_LANE_ORDER)
    report.result("pins", not problems, f"{len(pins)} ports on their edges, {counts} in lane order"
                  if not problems else sample(problems))


def check_keepout(report, design, stage):
    keepout = design.keepout
    size = f"{design.um(keepout[2] - keepout[0]):.3f} x {design.um(keepout[3] - keepout[1]):.3f} um"

    if "COMPONENTS" in design.sections:
        inside = [unescape(design.names[p]) for p in range(len(design.names))
                  if (box := design.component_box(p)) and overlaps(box, keepout)]
        report.result("keepout-cells", not inside,
                      f"no instance in the {size} keep-out" if not inside
                      else f"{len(inside)} instances overlap it: {sample(inside)}")
    else:
        report.add("FAIL", "keepout-cells", "the DEF has no COMPONENTS section")

    if "PINS" in design.sections:
        inside = [name for name, record in design.pins.items() if any(overlaps(b, keepout) for b in record["boxes"])]
        report.result("keepout-pins", not inside,
                      "no pin in the keep-out" if not inside else f"{len(inside)} pins in it: {sample(inside)}")
    else:
        report.add("FAIL", "keepout-pins", "the DEF has no PINS section")

    if "BLOCKAGES" not in design.sections:
        report.add("FAIL", "keepout-blockages", "the DEF has no BLOCKAGES section")
    else:
        hard = [box for softness, box in design.placement_blockages if softness == "hard"]
        open_layers = [layer for layer in KEEPOUT_LAYERS if not covers(design.layer_blockages.get(layer, []), keepout)]
        problems = []
        if not covers(hard, keepout):
            problems.append("no hard placement blockage covers it")
        if open_layers:
            problems.append(f"routing blockages leave it open on {', '.join(open_layers)}")
        report.result("keepout-blockages", not problems,
                      "a placement blockage and routing blockages on M1 to M9 cover it" if not problems
                      else "; ".join(problems))

    if "SPECIALNETS" not in design.sections:
        report.add("FAIL", "keepout-grid", "the DEF has no SPECIALNETS section")
    else:
        hits = design.supply.keepout_hits
        high = [hit for hit in hits if hit.endswith((" on M8", " on M9"))]
        report.result("keepout-grid", not hits,
                      f"{design.supply.wires} supply wires and {design.supply.vias} vias, none in the keep-out"
                      if not hits else f"{len(hits)} supply shapes in it ({len(high)} on M8 or M9): {sample(hits)}")

    check_routed(report, design, stage, "keepout-wires", design.signal.keepout_hits, "in the keep-out")


def check_routed(report, design, stage, name, hits, where):
    if "NETS" not in design.sections:
        report.add("FAIL", name, "the DEF has no NETS section")
        return
    if design.signal.wires == 0 and design.signal.vias == 0:
        if stage == "routed":
            report.add("FAIL", name, "stage routed, but NETS hold no wires")
        else:
            report.add("SKIP", name, f"not checked, NETS hold no wires at stage {stage}")
        return
    report.result(name, not hits,
                  f"{design.signal.wires} signal wires and {design.signal.vias} vias, none {where}"
                  if not hits else f"{len(hits)} signal shapes {where}: {sample(hits)}")


def check_macros(report, design):
    core_top = max(row[3] for row in design.rows) if design.rows else None
    core_bottom = min(row[1] for row in design.rows) if design.rows else None
    lanes = lanes_of(design)
    lane_boxes = {index: design.component_box(position) for index, position in lanes.items()}

    problems = []
    fifo = [p for p, master in enumerate(design.masters) if master == FIFO_MASTER]
    orients = {"N": 0, "FN": 0}
    if len(fifo) != FIFO_COUNT:
        problems.append(f"{len(fifo)} {FIFO_MASTER} instances, want {FIFO_COUNT}")
    if core_top is None:
        problems.append("no rows, so the core edge is unknown")
    for position in fifo:
        name = unescape(design.names[position])
        place = design.places[position]
        box = design.component_box(position)
        if place is None:
            problems.append(f"{name} is not placed")
            continue
        if place[2] in orients:
            orients[place[2]] += 1
        else:
            problems.append(f"{name} is {place[2]}, wants N or FN")
        if core_top is not None and not 0 <= core_top - box[3] <= design.dbu(FLUSH_TOLERANCE_UM):
            problems.append(f"{name} top edge {design.um(core_top - box[3]):.3f} um below the core edge")
        match = re.search(r"u_bank(\d+)\W+u_ram(\d+)", name)
        if not match:
            problems.append(f"{name} names no bank")
            continue
        lane_box = lane_boxes.get(int(match.group(1)))
        if lane_box is None:
            problems.append(f"{name} belongs to lane {match.group(1)}, which is missing or unplaced")
        elif not (lane_box[0] <= (box[0] + box[2]) / 2 <= lane_box[2] and box[1] >= lane_box[3]):
            problems.append(f"{name} is not above lane {match.group(1)}")
    if orients["N"] != FIFO_COUNT // 2 or orients["FN"] != FIFO_COUNT // 2:
        problems.append(f"{orients['N']} N and {orients['FN']} FN, want {FIFO_COUNT // 2} of each")
    report.result("fifo-macros", not problems,
                  f"{len(fifo)} upright, {orients['N']} N and {orients['FN']} FN, flush with the north core edge "
                  f"within {FLUSH_TOLERANCE_UM} um, each bank above its lane" if not problems else sample(problems))

    problems = []
    gaps = []
    if sorted(lanes) != list(range(LANE_COUNT)) or \
            sum(1 for master in design.masters if master == LANE_MASTER) != LANE_COUNT:
        problems.append(f"lane instances {sorted(lanes)}, want u_lane0 to u_lane{LANE_COUNT - 1}")
    for index in sorted(lanes):
        place = design.places[lanes[index]]
        if place is None:
            problems.append(f"u_lane{index} is not placed")
        elif place[2] != "N":
            problems.append(f"u_lane{index} is {place[2]}, wants N")
    boxes = [lane_boxes[index] for index in sorted(lanes) if lane_boxes[index]]
    if len(boxes) == len(lanes) and boxes:
        if len({box[1] for box in boxes}) != 1:
            problems.append("lanes do not share one row")
        if core_bottom is not None and boxes[0][1] - core_bottom > design.dbu(SOUTH_EDGE_LIMIT_UM):
            problems.append(f"lanes sit {design.um(boxes[0][1] - core_bottom):.3f} um above the core's south edge")
        for west, east in zip(boxes, boxes[1:]):
            gap = design.um(east[0] - west[2])
            gaps.append(gap)
            if gap < 0:
                problems.append("lanes are out of order west to east or overlap")
            elif gap > CHANNEL_LIMIT_UM:
                problems.append(f"a lane gap of {gap:.3f} um is wider than {CHANNEL_LIMIT_UM:.0f} um")
    gap_text = ", ".join(f"{gap:.3f}" for gap in gaps)
    report.result("lanes", not problems, f"{len(boxes)} lanes N along the south edge, west to east, gaps {gap_text} um"
                  if not problems else sample(problems))

    channels = [box for softness, box in design.placement_blockages
                if softness == "hard" and not overlaps(box, design.keepout)]
    wide = [box for box in channels if design.um(min(box[2] - box[0], box[3] - box[1])) > CHANNEL_LIMIT_UM]
    widest = max((design.um(min(b[2] - b[0], b[3] - b[1])) for b in channels), default=0.0)
    if "BLOCKAGES" not in design.sections:
        report.add("FAIL", "channels", "the DEF has no BLOCKAGES section")
    else:
        report.result("channels", not wide,
                      f"{len(channels)} plain channels, the widest {widest:.3f} um (limit {CHANNEL_LIMIT_UM:.0f} um)"
                      if not wide else f"{len(wide)} plain channels wider than {CHANNEL_LIMIT_UM:.0f} um, "
                                       f"the widest {widest:.3f} um")


def trace_driver(design, net):
    seen = set()
    while True:
        if net in seen:
            return ("error", "a buffer loop")
        seen.add(net)
        drivers = design.net_drivers.get(net, [])
        name = design.net_names.get(net)
        if len(drivers) != 1:
            return ("error", f"net {unescape(name or '?')} has {len(drivers)} drivers")
        owner, pin = drivers[0]
        if owner == "PIN":
            return ("port", pin)
        macro = design.lef.macros[design.masters[owner]]
        if macro.is_scan_flop and pin in ("Q", "QN"):
            return ("flop", owner)
        if macro.kind.startswith("BLOCK") and pin.startswith("scan_out"):
            return ("lane", owner, pin)
        if macro.is_transparent:
            net = design.sink_net.get((owner, macro.signal_pins("INPUT")[0]))
            if net is None:
                return ("error", f"{unescape(design.names[owner])} has an open input")
            continue
        return ("error", f"{unescape(design.names[owner])} ({macro.name}) drives it")


# the port or cell that roots a flop's clock, past buffers, inverters and clock gates
def trace_clock(design, position):
    net = design.sink_net.get((position, "CLK"))
    seen = set()
    while True:
        if net is None:
            return None, f"the clock of {unescape(design.names[position])} stops at an open pin"
        if net in seen:
            return None, f"the clock of {unescape(design.names[position])} loops"
        seen.add(net)
        drivers = design.net_drivers.get(net, [])
        if len(drivers) != 1:
            return None, f"clock net {unescape(design.net_names.get(net, '?'))} has {len(drivers)} drivers"
        owner, pin = drivers[0]
        if owner == "PIN":
            return pin, None
        macro = design.lef.macros[design.masters[owner]]
        if macro.is_clock_gate:
            net = design.sink_net.get((owner, "CLK"))
        elif macro.is_transparent:
            net = design.sink_net.get((owner, macro.signal_pins("INPUT")[0]))
        else:
            return clock_root_name(design, owner, macro), None


# The tree builder may copy the gate at a clock's root (clone_N_NAME). A copy takes its inputs from the same
# ports or gates as its original, through buffers of its own, so each root is named by the shortest name among
# the gates that share those sources.
def clock_root_name(design, owner, macro):
    inputs = []
    for pin in sorted(macro.signal_pins("INPUT")):
        net = design.input_net.get((owner, pin))
        source = ("open",) if net is None else net_source(design, net)
        if source is None:
            return unescape(design.names[owner])
        inputs.append(source)
    key = tuple(inputs)
    names = getattr(design, "clock_roots", None)
    if names is None:
        names = design.clock_roots = {}
    name = unescape(design.names[owner])
    known = names.get(key)
    if known is None or len(name) < len(known) or (len(name) == len(known) and name < known):
        names[key] = name
    return key


# the port or gate behind a net, through buffers and inverters
def net_source(design, net):
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = design.net_drivers.get(net, [])
        if len(drivers) != 1:
            return None
        owner, pin = drivers[0]
        if owner == "PIN":
            return ("port", pin)
        macro = design.lef.macros[design.masters[owner]]
        if not macro.is_transparent:
            return ("gate", owner, pin)
        net = design.input_net.get((owner, macro.signal_pins("INPUT")[0]))
    return None


def walk_chain(design, output):
    flops = []
    lanes = []
    net = design.sink_net.get(("PIN", output))
    if net is None:
        return None, flops, lanes, f"{output} is on no net"
    node = trace_driver(design, net)
    seen = set()
    while True:
        if node[0] == "port":
            flops.reverse()
            lanes.reverse()
            return node[1], flops, lanes, None
        if node[0] == "error":
            return None, flops, lanes, node[1]
        position = node[1]
        if position in seen:
            return None, flops, lanes, "the chain loops"
        seen.add(position)
        if node[0] == "flop":
            flops.append(position)
            pin = "SI"
        else:
            lanes.append((position, node[2]))
            pin = node[2].replace("scan_out", "scan_in", 1)
        net = design.sink_net.get((position, pin))
        if net is None:
            return None, flops, lanes, f"{pin} of {unescape(design.names[position])} is open"
        node = trace_driver(design, net)


def check_chains(report, design, level, args):
    if args.stage == "placed-unstitched":
        report.add("SKIP", "chains", "not checked, stage placed-unstitched says the chains are not stitched yet")
        return
    if "NETS" not in design.sections or "PINS" not in design.sections:
        report.add("FAIL", "chains", "the DEF lacks its NETS or PINS section")
        return
    own = args.chains
    total = own if level == "txrs_lane" else own + LANE_COUNT * own
    outputs = sorted((name for name, record in design.pins.items()
                      if re.fullmatch(r"scan_out\[\d+\]", name) and record["direction"] == "OUTPUT"), key=bus_bit)
    scan = [p for p, master in enumerate(design.masters)
            if master in design.lef.macros and design.lef.macros[master].is_scan_flop]
    plain = sum(1 for master in design.masters
                if master in design.lef.macros and design.lef.macros[master].is_flop
                and not design.lef.macros[master].is_scan_flop)
    sync = re.compile(args.sync_first_stage)

    problems = []
    if len(outputs) != total:
        problems.append(f"{len(outputs)} scan_out ports, want {total}")
    chains = {}
    for output in outputs:
        index = bus_bit(output)
        start, flops, lanes, error = walk_chain(design, output)
        if error:
            problems.append(f"chain {index}: {error}")
            continue
        if start != f"scan_in[{index}]":
            problems.append(f"chain {index} starts at {start}")
        if index < own:
            if lanes:
                problems.append(f"chain {index} passes through {unescape(design.names[lanes[0][0]])}")
            if flops and sync.search(unescape(design.names[flops[-1]])):
                problems.append(f"chain {index} ends on the synchronizer stage {unescape(design.names[flops[-1]])}")
        else:
            lane, port = divmod(index - own, own)
            passes = [(unescape(design.names[p]), pin) for p, pin in lanes]
            if passes != [(f"u_lane{lane}", f"scan_out[{port}]")]:
                problems.append(f"chain {index} passes through {passes or 'no lane'}, "
                                f"wants u_lane{lane} scan_in[{port}] to scan_out[{port}]")
            if flops:
                problems.append(f"chain {index} holds {len(flops)} top flops")
        chains[index] = flops

    if not chains:
        report.add("FAIL", "chains", f"not stitched: none of {len(outputs)} scan_out ports leads back to a "
                                     f"scan_in ({sample(problems, 2)}); {len(scan)} scan flops")
        return

    membership = {}
    for index, flops in chains.items():
        for position in flops:
            membership[position] = membership.get(position, 0) + 1
    twice = [unescape(design.names[p]) for p, count in membership.items() if count > 1]
    missing = [unescape(design.names[p]) for p in scan if p not in membership]
    if twice:
        problems.append(f"{len(twice)} scan flops on more than one chain: {sample(twice)}")
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain: {sample(missing)}")

    lengths = [len(chains[index]) for index in sorted(chains) if index < own]
    low, high = args.chain_length
    floor_text = ""
    domain_text = ""
    if level == "txrs_top":
        domain_text = check_chain_domains(design, chains, own, scan, args.chain_length, problems)
    else:
        floor_applies = len(scan) >= low * own
        for index in sorted(chains):
            if index >= own:
                continue
            length = len(chains[index])
            if length > high or (floor_applies and length < low):
                problems.append(f"chain {index} has {length} flops, outside {low} to {high}")
        if not floor_applies:
            floor_text = f", the {low}-flop floor not applied for {len(scan)} scan flops"
    lane_text = f", {total - own} through the lanes' scan ports" if level == "txrs_top" else ""
    text = (f"{len(chains)} chains{lane_text}, own lengths {', '.join(map(str, lengths))} "
            f"(limits {low} to {high}{floor_text}), {len(scan)} scan flops each on one chain, "
            f"{plain} flops off the chains{domain_text}")
    report.result("chains", not problems, text if not problems else sample(problems))


# Each own chain of the top holds one clock domain. The length floor binds only in a domain that has at least
# that many scan flops, and the shorter chains of the small domains are listed.
def check_chain_domains(design, chains, own, scan, chain_length, problems):
    low, high = chain_length
    domain = {}
    sizes = {}
    untraced = []
    for position in scan:
        root, error = trace_clock(design, position)
        if error:
            untraced.append(error)
            continue
        if isinstance(root, tuple):
            root = ("gate", root)
        domain[position] = root
    roots = getattr(design, "clock_roots", {})
    for position, root in domain.items():
        if isinstance(root, tuple):
            root = roots[root[1]]
            domain[position] = root
        sizes[root] = sizes.get(root, 0) + 1
    if untraced:
        problems.append(f"{len(untraced)} scan flops whose clock root is not found: {sample(untraced)}")

    members = {}
    short = []
    for index in sorted(chains):
        if index >= own:
            continue
        flops = chains[index]
        if not flops:
            problems.append(f"chain {index} holds no flops")
            continue
        counts = {}
        for position in flops:
            root = domain.get(position, "?")
            counts[root] = counts.get(root, 0) + 1
        for root in counts:
            members.setdefault(root, []).append(index)
        if len(counts) > 1:
            mix = ", ".join(f"{root} ({count})" for root, count in sorted(counts.items()))
            problems.append(f"chain {index} mixes clock domains: {mix}")
            continue
        root = next(iter(counts))
        length = len(flops)
        if length > high:
            problems.append(f"chain {index} has {length} flops, above {high}")
        elif length < low:
            if sizes.get(root, 0) >= low:
                problems.append(f"chain {index} has {length} flops, below {low}, in {root} of {sizes[root]} flops")
            else:
                short.append(f"chain {index} of {length} in {root}")
    idle = sorted(root for root in sizes if root not in members)
    if idle and not untraced:
        problems.append(f"clock domains with no own chain: {sample(idle)}")

    text = "; clock domains " + ", ".join(
        f"{root} {sizes[root]} flops on chain{'s' if len(indexes) > 1 else ''} {', '.join(map(str, indexes))}"
        for root, indexes in sorted(members.items(), key=lambda item: item[1]) if root in sizes)
    if short:
        text += f"; shorter than {low} in a domain of fewer flops: {', '.join(short)}"
    return text


def check_layers(report, design, stage, target):
    if target not in design.lef.layers:
        report.add("FAIL", "routed-layers", f"{target} is not a routing layer of the LEF")
        return
    check_routed(report, design, stage, "routed-layers", design.signal.layer_hits, f"above {target}")


def default_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise LayoutError("FLOW_HOME is not set, so the platform LEFs cannot be found")
    return [str(Path(home) / "platforms" / "asap7" / "lef" / name) for name in PLATFORM_LEFS]


def parse_args(argv):
    parser = argparse.ArgumentParser(description="Checks a placed or routed DEF against the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", help="the level's config.mk")
    parser.add_argument("--stage", default="placed", choices=["placed-unstitched", "placed", "routed"])
    parser.add_argument("--lane-lef", default=str(ROOT / "build" / "txrs_lane" / "views" / "txrs_lane.lef"),
                        help="the lane's abstract, read for the top")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF (repeatable)")
    parser.add_argument("--chains", type=int, default=8, help="own chains of the level")
    parser.add_argument("--chain-length", type=int, nargs=2, default=[1000, 2000], metavar=("MIN", "MAX"))
    parser.add_argument("--pending", help="a pending list whose layout.LEVEL.CHECK rows stay open")
    parser.add_argument("--sync-first-stage", default=SYNC_FIRST_STAGE,
                        help="regular expression for the first stage of a synchronizer")
    return parser.parse_args(argv)


def run(argv=None):
    args = parse_args(argv)
    level = args.level
    target = LEVELS[level]
    pending = []
    if args.pending:
        with open(args.pending) as handle:
            pending = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    report = Report(level, pending)

    lef = Lef()
    try:
        paths = default_lefs() + ([args.lane_lef] if level == "txrs_top" else []) + args.lef
        for path in paths:
            lef.read(path)
        if not lef.layers:
            raise LayoutError("no routing layer in the LEFs; the technology LEF is missing")
        design = Design(lef, target["max_routing_layer"], keepout=level == "txrs_top")
        design.read(args.def_path)
    except (LayoutError, OSError, StopIteration) as error:
        report.add("FAIL", "input", str(error))
        return 1

    if design.missing_masters:
        missing = sorted(design.missing_masters)
        report.add("FAIL", "input", f"no LEF for {len(missing)} masters: {sample(missing)}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in design.sections:
            report.add("FAIL", "input", f"the DEF has no {section} section")
    if design.unknown_vias:
        report.add("FAIL", "input", f"vias of unknown definition: {sample(sorted(design.unknown_vias))}")

    check_utilization(report, design, level, target["utilization"], args.stage)
    if level == "txrs_top":
        check_outline(report, design)
        check_keepout(report, design, args.stage)
        check_top_pins(report, design)
        check_macros(report, design)
    else:
        check_lane_pins(report, design)
    check_chains(report, design, level, args)
    check_routing_config(report, args, target["max_routing_layer"])
    check_layers(report, design, args.stage, target["max_routing_layer"])
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(run())
