#!/usr/bin/env python3
"""Skew and insertion of the lane clock and skew of clk_host across the top and all lanes, from the clock-pin
arrivals that the flat timing sessions write."""
import argparse
import sys
from pathlib import Path

from flat_summary import CLOCK_SECTIONS, ReportError, key_values, require, sections, SESSION_KEYS, table

# Patchouli-TXRS specification, section Clock trees
LANE_SKEW_PS = 120.0
LANE_INSERTION_PS = 650.0
HOST_SKEW_PS = 60.0
# one read clock and one write clock on each FIFO macro
FIFO_MACROS = 16
LANE_CLOCKS = {"full": "clk_dac_a", "reduced": "clk_dac_b"}
HOST_CLOCK = "clk_host"
LISTED_SINKS = 5
# report_arrival and report_clock_latency both print three decimals
ROUNDING_PS = 0.0015


class Sink:
    def __init__(self, name, kind, edge, early, late):
        self.name, self.kind, self.edge, self.early, self.late = name, kind, edge, early, late


def read_sinks(path, clock):
    """Port arrivals, sinks and the pins ahead of the lane clock's root from one sinks file."""
    if not path.is_file():
        raise ReportError(f"missing {path}")
    port, sinks, ahead, count = {}, [], [], None
    named = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words:
            continue
        try:
            if words[0] == "clock" and len(words) == 2:
                named = words[1]
            elif words[0] == "port" and len(words) == 4 and words[1] in ("rise", "fall"):
                port[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] in ("sink", "ahead") and len(words) == 6 and words[2] in ("register", "macro") \
                    and words[3] in ("rise", "fall"):
                pin = Sink(words[1], words[2], words[3], float(words[4]), float(words[5]))
                (sinks if words[0] == "sink" else ahead).append(pin)
            elif words[0] == "pins" and len(words) == 2:
                count = int(words[1])
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{where}: unparsed line: {line}") from None
    if named != clock:
        raise ReportError(f"{path}: the file is of clock {named}, not {clock}")
    if set(port) != {"rise", "fall"}:
        raise ReportError(f"{path}: the port arrivals of {clock} are missing")
    if count is None:
        raise ReportError(f"{path}: no closing pin count, so the session stopped while writing it")
    if count != len(sinks) + len(ahead):
        raise ReportError(f"{path}: {len(sinks) + len(ahead)} pins listed but {count} counted")
    if not sinks:
        raise ReportError(f"{path}: {clock} reaches no sink")
    return port, sinks, ahead


def latency_range(lines, clock, where):
    """Earliest and latest rise latency at register clock pins, as report_clock_latency prints them."""
    in_clock, in_rise = False, False
    for line in lines:
        words = line.split()
        if words[:1] == ["Clock"]:
            in_clock = words[1:] == [clock]
        elif in_clock and line.strip() == "rise -> rise":
            in_rise = True
        elif in_clock and in_rise and words[-1:] == ["latency"] and len(words) == 3:
            return float(words[0]), float(words[1])
    raise ReportError(f"{where}: report_clock_latency gives no rise latency of {clock}")


def measure(port, sinks):
    """Arrivals counted from the clock's own port, at the same edge and on the same side."""
    for sink in sinks:
        sink.from_port_early = sink.early - port[sink.edge][0]
        sink.from_port_late = sink.late - port[sink.edge][1]
    by_late = sorted(sinks, key=lambda sink: sink.from_port_late)
    by_early = sorted(sinks, key=lambda sink: sink.from_port_early)
    late_skew = by_late[-1].from_port_late - by_late[0].from_port_late
    early_skew = by_early[-1].from_port_early - by_early[0].from_port_early
    return {"sinks": len(sinks), "late_skew": late_skew, "early_skew": early_skew,
            "skew": max(late_skew, early_skew), "insertion": by_late[-1].from_port_late,
            "earliest": by_late[:LISTED_SINKS], "latest": by_late[::-1][:LISTED_SINKS]}


def region(name, lanes):
    for lane in lanes:
        if name.startswith(lane + "/"):
            return lane
    return "top"


def regions(sinks, lanes):
    found = {}
    for sink in sinks:
        place = "macros" if sink.kind == "macro" else region(sink.name, lanes)
        found.setdefault(place, []).append(sink.from_port_late)
    return {place: (len(times), min(times), max(times)) for place, times in found.items()}


def check_session(folder, mode, corner, constraints):
    name = f"{mode}_{corner}"
    report = folder / "report.txt"
    if not report.is_file():
        raise ReportError(f"{name}: missing {report}")
    found = sections(report.read_text(), f"{name}/report.txt")
    require(found, ("session",) + CLOCK_SECTIONS, f"{name}/report.txt")
    session = key_values(found["session"], SESSION_KEYS, name, "session")
    if (session["mode"], session["corner"]) != (mode, corner):
        raise ReportError(f"{name}: the report is of {session['mode']} at {session['corner']}")
    if session["constraints"] != constraints:
        raise ReportError(f"{name}: the session read the constraints of {session['constraints']}, not {constraints}")
    lanes = session["lanes"].split()
    if not lanes:
        raise ReportError(f"{name}: the session names no lane copy")

    result = {"session": session}
    for role, clock in (("lane", LANE_CLOCKS[mode]), ("host", HOST_CLOCK)):
        port, sinks, ahead = read_sinks(folder / f"sinks_{role}.txt", clock)
        figures = measure(port, sinks)
        figures["ahead"] = ahead
        figures["regions"] = regions(sinks, lanes)
        macros = sum(1 for sink in sinks if sink.kind == "macro")
        if macros != FIFO_MACROS:
            raise ReportError(f"{name}: {clock} reaches {macros} FIFO macro clock pins, not {FIFO_MACROS}")
        if role == "lane":
            empty = [place for place in ["top"] + lanes if place not in figures["regions"]]
            if empty:
                raise ReportError(f"{name}: {clock} reaches no register in {', '.join(empty)}")

        # every register that the timer counts must be among the sinks or the pins ahead of the root
        earliest, latest = latency_range(found[f"clock {role}"], clock, f"{name}/report.txt")
        registers = [pin for pin in sinks + ahead if pin.kind == "register" and pin.edge == "rise"]
        if registers:
            low = min(pin.early for pin in registers)
            high = max(pin.late for pin in registers)
            if abs(low - earliest) > ROUNDING_PS or abs(high - latest) > ROUNDING_PS:
                raise ReportError(f"{name}: the sinks of {clock} span {low:.3f} to {high:.3f} ps, but "
                                  f"report_clock_latency gives {earliest:.3f} to {latest:.3f} ps")
        result[role] = figures
    return result


