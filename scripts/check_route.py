#!/usr/bin/env python3
"""Holds a routed level to the router's and the final report's figures: no DRC marker, no global-route overflow
left, no negative setup slack, and no hold, slew, capacitance or fanout violation, unless the pending list names
the item as route.LEVEL.ITEM."""
import argparse
import re
import sys
from pathlib import Path


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise SystemExit(f"FAIL input: {error}")


def drc_markers(text):
    # the router's report lists one violation block a marker, each opening with "violation type"
    return len(re.findall(r"^\s*violation type", text, re.MULTILINE))


def overflow(text):
    """Overflow left by the stage's last global route.

    The stage routes once in full and again after each repair, incrementally. A route that ends with overflow
    says so (GRT-9010 after an incremental route, the last GRT-9038 line and the congestion table's total after
    the full one); one that ends clean prints no GRT-9010, and an incremental one then warns that it stored no
    congestion markers (GRT-1279). A route whose outcome the log does not show fails the check.
    """
    routes = re.split(r"^global_route\b.*$", text, flags=re.MULTILINE)
    if len(routes) < 2:
        lines = re.findall(r"GRT-9038\] Overflow: (\d+) tracks", text)
        if not lines:
            raise SystemExit("FAIL input: the global-route log has no overflow line")
        return int(lines[-1])
    last = routes[-1]
    if re.search(r"^global_route\b.*-start_incremental", text, re.MULTILINE) and not last.strip():
        raise SystemExit("FAIL input: the global-route log ends inside an incremental route")
    reported = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", last)
    if reported:
        return int(reported[-1][1])
    total = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", last, re.MULTILINE)
    if total:
        return int(total[-1])
    if re.search(r"GRT-1279\] This global route stored no congestion markers", last):
        return 0
    raise SystemExit("FAIL input: the last global route of the log shows no overflow figure")


def final_figures(text):
    figures = {}
    patterns = {
        "setup_tns": r"^tns max (-?[\d.]+)",
        "setup_wns": r"^wns max (-?[\d.]+)",
        "setup": r"^setup violation count (\d+)",
        "hold": r"^hold violation count (\d+)",
        "slew": r"^max slew violation count (\d+)",
        "capacitance": r"^max cap violation count (\d+)",
        "fanout": r"^max fanout violation count (\d+)",
    }
    for name, pattern in patterns.items():
        found = re.search(pattern, text, re.MULTILINE)
        if not found:
            raise SystemExit(f"FAIL input: the final report has no line for {name}")
        figures[name] = float(found.group(1))
    return figures


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--drc", required=True, help="the router's DRC report")
    parser.add_argument("--global-route-log", required=True)
    parser.add_argument("--final-report", required=True)
    parser.add_argument("--pending", help="a pending list whose route.LEVEL.ITEM rows stay open")
    args = parser.parse_args(argv)

    pending = set()
    if args.pending:
        pending = {line.split()[0] for line in read(args.pending).splitlines() if line.strip() and not line.startswith("#")}

    figures = final_figures(read(args.final_report))
    results = [
        ("drc", drc_markers(read(args.drc)) == 0, f"{drc_markers(read(args.drc))} router DRC markers"),
        ("overflow", overflow(read(args.global_route_log)) == 0,
         f"{overflow(read(args.global_route_log))} tracks of global-route overflow left"),
        ("setup", figures["setup_wns"] >= 0 and figures["setup"] == 0,
         f"setup WNS {figures['setup_wns']:.2f} ps, TNS {figures['setup_tns']:.2f} ps, {figures['setup']:.0f} endpoints"),
        ("hold", figures["hold"] == 0, f"{figures['hold']:.0f} hold violations"),
        ("electrical", figures["slew"] + figures["capacitance"] + figures["fanout"] == 0,
         f"{figures['slew']:.0f} slew, {figures['capacitance']:.0f} capacitance, {figures['fanout']:.0f} fanout violations"),
    ]
    failed = False
    for item, passed, text in results:
        status = "PASS" if passed else ("OPEN" if f"route.{args.level}.{item}" in pending else "FAIL")
        failed = failed or status == "FAIL"
        print(f"{status} {item}: {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
