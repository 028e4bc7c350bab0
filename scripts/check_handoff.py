#!/usr/bin/env python3
"""Read-back check of the hand-off folder: every view is there, and each was read by the tool that consumes it.

The timer's sessions (flow/common/readback.tcl) leave one log each; this script reads them, opens each GDS, and
writes one line a file. The rate-switch table is compared figure by figure with the monitor's lines in the logs of
its runs, and a MISS in it must stand in the pending list. Any missing file, log line or figure fails."""
import argparse
import re
import sys
from decimal import Decimal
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
# the rate-switch rule: half the specification's clk_dac_a period (740.74 ps, or a speed grade's, --period), and
# lane cycles to aligned output
HALF_PERIOD = Decimal("370.37")
ALIGNED_LIMIT = 200
SWITCHES = 20
# the monitor's and the bench's lines that the table is checked against, each read in full or failing
SWITCH_LINES = {
    "bound": ("switch monitor: shortest phase allowed",
              r"switch monitor: shortest phase allowed at the mux output (\d+\.\d\d) ps, \d+ hand-overs expected"),
    "switch": ("  switch ", r"  switch (\d+) to (clk_dac_[ab]): written at ([\d.]+) ns, lane cycle \d+, stretch \d+ ps, "
                           r"-?\d+ lane cycles lost, aligned from (\d+) lane cycles on"),
    "handover": ("  mux output hand-over ", r"  mux output hand-over (\d+) at ([\d.]+) ns: high \S+ ps, low \S+ ps"),
    "near": ("  mux output near hand-over ", r"  mux output near hand-over (\d+) at \S+ ns: shortest high (\d+\.\d\d) ps, "
                                          r"shortest low (\d+\.\d\d) ps in \d+ phases before and \d+ after, hand-over low \S+ ps"),
    "steady": ("SWITCH MONITOR mux output steady", r"SWITCH MONITOR mux output steady running: \d+ phases, "
                                                 r"shortest high (\d+\.\d\d) ps at \S+ ns, shortest low (\d+\.\d\d) ps at \S+ ns"),
    "monitor": ("SWITCH MONITOR PASS", r"SWITCH MONITOR (PASS)"),
    "monitor failure": ("SWITCH MONITOR FAIL", r"SWITCH MONITOR (FAIL) \d+ faults"),
    "bench": ("BENCH PASS", r"BENCH (PASS)"),
    "bench failure": ("BENCH FAIL ", r"BENCH (FAIL) .+"),
}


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


def list_tables(text):
    """The rows of each list-table of a reStructuredText file, by the first cell of its header row."""
    tables, rows = {}, None
    for line in text.splitlines():
        if line.startswith(".. list-table::"):
            rows = []
        elif rows is not None and line.startswith("   * - "):
            rows.append([line[len("   * - "):]])
        elif rows is not None and rows and (line.startswith("     - ") or line == "     -"):
            rows[-1].append(line[len("     - "):])
        elif rows is not None and rows and not line.startswith("   "):
            tables[rows[0][0]] = rows[1:]
            rows = None
    if rows:
        tables[rows[0][0]] = rows[1:]
    return tables


def read_switch_run(folder, corner):
    """The table's figures for one corner as the run's sim.log and report.txt give them."""
    found = {name: [] for name in SWITCH_LINES}
    path = folder / f"run_{corner}" / "sim.log"
    if not path.is_file():
        raise CheckError(f"missing {path}")
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        for name, (prefix, pattern) in SWITCH_LINES.items():
            if line.startswith(prefix):
                match = re.fullmatch(pattern, line)
                if not match:
                    raise CheckError(f"{path}: line {number} not read: {line}")
                found[name].append(match.groups())
                break
    report = folder / f"run_{corner}" / "report.txt"
    if not report.is_file():
        raise CheckError(f"missing {report}")
    report_lines = report.read_text(errors="replace").splitlines()
    mux = [re.fullmatch(r"mux output +(\d+\.\d\d) ps +(\d+\.\d\d) ps .*", line) for line in report_lines
           if line.startswith("mux output ")]
    if len(found["bound"]) != 1 or len(found["steady"]) != 1 or len(mux) < 1 or not mux[0]:
        raise CheckError(f"{folder / f'run_{corner}'}: no bound, steady running or mux output figures")
    for name in ("switch", "handover", "near"):
        if sorted(int(row[0]) for row in found[name]) != list(range(SWITCHES)):
            raise CheckError(f"{path}: {len(found[name])} {name} lines, {SWITCHES} expected")

    bound = Decimal(found["bound"][0][0])
    if bound != HALF_PERIOD:
        raise CheckError(f"{path}: the monitor's bound is {bound} ps, not half a clk_dac_a period ({HALF_PERIOD} ps)")
    switches = {int(row[0]): row for row in found["switch"]}
    handovers = {int(row[0]): row for row in found["handover"]}
    near = {int(row[0]): row for row in found["near"]}
    rows = [[str(index), switches[index][1], switches[index][2], handovers[index][1], near[index][1], near[index][2],
             switches[index][3]] for index in range(SWITCHES)]
    steady = found["steady"][0]
    nearest = [min((row[level] for row in rows), key=Decimal) for level in (4, 5)]
    most = max(int(row[6]) for row in rows)
    if [str(min(Decimal(nearest[0]), Decimal(steady[0]))), str(min(Decimal(nearest[1]), Decimal(steady[1])))] != \
            [mux[0].group(1), mux[0].group(2)]:
        raise CheckError(f"{report}: the mux output's shortest phases {mux[0].group(1)} and {mux[0].group(2)} ps "
                         "disagree with sim.log")
    miss = min(Decimal(value) for value in nearest + list(steady)) < bound or most > ALIGNED_LIMIT
    passed = (report_lines[:1] == ["SWITCH PASS"] and [row[0] for row in found["bench"]] == ["PASS"]
              and not found["bench failure"] and [row[0] for row in found["monitor"]] == ["PASS"]
              and not found["monitor failure"])
    if not miss and not passed:
        raise CheckError(f"{folder / f'run_{corner}'}: every figure meets the rule, but the run did not pass")
    verdict = [str(bound), nearest[0], nearest[1], steady[0], steady[1], str(most), "MISS" if miss else "PASS"]
    return verdict, rows


