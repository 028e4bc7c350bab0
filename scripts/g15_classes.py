#!/usr/bin/env python3
"""Violation classes of a routed database at the speed grade's constraints (specification, section Speed grade
g15): every endpoint that misses setup or hold, from flow/g15/classes.tcl, one table per mode and corner, sorted
into the classes of the grade's plan by where the path starts and ends. Fails on a table that is cut short, a line
it cannot read or a path that no class takes."""
import argparse
import re
import sys
from collections import defaultdict

LANE_CLASSES = [
    ("Farrow multiply-add", lambda s, e: ".u_interp." in e or e.startswith("g_output[")),
    ("tap select and window", lambda s, e: re.match(r"(u_tap_select|u_window|u_coefficients)\.", e) is not None),
    ("output port", lambda s, e: is_port(e)),
    ("lane register, other", lambda s, e: True),
]
TOP_CLASSES = [
    ("flat across the lane boundary", lambda s, e: re.match(r"u_lane\d/", s) is not None or re.match(r"u_lane\d/", e) is not None),
    ("macro read", lambda s, e: ".u_macro/" in s),
    ("macro write and control", lambda s, e: ".u_macro/" in e),
    ("NCO", lambda s, e: s.startswith("u_nco.") or e.startswith("u_nco.")),
    ("phase broadcast", lambda s, e: s.startswith("u_bcast.") or e.startswith("u_bcast.")),
    ("loop and build-out", lambda s, e: s.startswith(("u_loop.", "u_fifo.")) or e.startswith(("u_loop.", "u_fifo."))),
    ("FIFO banks", lambda s, e: s.startswith("u_bank") or e.startswith("u_bank")),
    ("clocks and mux", lambda s, e: s.startswith("u_clocks.") or e.startswith("u_clocks.")),
    ("port", lambda s, e: is_port(s) or is_port(e)),
    ("registers and host", lambda s, e: True),
]


def is_port(name):
    return "/" not in name and "." not in name.split("[")[0]


def classify(level, start, end):
    for name, test in (TOP_CLASSES if level == "txrs_top" else LANE_CLASSES):
        if test(start, end):
            return name
    raise ValueError(f"no class for {start} -> {end}")


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--level", required=True, choices=["txrs_lane", "txrs_top"])
    ap.add_argument("--label", required=True)
    ap.add_argument("--output", required=True)
    ap.add_argument("tables", nargs="+")
    args = ap.parse_args()

    rows = []
    for table in args.tables:
        label = None
        counts = {}
        seen = defaultdict(int)
        worst = {}
        classes = defaultdict(lambda: [0, 0.0, None])
        ended = False
        with open(table) as f:
            for number, line in enumerate(f, 1):
                fields = line.rstrip("\n").split("\t")
                if line.startswith("# "):
                    label = line[2:].split()
                elif fields[0] == "worst" and len(fields) == 3:
                    worst[fields[1]] = float(fields[2])
                elif fields[0] == "path" and len(fields) == 7:
                    check, slack, start, end = fields[1], float(fields[2]), fields[3], fields[4]
                    seen[check] += 1
                    key = (check, classify(args.level, start, end))
                    entry = classes[key]
                    entry[0] += 1
                    if entry[2] is None or slack < entry[1]:
                        entry[1], entry[2] = slack, f"{start} -> {end} ({fields[5]} to {fields[6]})"
                elif fields[0] == "count" and len(fields) == 3:
                    counts[fields[1]] = int(fields[2])
                elif fields[0] == "end":
                    ended = True
                else:
                    sys.exit(f"g15_classes: {table}:{number}: unread line: {line.strip()}")
        if not ended or label is None or set(counts) != {"setup", "hold"} or set(worst) != {"setup", "hold"}:
            sys.exit(f"g15_classes: {table} is cut short or lacks its label, counts or worst slacks")
        for check in ("setup", "hold"):
            if counts[check] != seen[check]:
                sys.exit(f"g15_classes: {table}: {seen[check]} {check} paths read, {counts[check]} written")
        mode, corner = label[-2], label[-1]
        for check in ("setup", "hold"):
            rows.append((mode, corner, check, "all", counts[check], worst[check], ""))
            for (c, name), (n, slack, path) in sorted(classes.items(), key=lambda item: item[1][1]):
                if c == check:
                    rows.append((mode, corner, check, name, n, slack, path))

    with open(args.output, "w") as out:
        out.write(f"# violation classes of {args.label} ({args.level}) at the grade's constraints, by "
                  "scripts/g15_classes.py\n")
        out.write("# mode corner check class endpoints worst_ps worst_path\n")
        for mode, corner, check, name, n, slack, path in rows:
            out.write(f"{mode}\t{corner}\t{check}\t{name}\t{n}\t{slack:.2f}\t{path}\n")
        total = sum(r[4] for r in rows if r[3] == "all")
        out.write(f"VIOLATIONS {args.label}: {total} endpoints in {len(args.tables)} tables\n")


if __name__ == "__main__":
    main()
