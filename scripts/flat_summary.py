#!/usr/bin/env python3
"""Table of the flat timing sessions by mode and corner, from the reports that flow/flat/timing.tcl writes."""
import argparse
import re
import sys
from pathlib import Path

SESSION_FILES = ("report.txt", "session.log", "inputs.txt", "paths.txt", "check_types.txt",
                 "unconstrained.txt", "check_setup.txt", "unannotated.txt")
# top and lane netlists and SPEFs
INPUT_COUNT = 4
SECTIONS = ("session", "parasitics", "setup", "hold", "unconstrained", "check_setup")
CLOCK_SECTIONS = ("clock lane", "clock host")
CLOCK_MODES = ("full", "reduced")
SESSION_KEYS = ("mode", "corner", "clocks", "constraints", "top_netlist", "top_spef", "lane_netlist", "lane_spef",
                "lanes", "instances")
NUMBER = r"(-?\d+(?:\.\d+)?)"
SLACK_LINES = {
    "setup": {"wns": rf"wns max {NUMBER}", "tns": rf"tns max {NUMBER}", "worst": rf"worst slack max {NUMBER}"},
    "hold": {"wns": rf"wns min {NUMBER}", "tns": rf"tns min {NUMBER}", "worst": rf"worst slack min {NUMBER}"},
}
ANNOTATION_LINES = {"unannotated": r"Found (\d+) unannotated drivers\.",
                    "partial": r"Found (\d+) partially unannotated drivers\."}
# the timer's own notes, which can come out between the figures of a report
NOTE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\] ")
LOG_FAILURES = re.compile(r"^(\[ERROR|Error|Command exited with non-zero status|Command terminated by signal)",
                          re.MULTILINE)


class ReportError(Exception):
    pass


def sections(text, name):
    """Sections of a session report, keyed by the words after '=='; the last one must be 'end'."""
    found = {}
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("== "):
            current = line[3:].strip()
            if current in found:
                raise ReportError(f"{name}:{number}: section '{current}' appears twice")
            found[current] = []
        elif current is None:
            if line.strip():
                raise ReportError(f"{name}:{number}: text ahead of the first section")
        else:
            found[current].append(line)
    if current != "end":
        raise ReportError(f"{name}: the report does not end with its 'end' section, so the session stopped early")
    if any(line.strip() for line in found["end"]):
        raise ReportError(f"{name}: text after the 'end' section")
    return found


def require(found, wanted, name):
    for section in wanted:
        if section not in found:
            raise ReportError(f"{name}: section '{section}' is missing")


def key_values(lines, keys, name, section):
    values = {}
    for line in lines:
        if not line.strip():
            continue
        key, _, value = line.partition(" ")
        if key not in keys:
            raise ReportError(f"{name}: unparsed line in section '{section}': {line}")
        values[key] = value.strip()
    missing = [key for key in keys if key not in values]
    if missing:
        raise ReportError(f"{name}: section '{section}' lacks {', '.join(missing)}")
    return values


def figures(lines, patterns, name, section):
    values = {}
    for line in lines:
        if not line.strip() or NOTE.match(line):
            continue
        for key, pattern in patterns.items():
            found = re.fullmatch(pattern, line.strip())
            if found:
                if key in values:
                    raise ReportError(f"{name}: '{key}' twice in section '{section}'")
                values[key] = float(found.group(1))
                break
        else:
            raise ReportError(f"{name}: unparsed line in section '{section}': {line}")
    missing = [key for key in patterns if key not in values]
    if missing:
        raise ReportError(f"{name}: section '{section}' lacks {', '.join(missing)}")
    return values


def worst_path(text, check):
    """Start, end and slack of the worst full path of one check in paths.txt, which holds one a path group."""
    kind = "max" if check == "setup" else "min"
    worst = None
    for block in re.split(r"(?=^Startpoint: )", text, flags=re.MULTILINE):
        if not block.startswith("Startpoint: "):
            continue
        if not re.search(rf"^Path Type: {kind}\b", block, re.MULTILINE):
            continue
        start = re.match(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.MULTILINE)
        slack = re.search(rf"^\s*{NUMBER}\s+slack \((?:MET|VIOLATED)\)", block, re.MULTILINE)
        if not end or not slack:
            raise ReportError(f"paths.txt: a {check} path from {start} has no endpoint or slack")
        if worst is None or float(slack.group(1)) < worst[2]:
            worst = (start, end.group(1), float(slack.group(1)))
    return worst