def verdicts(mode, corner, result):
    lane, host = result["lane"], result["host"]
    return [
        (f"lane clock skew, {mode} {corner}", lane["skew"], LANE_SKEW_PS),
        (f"lane clock insertion from {LANE_CLOCKS[mode]}, {mode} {corner}", lane["insertion"], LANE_INSERTION_PS),
        (f"clk_host skew, {mode} {corner}", host["skew"], HOST_SKEW_PS),
    ]


def report(results, errors):
    lines = ["Clock skew and insertion of txrs_top with every lane copy, read flat", ""]
    first = next(iter(results.values()), None)
    if first:
        session = first["session"]
        for key in ("constraints", "top_netlist", "top_spef", "lane_netlist", "lane_spef", "lanes"):
            lines.append(f"{key}: {session[key]}")
        lines.append("Clocks are propagated for these figures whatever the slack sessions used "
                     f"({session['clocks']}).")
        lines.append("The FIFO macros have a typical view only, so figures at their pins are estimates.")
        lines.append("")
    lines += [
        "Arrivals are counted from the clock's port at the same edge. Skew is the spread of the late arrivals",
        "or of the early arrivals, whichever is wider, over every register and macro clock pin that the clock",
        "reaches, and insertion is the latest late arrival. The lane clock's sinks are those behind the",
        "glitch-free mux. Each clock is then broken down by where its sinks are (each lane copy, the top's",
        "registers and the FIFO macros), with the spread of the late arrivals in each. All times are in ps.",
        "",
    ]
    rows = [("mode", "corner", "lane sinks", "lane skew", "insertion", "host sinks", "host skew")]
    for (mode, corner), result in results.items():
        lane, host = result["lane"], result["host"]
        rows.append((mode, corner, lane["sinks"], f"{lane['skew']:.1f}", f"{lane['insertion']:.1f}",
                     host["sinks"], f"{host['skew']:.1f}"))
    if len(rows) > 1:
        lines += table(rows) + [""]
        lines.append(f"Limits: lane clock skew {LANE_SKEW_PS:.0f}, insertion {LANE_INSERTION_PS:.0f}, "
                     f"clk_host skew {HOST_SKEW_PS:.0f}.")
        lines.append("")

    for (mode, corner), result in results.items():
        for role in ("lane", "host"):
            figures = result[role]
            clock = LANE_CLOCKS[mode] if role == "lane" else HOST_CLOCK
            lines.append(f"{clock}, {mode} {corner}: late skew {figures['late_skew']:.1f}, "
                         f"early skew {figures['early_skew']:.1f}, latest {figures['insertion']:.1f}")
            region_rows = [("where", "sinks", "earliest late", "latest late", "spread")]
            for place, (count, low, high) in sorted(figures["regions"].items()):
                region_rows.append((place, count, f"{low:.1f}", f"{high:.1f}", f"{high - low:.1f}"))
            lines += ["  " + line for line in table(region_rows)]
            for label in ("earliest", "latest"):
                lines.append(f"  {label} sinks:")
                for sink in figures[label]:
                    lines.append(f"    {sink.from_port_late:10.1f}  {sink.name} ({sink.kind})")
            if figures["ahead"]:
                lines.append(f"  ahead of the mux, left out: {len(figures['ahead'])} "
                             f"({', '.join(pin.name for pin in figures['ahead'])})")
            lines.append("")

    missed = []
    for (mode, corner), result in results.items():
        for label, value, limit in verdicts(mode, corner, result):
            if value > limit:
                missed.append(f"MISS {label}: {value:.1f} ps, limit {limit:.0f} ps")
    lines += missed
    lines += [f"FAIL {error}" for error in errors]
    if not missed and not errors:
        lines.append("PASS every clock target at every mode and corner read")
    return lines, missed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="folder holding one folder a session, MODE_CORNER")
    parser.add_argument("--modes", nargs="+", required=True, choices=sorted(LANE_CLOCKS))
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--constraints", default="txrs_top", help="the folder of constraints/ the sessions read")
    parser.add_argument("--output", type=Path)
    args = parser.parse_args(argv)

    results, errors = {}, []
    for mode in args.modes:
        for corner in args.corners:
            try:
                results[(mode, corner)] = check_session(args.run / f"{mode}_{corner}", mode, corner, args.constraints)
            except ReportError as error:
                errors.append(str(error))

    lines, missed = report(results, errors)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        args.output.write_text(text)
    if errors:
        return 2
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