def check_switch(handoff, runs, pending, pending_row):
    path = handoff / "switch_test.rst"
    if not path.is_file():
        raise CheckError(f"missing {path}")
    tables = list_tables(path.read_text(errors="replace"))
    if set(tables) != {"Corner", "Switch"}:
        raise CheckError(f"{path.name}: tables headed {', '.join(sorted(tables)) or 'none'}, not Corner and Switch")
    verdicts = {row[0]: row[1:] for row in tables["Corner"]}
    switches = {row[0]: row[1:] for row in tables["Switch"]}
    if sorted(verdicts) != ["FF", "SS"] or sorted(switches, key=int) != [str(index) for index in range(SWITCHES)] \
            or len(tables["Switch"]) != SWITCHES:
        raise CheckError(f"{path.name}: rows {', '.join(verdicts)} and {len(tables['Switch'])} switches, "
                         f"SS, FF and {SWITCHES} switches expected")
    names = ["bound", "shortest high near a switch", "shortest low near a switch", "shortest high in steady running",
             "shortest low in steady running", "most lane cycles to aligned output", "verdict"]
    columns = ["CTRL write", "hand-over", "shortest high", "shortest low", "aligned after"]
    expected_rows = {index: [] for index in switches}
    outcome = {}
    for offset, corner in enumerate(("ss", "ff")):
        verdict, rows = read_switch_run(runs, corner)
        table_row = verdicts[corner.upper()]
        if len(table_row) != len(names):
            raise CheckError(f"{path.name}: {len(table_row)} cells in the {corner.upper()} row, {len(names)} expected")
        for name, cell, value in zip(names, table_row, verdict):
            if cell != value:
                raise CheckError(f"{path.name}: {corner.upper()} {name} reads {cell}, the runs give {value}")
        for row in rows:
            expected_rows[row[0]] = expected_rows[row[0]] or [row[1]]
            if expected_rows[row[0]][0] != row[1]:
                raise CheckError(f"{path.name}: switch {row[0]} goes to {row[1]} at {corner.upper()} only")
            expected_rows[row[0]] += row[2:]
        outcome[corner.upper()] = verdict
    for index, cells in switches.items():
        expected = expected_rows[index]
        if len(cells) != len(expected):
            raise CheckError(f"{path.name}: {len(cells)} cells for switch {index}, {len(expected)} expected")
        for number, (cell, value) in enumerate(zip(cells, expected)):
            if cell != value:
                name = "direction" if number == 0 else f"{('SS', 'FF')[(number - 1) // 5]} {columns[(number - 1) % 5]}"
                raise CheckError(f"{path.name}: switch {index} {name} reads {cell}, the runs give {value}")

    summary = " and ".join(f"{verdict[-1]} at {corner} (shortest high {min(verdict[1], verdict[3], key=Decimal)} ps, "
                           f"low {min(verdict[2], verdict[4], key=Decimal)} ps, {verdict[5]} lane cycles)"
                           for corner, verdict in outcome.items())
    line = f"switch_test.rst: {summary} against {HALF_PERIOD} ps and {ALIGNED_LIMIT} lane cycles, every figure " \
           f"equal to the monitor's lines in {runs}"
    if all(verdict[-1] == "PASS" for verdict in outcome.values()):
        return "PASS " + line
    rows = set()
    if pending:
        rows = {entry.split()[0] for entry in Path(pending).read_text().splitlines()
                if entry.strip() and not entry.startswith("#")}
    if not pending_row or pending_row not in rows:
        raise CheckError(f"{line}, and the miss is not listed under '{pending_row}' in the pending list")
    return f"OPEN {line}, listed as {pending_row}"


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
    return results


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--logs", required=True, type=Path, help="folder of the timer's sessions, one folder a level")
    parser.add_argument("--switch-runs", required=True, type=Path, help="folder of the rate-switch runs run_ss and run_ff")
    parser.add_argument("--pending", type=Path, help="the pending list")
    parser.add_argument("--switch-pending", help="the pending row that a miss of the rate-switch test must have")
    parser.add_argument("--period", default="740.74", help="clk_dac_a period of the specification or grade in ps")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args(argv)
    global HALF_PERIOD
    HALF_PERIOD = (Decimal(args.period) / 2).quantize(Decimal("0.01"))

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
    try:
        lines.append(check_switch(args.handoff, args.switch_runs, args.pending, args.switch_pending))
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
