#!/usr/bin/env python3
"""Read-back check of the hand-off folder: every view is there, and each was read by the tool that consumes it.

The timer's sessions (flow/common/readback.tcl) leave one log each; this script reads them, opens each GDS, and
writes one line a file. Any missing file, log line or figure fails."""
import argparse
import re
import sys
from pathlib import Path

import klayout.db

LEVELS = ("txrs_lane", "txrs_top")
CORNERS = ("ss", "tt", "ff")
MODES = ("full", "reduced", "shift")
LANE_COPIES = 4
FIFO_MACROS = 16
FIFO_MACRO = "fakeregfile_128x64"
# warnings that a session may print, by session kind
ALLOWED_WARNINGS = {"netlist": {"LPN-0068"}}
SHARED_FILES = ("switch_test.rst", "clocks_full.txt", "clocks_reduced.txt")


class CheckError(Exception):
    pass


def level_files(level):
    names = [f"{level}.odb", f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    return names


def read_log(path, kind):
    """The session's readback lines, after checking that it ended cleanly and warned of nothing unexpected."""
    if not path.is_file():
        raise CheckError(f"missing session log {path}")
    text = path.read_text(errors="replace")
    lines = text.splitlines()
    if not lines or lines[-1] != "exit 0":
        raise CheckError(f"{path.name}: the session did not end with exit 0 ({lines[-1] if lines else 'empty'})")
    for line in lines:
        found = re.match(r"\[(WARNING|ERROR) (\S+)\]", line)
        if found and not (found.group(1) == "WARNING" and found.group(2) in ALLOWED_WARNINGS.get(kind, ())):
            raise CheckError(f"{path.name}: {line}")
        if line.startswith("Error"):
            raise CheckError(f"{path.name}: {line}")
    return lines


def find(lines, pattern, where):
    for index, line in enumerate(lines):
        found = re.fullmatch(pattern, line)
        if found:
            return found, index
    raise CheckError(f"{where}: no line matching '{pattern}'")


def check_database(logs, level, mode, corner):
    where = f"database_{mode}_{corner}.log of {level}"
    lines = read_log(logs / level / f"database_{mode}_{corner}.log", "database")
    database, _ = find(lines, rf"readback database {level}\.odb block (\S+) instances (\d+) nets (\d+)", where)
    if database.group(1) != level or int(database.group(2)) == 0:
        raise CheckError(f"{where}: block {database.group(1)} with {database.group(2)} instances")
    sdc, _ = find(lines, rf"readback sdc {level}_{mode}_{corner}\.sdc clocks (\d+)", where)
    if int(sdc.group(1)) == 0:
        raise CheckError(f"{where}: the SDC defines no clock")
    spef, _ = find(lines, rf"readback spef {level}_{corner}\.spef unannotated_drivers (\d+) loaded (\d+) partial (-?\d+)",
                   where)
    if int(spef.group(2)) != 0 or int(spef.group(3)) != 0:
        raise CheckError(f"{where}: {spef.group(2)} loaded drivers without parasitics, {spef.group(3)} partly annotated")
    _, index = find(lines, rf"readback timing {mode} {corner}", where)
    setup, _ = find(lines[index:], r"worst slack max (-?[\d.]+)", where)
    hold, _ = find(lines[index:], r"worst slack min (-?[\d.]+)", where)
    setup, hold = float(setup.group(1)), float(hold.group(1))
    # the views must time as the sign-off run did, which met every mode at every corner
    if setup < 0 or hold < 0:
        raise CheckError(f"{where}: worst setup {setup:+.2f} ps, hold {hold:+.2f} ps")
    return database, [
        f"PASS {level}/{level}_{mode}_{corner}.sdc: {sdc.group(1)} clocks, timed on the database with "
        f"{level}_{corner}.spef: worst setup {setup:+.2f} ps, hold {hold:+.2f} ps",
    ], spef


def check_netlist(logs, level):
    where = f"netlist.log of {level}"
    lines = read_log(logs / level / "netlist.log", "netlist")
    netlist, _ = find(lines, rf"readback netlist {level}\.v instances (\d+)", where)
    if int(netlist.group(1)) == 0:
        raise CheckError(f"{where}: no instance")
    return [f"PASS {level}/{level}.v: linked as {level}, {netlist.group(1)} instances"]


def covered_pins(path):
    """Signal pins of a LEF macro that an obstruction of the pin's own layer overlaps."""
    rect = re.compile(r"^\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")
    pins, obstructions = [], {}
    pin, use, layer, shapes, in_obs = None, None, None, [], False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                pin, use, shapes = words[1], "SIGNAL", []
            elif pin and words[:2] == ["END", pin]:
                if use not in ("POWER", "GROUND"):
                    pins.append((pin, shapes))
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "END":
                in_obs = False
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "LAYER" and (pin or in_obs):
                layer = words[1]
            elif words[0] == "RECT" and (pin or in_obs):
                found = rect.match(line)
                if not found:
                    raise CheckError(f"{path.name}: unparsed rectangle: {line.strip()}")
                box = tuple(float(value) for value in found.groups())
                if pin:
                    shapes.append((layer, box))
                else:
                    obstructions.setdefault(layer, {})
                    for key in range(int(box[0] // 5.0), int(box[2] // 5.0) + 1):
                        obstructions[layer].setdefault(key, []).append(box)
    if not pins:
        raise CheckError(f"{path.name}: no signal pin")
    covered = 0
    for name, shapes in pins:
        hit = False
        for layer, (x0, y0, x1, y1) in shapes:
            for key in range(int(x0 // 5.0), int(x1 // 5.0) + 1):
                for a0, b0, a1, b1 in obstructions.get(layer, {}).get(key, []):
                    if a0 < x1 and x0 < a1 and b0 < y1 and y0 < b1:
                        hit = True
        covered += hit
    return len(pins), covered


def check_views(handoff, logs, level):
    results = []
    size = None
    for corner in CORNERS:
        for mode in MODES:
            view = f"{level}_{mode}_{corner}"
            where = f"views_{mode}_{corner}.log of {level}"
            lines = read_log(logs / level / f"views_{mode}_{corner}.log", "views")
            liberty, _ = find(lines, rf"readback liberty {view}\.lib cell {level} pins (\d+)", where)
            lef, _ = find(lines, rf"readback lef {level}\.lef macro {level} size (\S+) (\S+) pins (\d+)", where)
            pins, _ = find(lines, rf"readback pins {view}\.lib against {level}\.lef missing (\d+) extra (\d+)", where)
            if int(liberty.group(1)) == 0 or pins.group(1) != "0" or pins.group(2) != "0":
                raise CheckError(f"{where}: {liberty.group(1)} Liberty pins, {pins.group(1)} of the LEF's missing, "
                                 f"{pins.group(2)} not in the LEF")
            results.append(f"PASS {level}/{view}.lib: cell {level}, {liberty.group(1)} pins, the same as the LEF's")
            size = (float(lef.group(1)), float(lef.group(2)), lef.group(3))
    count, covered = covered_pins(handoff / level / f"{level}.lef")
    if covered:
        raise CheckError(f"{level}.lef: {covered} of {count} signal pins lie under an obstruction of their own layer")
    results.append(f"PASS {level}/{level}.lef: macro {level}, {size[0]:.3f} x {size[1]:.3f} um, {size[2]} signal pins, "
                   f"read in {len(MODES) * len(CORNERS)} sessions, none under an obstruction of its own layer")
    return results, size


def check_gds(path, level, size):
    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path.name}: {error}") from None
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise CheckError(f"{path.name}: top cells {tops}, not {level}")
    top = layout.top_cell()
    box = top.dbbox()
    if abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001:
        raise CheckError(f"{path.name}: {box.width():.3f} x {box.height():.3f} um, the LEF gives "
                         f"{size[0]:.3f} x {size[1]:.3f}")
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    line = f"PASS {level}/{level}.gds: top cell {level}, {box.width():.3f} x {box.height():.3f} um"
    if level == "txrs_top":
        lane = layout.cell("txrs_lane")
        if counts.get("txrs_lane") != LANE_COPIES or lane is None or lane.is_empty():
            raise CheckError(f"{path.name}: {counts.get('txrs_lane', 0)} copies of txrs_lane, or its layout is empty")
        if counts.get(FIFO_MACRO) != FIFO_MACROS:
            raise CheckError(f"{path.name}: {counts.get(FIFO_MACRO, 0)} copies of {FIFO_MACRO}")
        macro = "an empty cell (the kit has no layout for it)" if layout.cell(FIFO_MACRO).is_empty() else "merged"
        line += f", {LANE_COPIES} copies of txrs_lane merged, {FIFO_MACROS} of {FIFO_MACRO} as {macro}"
    return [line]


def check_shared(handoff):
    results = []
    for name in SHARED_FILES:
        path = handoff / name
        if not path.is_file() or path.stat().st_size == 0:
            raise CheckError(f"missing {path}")
    clocks = [handoff / "clocks_full.txt", handoff / "clocks_reduced.txt"]
    for path in clocks:
        last = path.read_text().splitlines()[-1]
        if not last.startswith("PASS"):
            raise CheckError(f"{path.name}: {last}")
        results.append(f"PASS {path.name}: {last[5:]}")
    results.append("PASS switch_test.rst: written by the table script, which refuses a failing run")
    return results


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--logs", required=True, type=Path, help="folder of the timer's sessions, one folder a level")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args(argv)

    lines, failures = [], 0
    for level in LEVELS:
        missing = [name for name in level_files(level)
                   if not (args.handoff / level / name).is_file() or (args.handoff / level / name).stat().st_size == 0]
        if missing:
            lines.append(f"FAIL {level}: missing {', '.join(missing)}")
            failures += 1
            continue
        try:
            results, size = check_views(args.handoff, args.logs, level)
            lines += results
            lines += check_gds(args.handoff / level / f"{level}.gds", level, size)
            lines += check_netlist(args.logs, level)
            for corner in CORNERS:
                for mode in MODES:
                    database, results, spef = check_database(args.logs, level, mode, corner)
                    lines += results
                lines.append(f"PASS {level}/{level}_{corner}.spef: read in {len(MODES)} sessions, every loaded driver "
                             f"annotated ({spef.group(1)} drivers without load)")
            lines.append(f"PASS {level}/{level}.odb: block {level}, {database.group(2)} instances, "
                         f"{database.group(3)} nets, read in {len(MODES) * len(CORNERS)} sessions")
        except CheckError as error:
            lines.append(f"FAIL {level}: {error}")
            failures += 1
    try:
        lines += check_shared(args.handoff)
    except CheckError as error:
        lines.append(f"FAIL {error}")
        failures += 1

    lines.append(f"HANDOFF {'FAIL' if failures else 'PASS'}: {failures} failures")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    args.output.write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
