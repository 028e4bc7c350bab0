#!/usr/bin/env python3
"""Writes the rate-switch test's result table for chip integration from the SS and FF runs.

Each run folder holds the sim.log and report.txt of one `make switch`. The table is
written only when both runs are complete, readable and within the rule. Otherwise
every fault is printed, an older table at the output is removed, and the exit code is 1.
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("ss", "ff")
PROVENANCE = ("Netlist", "Parasitics", "Delays", "Annotation")

BENCH = re.compile(r"(run switch20, seed \d+, clk_dac_a period [\d.]+ ns, FARROW_ORDER \d+)")
HEADER = re.compile(r"switch monitor: shortest phase allowed at the mux output (\d+) ps, (-?\d+) hand-overs expected")
SWITCH = re.compile(r"  switch (\d+) to (clk_dac_[ab]): written at ([\d.]+) ns, lane cycle (\d+), stretch (\d+) ps, "
                    r"(-?\d+) lane cycles lost, aligned from (\d+) lane cycles on")
HANDOVER = re.compile(r"  mux output hand-over (\d+) at ([\d.]+) ns: high (\d+) ps, low (\d+) ps")
NEAR = re.compile(r"  mux output near hand-over (\d+) at ([\d.]+) ns: shortest high (\d+) ps, shortest low (\d+) ps "
                  r"in (\d+) phases before and (\d+) after, hand-over low (\d+) ps")
SUMMARY = re.compile(r"SWITCH MONITOR mux output: (\d+) high and (\d+) low phases, (\d+) hand-overs, .*")
STEADY = re.compile(r"SWITCH MONITOR mux output steady running: (\d+) phases, shortest high (\d+) ps at ([\d.]+) ns, "
                    r"shortest low (\d+) ps at ([\d.]+) ns")
NEAR_SUMMARY = re.compile(r"SWITCH MONITOR mux output near hand-overs: (\d+) phases within (\d+) cycles, "
                          r"shortest high (\d+) ps, shortest low (\d+) ps")
FIGURE = re.compile(r"FIGURE (\w+) (-?\d+)")
EXIT = re.compile(r"exit (\d+)")

# a line that starts with one of these must match one of its patterns in full
LINES = [
    ("run switch20, ", [BENCH]),
    ("switch monitor: shortest phase allowed", [HEADER]),
    ("  switch ", [SWITCH]),
    ("  mux output hand-over ", [HANDOVER]),
    ("  mux output near hand-over ", [NEAR]),
    ("SWITCH MONITOR mux output", [SUMMARY, STEADY, NEAR_SUMMARY]),
    ("FIGURE ", [FIGURE]),
    ("exit ", [EXIT]),
]


class Run:
    def __init__(self, corner, folder):
        self.corner = corner
        self.folder = folder
        self.faults = []
        self.matches = {pattern: [] for _, patterns in LINES for pattern in patterns}
        self.provenance = {}

    def fault(self, text):
        self.faults.append(f"{self.corner}: {text}")

    def read(self, name):
        path = self.folder / name
        if not path.is_file():
            self.fault(f"{path} is missing")
            return None
        return path.read_text(errors="replace")

    def one(self, pattern, what):
        found = self.matches[pattern]
        if len(found) != 1:
            self.fault(f"{len(found)} lines of {what} in sim.log, 1 expected")
            return None
        return found[0]


def read_log(run):
    text = run.read("sim.log")
    if text is None:
        return False
    for number, line in enumerate(text.splitlines(), 1):
        for prefix, patterns in LINES:
            if line.startswith(prefix):
                match = next((found for found in (pattern.fullmatch(line) for pattern in patterns) if found), None)
                if match:
                    run.matches[match.re].append(match.groups())
                else:
                    run.fault(f"sim.log line {number} not read: {line}")
                break
    if text.splitlines()[-1:] != ["exit 0"]:
        run.fault("sim.log does not end with exit 0")
    for line in ("BENCH PASS", "SWITCH MONITOR PASS"):
        if not re.search(rf"^{line}$", text, re.M):
            run.fault(f"no '{line}' in sim.log")
    return True


def read_report(run):
    text = run.read("report.txt")
    if text is None:
        return
    lines = text.splitlines()
    if lines[:1] != ["SWITCH PASS"]:
        run.fault(f"report.txt starts with '{lines[0] if lines else ''}', not SWITCH PASS")
    for name in PROVENANCE:
        found = [line for line in lines if line.startswith(f"{name}: ")]
        if len(found) != 1:
            run.fault(f"{len(found)} '{name}:' lines in report.txt, 1 expected")
        else:
            run.provenance[name] = found[0]
    delays = run.provenance.get("Delays", "")
    if delays and f" at the {run.corner} corner," not in delays:
        run.fault(f"report.txt is not of the {run.corner} corner: {delays}")


def collect(run, args):
    """Checks one run and returns its switches, steady figures and window, or None."""
    read_report(run)
    if not read_log(run):
        return None

    singles = [run.one(BENCH, "the bench's run"), run.one(HEADER, "the monitor's settings"),
               run.one(SUMMARY, "the mux output summary"), run.one(STEADY, "the mux output steady running"),
               run.one(NEAR_SUMMARY, "the mux output near hand-overs")]
    if None in singles:
        return None
    header, summary, steady, near_summary = singles[1:]
    figures = {name: int(value) for name, value in run.matches[FIGURE]}
    if int(header[1]) != args.switches:
        run.fault(f"the monitor expected {header[1]} hand-overs, {args.switches} switches are tabled")
    if figures.get("switches") != args.switches:
        run.fault(f"FIGURE switches {figures.get('switches', 'missing')}, {args.switches} expected")

    switches = {int(row[0]): row for row in run.matches[SWITCH]}
    handovers = {int(row[0]): row for row in run.matches[HANDOVER]}
    near = {int(row[0]): row for row in run.matches[NEAR]}
    expected = list(range(args.switches))
    for name, rows, table in (("switch", run.matches[SWITCH], switches), ("hand-over", run.matches[HANDOVER], handovers),
                              ("near hand-over", run.matches[NEAR], near)):
        if len(rows) != len(table) or sorted(table) != expected:
            run.fault(f"{name} lines for {' '.join(row[0] for row in rows) or 'no index'}, "
                      f"0 to {args.switches - 1} expected once each")
    if sorted(switches) != expected or sorted(handovers) != expected or sorted(near) != expected:
        return None

    # each hand-over between its own CTRL write and the next, in the direction the bench wrote
    window = int(near_summary[1])
    rows = []
    for index in expected:
        switch, handover, around = switches[index], handovers[index], near[index]
        direction = "clk_dac_b" if index % 2 == 0 else "clk_dac_a"
        written, at = float(switch[2]), float(handover[1])
        if switch[1] != direction:
            run.fault(f"switch {index} to {switch[1]}, the bench switches to {direction}")
        following = float(switches[index + 1][2]) if index + 1 in switches else float("inf")
        if not written < at < following:
            run.fault(f"hand-over {index} at {handover[1]} ns is not between its CTRL write at {switch[2]} ns "
                      "and the next")
        if around[1] != handover[1] or around[6] != handover[3]:
            run.fault(f"near hand-over {index} does not match hand-over {index}")
        if int(around[4]) != 2 * window or int(around[5]) != 2 * window:
            run.fault(f"hand-over {index}: {around[4]} phases before and {around[5]} after, "
                      f"{2 * window} expected on each side")
        rows.append({"index": index, "direction": direction, "written": switch[2], "handover": handover[1],
                     "high": int(around[2]), "low": int(around[3]), "aligned": int(switch[6])})

    # every phase at the mux output is steady, near a hand-over or a hand-over
    phases = int(summary[0]) + int(summary[1])
    if int(steady[0]) + int(near_summary[0]) + int(summary[2]) != phases:
        run.fault(f"{steady[0]} steady and {near_summary[0]} near phases and {summary[2]} hand-overs "
                  f"do not make the {phases} phases at the mux output")
    if rows and (min(row["high"] for row in rows), min(row["low"] for row in rows)) != \
            (int(near_summary[2]), int(near_summary[3])):
        run.fault("the shortest phases near the hand-overs disagree with the monitor's summary")

    # the specification's rule
    for row in rows:
        for level in ("high", "low"):
            if row[level] < args.limit_ps:
                run.fault(f"switch {row['index']}: {level} phase of {row[level]} ps near the hand-over, "
                          f"limit {args.limit_ps} ps")
        if row["aligned"] > args.limit_cycles:
            run.fault(f"switch {row['index']}: aligned output after {row['aligned']} lane cycles, "
                      f"limit {args.limit_cycles}")
    for level, value in (("high", steady[1]), ("low", steady[3])):
        if int(value) < args.limit_ps:
            run.fault(f"steady {level} phase of {value} ps, limit {args.limit_ps} ps")
    if run.faults:
        return None
    run.provenance["Bench"] = "Bench: " + run.matches[BENCH][0][0]
    return {"rows": rows, "steady": (int(steady[1]), int(steady[3])), "window": window,
            "steady_phases": int(steady[0]), "near_phases": int(near_summary[0]),
            "gaps": [int(row[3]) for row in run.matches[HANDOVER]]}


def source(line):
    """The database and its checksum from the Netlist line, which both corners must share."""
    match = re.search(r", written from (.+ \(sha256 \w+\))\.$", line)
    return match.group(1) if match else None


def table(runs, results, args):
    ss, ff = results["ss"], results["ff"]
    window = ss["window"]
    lines = [
        "Rate-switch test results",
        "========================",
        "",
        f"Written by ``tb/switch/switch_table.py`` from the runs in ``{runs['ss'].folder}`` (SS) and "
        f"``{runs['ff'].folder}`` (FF).",
        "",
        f"The routed top was simulated as a netlist with SDF delays while the rate was switched {args.switches} times "
        "under traffic, once at each corner. The phases are those at the output of the glitch-free mux "
        "(``Y`` of ``u_clocks.u_lane_mux.u_nand``), in whole picoseconds of simulated time. The hand-over is the "
        "long low phase in which the mux moves to the other clock, and its time is that of the falling edge that "
        f"starts it. A phase is near a switch when it lies within {window} cycles of the mux output "
        f"({2 * window} phases) before or after the hand-over, and every other phase is steady running. The "
        "hand-over itself counts as neither. Aligned output is counted in lane cycles from the CTRL write to the "
        "first lane cycle from which all four lanes agree with the reference. The bench's traffic follows the "
        "delays of each netlist, so the two corners switch at different times.",
        "",
        "Rule",
        "----",
        "",
        f"The specification's rule allows no high or low phase at the mux output shorter than {args.limit_ps} ps, "
        "half a clk_dac_a period, and requires aligned output of all four lanes within "
        f"{args.limit_cycles} lane cycles of each switch. Every figure below meets it at both corners.",
        "",
        "Switches",
        "--------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    columns = ["Switch", "To"]
    for corner in ("SS", "FF"):
        columns += [f"{corner} CTRL write (ns)", f"{corner} hand-over (ns)", f"{corner} shortest high (ps)",
                    f"{corner} shortest low (ps)", f"{corner} aligned after (lane cycles)"]

    def add(cells):
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in cells[1:])

    add(columns)
    for first, second in zip(ss["rows"], ff["rows"]):
        cells = [str(first["index"]), first["direction"]]
        for row in (first, second):
            cells += [row["written"], row["handover"], str(row["high"]), str(row["low"]), str(row["aligned"])]
        add(cells)
    cells = ["steady running", ""]
    for result in (ss, ff):
        cells += ["", "", str(result["steady"][0]), str(result["steady"][1]), ""]
    add(cells)
    lines.append("")
    for corner, result in (("SS", ss), ("FF", ff)):
        lines.append(f"At {corner} {result['near_phases']} phases were near a switch and {result['steady_phases']} "
                     f"were steady, and the hand-overs were low for {min(result['gaps'])} to {max(result['gaps'])} ps.")
        lines.append("")
    lines += ["Runs", "----", ""]
    for corner in CORNERS:
        lines += [f"{corner.upper()} corner, from ``report.txt`` and ``sim.log`` in ``{runs[corner].folder}``:", ""]
        lines += [f"* {runs[corner].provenance[name]}" for name in PROVENANCE + ("Bench",)]
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ss", required=True, type=Path, help="run folder of the SS corner")
    parser.add_argument("--ff", required=True, type=Path, help="run folder of the FF corner")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--switches", type=int, default=20)
    parser.add_argument("--limit-ps", type=int, default=370, help="shortest phase the specification allows")
    parser.add_argument("--limit-cycles", type=int, default=200, help="lane cycles to aligned output")
    args = parser.parse_args()

    runs = {corner: Run(corner, getattr(args, corner)) for corner in CORNERS}
    results = {corner: collect(run, args) for corner, run in runs.items()}
    faults = [fault for run in runs.values() for fault in run.faults]

    if not faults:
        if results["ss"]["window"] != results["ff"]["window"]:
            faults.append(f"the runs differ in their window, {results['ss']['window']} and "
                          f"{results['ff']['window']} cycles")
        sources = {corner: source(run.provenance["Netlist"]) for corner, run in runs.items()}
        if None in sources.values() or sources["ss"] != sources["ff"]:
            faults.append(f"the runs are not of one database: {sources['ss']} and {sources['ff']}")
        if [row["direction"] for row in results["ss"]["rows"]] != [row["direction"] for row in results["ff"]["rows"]]:
            faults.append("the runs differ in the direction of their switches")

    if faults:
        args.output.unlink(missing_ok=True)
        for fault in faults:
            print(f"switch_table: {fault}", file=sys.stderr)
        print(f"switch_table: {len(faults)} faults, no table written", file=sys.stderr)
        return 1

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(table(runs, results, args) + "\n")
    print(f"switch_table: {args.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