def read_session(folder, mode, corner, constraints):
    """Figures of one session; raises ReportError for anything missing, failed or unread."""
    name = f"{mode}_{corner}"
    if (folder / "session.log").is_file():
        log = (folder / "session.log").read_text(errors="replace")
        failure = LOG_FAILURES.search(log)
        if failure:
            line = log[failure.start():].splitlines()[0]
            raise ReportError(f"{name}: the session log reports a failure: {line}")
    missing = [file for file in SESSION_FILES if not (folder / file).is_file()]
    if missing:
        raise ReportError(f"{name}: missing {', '.join(missing)} in {folder}")
    elapsed = re.search(rf"^Elapsed time: {NUMBER} s, peak (\d+) kB", log, re.MULTILINE)
    if not elapsed:
        raise ReportError(f"{name}: the session log has no run time, so the session may not have ended")

    inputs = []
    for line in (folder / "inputs.txt").read_text().splitlines():
        found = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if not found:
            raise ReportError(f"{name}: unparsed line in inputs.txt: {line}")
        inputs.append(found.groups())
    if len(inputs) != INPUT_COUNT:
        raise ReportError(f"{name}: inputs.txt lists {len(inputs)} files, not {INPUT_COUNT}")

    found = sections((folder / "report.txt").read_text(), f"{name}/report.txt")
    require(found, SECTIONS + (CLOCK_SECTIONS if mode in CLOCK_MODES else ()), f"{name}/report.txt")
    session = key_values(found["session"], SESSION_KEYS, name, "session")
    if (session["mode"], session["corner"]) != (mode, corner):
        raise ReportError(f"{name}: the report is of {session['mode']} at {session['corner']}")
    if session["constraints"] != constraints:
        raise ReportError(f"{name}: the session read the constraints of {session['constraints']}, not {constraints}")
    slack = {check: figures(found[check], SLACK_LINES[check], name, check) for check in SLACK_LINES}
    annotation = figures(found["parasitics"], ANNOTATION_LINES, name, "parasitics")
    unconstrained = figures(found["unconstrained"], {"count": r"unconstrained endpoints (\d+)"}, name,
                            "unconstrained")
    warnings = [line for line in found["check_setup"] if line.strip()]
    for line in warnings:
        if not line.startswith("Warning: "):
            raise ReportError(f"{name}: unparsed line in section 'check_setup': {line}")

    paths = (folder / "paths.txt").read_text()
    worst = {}
    for check in SLACK_LINES:
        worst[check] = worst_path(paths, check)
        if worst[check] is None:
            raise ReportError(f"{name}: paths.txt holds no full {check} path")
    return {"session": session, "inputs": inputs, "slack": slack, "annotation": annotation,
            "unconstrained": int(unconstrained["count"]), "warnings": warnings, "worst": worst,
            "seconds": float(elapsed.group(1)), "peak_gb": int(elapsed.group(2)) / 1024 / 1024}


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for index, row in enumerate(rows):
        lines.append("  ".join(str(cell).rjust(width) if index and column > 1 else str(cell).ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def summary(results, errors):
    lines = ["Flat timing of txrs_top with every lane copy", ""]
    first = next(iter(results.values()), None)
    if first:
        session = first["session"]
        for digest, path in first["inputs"]:
            lines.append(f"{path} sha256 {digest[:16]}")
        lines.append(f"lane copies: {session['lanes']}")
        lines.append(f"clocks: {session['clocks']}")
        lines.append(f"constraints: constraints/{session['constraints']}")
        lines.append("The FIFO macros have a typical view only, so figures at their pins are estimates.")
        lines.append("")
    rows = [("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "unconstrained",
             "unannotated", "time (s)", "peak (GB)")]
    for (mode, corner), result in results.items():
        setup, hold = result["slack"]["setup"], result["slack"]["hold"]
        rows.append((mode, corner, f"{setup['worst']:.2f}", f"{setup['tns']:.2f}", f"{hold['worst']:.2f}",
                     f"{hold['tns']:.2f}", result["unconstrained"], int(result["annotation"]["unannotated"]),
                     f"{result['seconds']:.0f}", f"{result['peak_gb']:.1f}"))
    if len(rows) > 1:
        lines += ["Slacks in ps. WNS is the worst slack, met or not.", ""] + table(rows) + [""]
        lines.append("Worst paths")
        for (mode, corner), result in results.items():
            for check, (start, end, slack) in result["worst"].items():
                lines.append(f"  {mode} {corner} {check} {slack:.2f} ps: {start} -> {end}")
        lines.append("")
        lines.append("Warnings of check_setup")
        for (mode, corner), result in results.items():
            for warning in result["warnings"] or ["none"]:
                lines.append(f"  {mode} {corner}: {warning}")
    for error in errors:
        lines.append(f"FAIL {error}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="folder holding one folder a session, MODE_CORNER")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--constraints", default="txrs_top", help="the folder of constraints/ the sessions read")
    parser.add_argument("--output", type=Path)
    parser.add_argument("--pending", type=Path,
                        help="a pending list whose flat.CONSTRAINTS.MODE_CORNER.CHECK rows stay open")
    args = parser.parse_args(argv)

    results, errors = {}, []
    for mode in args.modes:
        for corner in args.corners:
            try:
                results[(mode, corner)] = read_session(args.run / f"{mode}_{corner}", mode, corner, args.constraints)
            except ReportError as error:
                errors.append(str(error))
    inputs = {tuple(result["inputs"]) for result in results.values()}
    if len(inputs) > 1:
        errors.append("the sessions did not all read the same inputs (inputs.txt differs)")

    # negative slack fails unless the pending list names it for the sessions' constraints
    pending = set()
    if args.pending:
        pending = {line.split()[0] for line in args.pending.read_text().splitlines()
                   if line.strip() and not line.startswith("#")}
    verdicts = []
    failed = False
    for (mode, corner), result in results.items():
        for check in ("setup", "hold"):
            slack = result["slack"][check]["worst"]
            key = f"flat.{args.constraints}.{mode}_{corner}.{check}"
            if slack >= 0:
                status = "PASS"
            elif key in pending:
                status = "OPEN"
            else:
                status = "FAIL"
                failed = True
            verdicts.append(f"{status} {key}: worst slack {slack:.2f} ps")

    text = "\n".join(summary(results, errors) + [""] + verdicts) + "\n"
    print(text, end="")
    if args.output:
        args.output.write_text(text)
    return 1 if errors or failed else 0


if __name__ == "__main__":
    sys.exit(main())
