#!/usr/bin/env python3
import argparse
import re
import sys

from check_layout import LayoutError, def_statements, default_lefs, sample

SLVT_LIMIT_PCT = 28.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_MASTER = re.compile(r"_ASAP7_75t_([A-Z]+)$")
SPACER_KINDS = ("CORE SPACER",)
TAP_KINDS = ("CORE WELLTAP", "ENDCAP")
RULE = ("cells are the standard-cell instances of LEF class CORE; fill and decap (CORE SPACER) and taps "
        "(CORE WELLTAP, ENDCAP) carry no logic and are not counted, nor are macros and partitions")


def read_classes(paths):
    classes = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error.strerror}") from None
        macro = None
        with handle:
            for line in handle:
                tokens = line.split("#", 1)[0].split()
                if not tokens:
                    continue
                if tokens[0] == "MACRO" and len(tokens) == 2:
                    macro = tokens[1]
                    classes[macro] = ""
                elif macro and tokens[0] == "CLASS":
                    classes[macro] = " ".join(token for token in tokens[1:] if token != ";")
                elif macro and tokens == ["END", macro]:
                    macro = None
    return classes


def count_masters(path):
    declared = None
    counts = {}
    closed = False
    for kind, section, statement in def_statements(path):
        if kind == "begin" and section == "COMPONENTS":
            declared = int(statement[1])
        elif kind == "statement" and section == "COMPONENTS":
            if statement[0] != "-" or len(statement) < 4 or statement[2] in ("+", ";"):
                raise LayoutError(f"cannot parse component '{' '.join(statement[:6])}'")
            counts[statement[2]] = counts.get(statement[2], 0) + 1
        elif kind == "end" and section == "COMPONENTS":
            closed = True
    if declared is None or not closed:
        raise LayoutError("the DEF has no complete COMPONENTS section")
    found = sum(counts.values())
    if found != declared:
        raise LayoutError(f"COMPONENTS declares {declared} instances and lists {found}")
    return counts


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Counts a level's standard cells by threshold voltage.")
    parser.add_argument("--level", required=True, choices=["txrs_lane", "txrs_top"])
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="a further cell LEF (repeatable)")
    parser.add_argument("--pending", help="a pending list whose cells.LEVEL.slvt row stays open")
    args = parser.parse_args(argv)

    pending = set()
    try:
        if args.pending:
            with open(args.pending) as handle:
                pending = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        classes = read_classes(default_lefs() + args.lef)
        counts = count_masters(args.def_path)
    except (LayoutError, OSError, ValueError, StopIteration) as error:
        print(f"FAIL input: {error}")
        return 1

    # sort every master into one group
    flavours = dict.fromkeys(FLAVOURS, 0)
    skipped = {"fill": 0, "decap": 0, "tap": 0}
    others = {}
    problems = []
    for master, count in sorted(counts.items()):
        match = KIT_MASTER.search(master)
        if master not in classes:
            if match:
                problems.append(f"{master} is in no LEF")
            else:
                others[master] = count
            continue
        kind = classes[master]
        if not kind.startswith(("CORE", "ENDCAP")):
            others[master] = count
        elif kind in SPACER_KINDS:
            skipped["decap" if master.startswith("DECAP") else "fill"] += count
        elif kind.startswith(TAP_KINDS):
            skipped["tap"] += count
        elif not match or match.group(1) not in FLAVOURS:
            problems.append(f"{master} has no RVT, LVT or SLVT suffix")
        else:
            flavours[match.group(1)] += count
    if problems:
        print(f"FAIL input: {sample(problems)}")
        return 1

    cells = sum(flavours.values())
    if cells == 0:
        print(f"FAIL input: {args.def_path} holds no standard cells")
        return 1
    slvt = share(flavours["SL"], cells)
    print(f"rule: {RULE}")
    print("cells: " + ", ".join(f"{FLAVOURS[key]} {flavours[key]:,} ({share(flavours[key], cells):.1f}%)"
                                for key in FLAVOURS) + f", {cells:,} in all")
    print(f"not counted: {skipped['fill']:,} fill, {skipped['decap']:,} decap, {skipped['tap']:,} tap cells"
          + "".join(f", {count} {master}" for master, count in others.items()))

    status = "PASS" if slvt <= SLVT_LIMIT_PCT else "FAIL"
    if status == "FAIL" and f"cells.{args.level}.slvt" in pending:
        status = "OPEN"
    print(f"{status} slvt: {flavours['SL']:,} of {cells:,} cells are SLVT ({slvt:.1f}%), "
          f"the specification's limit is {SLVT_LIMIT_PCT:.0f}%")
    return 1 if status == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
