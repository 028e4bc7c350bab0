#!/usr/bin/env python3
"""Placement trials of ECO 2 on ECO 1's routed top, and the choice of ECO2_MOVES among them."""

import argparse
import concurrent.futures
import csv
import hashlib
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

MUX = "u_clocks.u_lane_mux"
# extracted nets: after and before the clk_dac_a inverter, before the clk_dac_b inverter
NETS = (f"{MUX}._06_", f"{MUX}._08_", f"{MUX}._07_")
ORIENTATIONS = ("R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90")
TIMING_HEADER = ["parasitics", "candidate", "SS rise", "SS fall", "SS fall-rise", "FF rise", "FF fall", "FF fall-rise",
                 "b SS fall-rise", "b FF fall-rise", "shortest phase"]
COLUMNS = ["trial", "moves", "after a inverter fF", "before a inverter fF", "before b inverter fF", "a SS rise ps",
           "a FF rise ps", "a SS fall-rise ps", "a FF fall-rise ps", "b SS fall-rise ps", "b FF fall-rise ps",
           "route violations", "meets", "wall s"]


class TrialError(Exception):
    pass


def parse_moves(text, where):
    fields = text.split()
    if not fields or len(fields) % 4:
        raise TrialError(f"{where}: moves must be groups of instance, x, y and orientation: '{text}'")
    moves = []
    for index in range(0, len(fields), 4):
        name, x, y, orientation = fields[index:index + 4]
        try:
            place = (round(float(x), 3), round(float(y), 3))
        except ValueError:
            raise TrialError(f"{where}: {name} has no place in um: {x} {y}") from None
        if orientation not in ORIENTATIONS:
            raise TrialError(f"{where}: {name} has no orientation: {orientation}")
        moves.append((name, *place, orientation))
    return moves


def um(value, places):
    text = f"{value:.{places}f}"
    return text if float(text) == value else f"{value:.3f}"


def moves_text(moves):
    return " ".join(f"{name} {um(x, 3)} {um(y, 2)} {orientation}" for name, x, y, orientation in moves)


def read_trials(path):
    trials = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        name, _, text = line.strip().partition(" ")
        if not re.fullmatch(r"eco2t\d+", name):
            raise TrialError(f"{path}:{number}: trial names are eco2tN, not {name}")
        if name in trials:
            raise TrialError(f"{path}:{number}: {name} is listed twice")
        trials[name] = parse_moves(text, f"{path}:{number}")
    if not trials:
        raise TrialError(f"{path} lists no trial")
    return trials


def variant(args, kind, name):
    return args.work / kind / "asap7/txrs_top" / name


def run_trial(name, moves, args):
    folders = [variant(args, kind, name) for kind in ("results", "reports", "logs", "objects")] + [args.out / name]
    # every trial starts clean, so make never takes an old trial's database for this one
    for folder in folders:
        shutil.rmtree(folder, ignore_errors=True)
    args.out.mkdir(parents=True, exist_ok=True)
    command = ["make", "--no-print-directory", "-o", str(args.start), "eco2-trial", f"ECO2_VARIANT={name}",
               f"ECO2_MOVES={moves_text(moves)}", "ECO2_SWAPS=", f"TOP_THREADS={args.threads}",
               f"MUX_TRIM={args.out / name}"]
    log = args.out / f"{name}.log"
    start = time.monotonic()
    with log.open("w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, check=False)
    wall = time.monotonic() - start
    if result.returncode:
        raise TrialError(f"{name} failed (exit {result.returncode}), see {log}")
    return wall


def read_changes(name, moves, args):
    path = variant(args, "reports", name) / "eco2_changes.txt"
    if not path.is_file():
        raise TrialError(f"{name}: no change report {path}")
    moved = []
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"moved (\S+) from \S+ \S+ \S+ to (\S+ \S+ \S+)", line)
        if match:
            moved += parse_moves(f"{match.group(1)} {match.group(2)}", str(path))
        elif line.startswith("swapped"):
            raise TrialError(f"{name}: the stage swapped a cell, which the trials leave to the timing: {line}")
    if moved != moves:
        raise TrialError(f"{name}: {path} holds moves '{moves_text(moved)}', the list '{moves_text(moves)}'")


def route_clean(name, args):
    path = variant(args, "reports", name) / "eco2_drc.rpt"
    if not path.is_file():
        raise TrialError(f"{name}: no route check {path}")
    return path.stat().st_size == 0


def read_loads(name, args):
    path = variant(args, "results", name) / "6_final.spef"
    if not path.is_file():
        raise TrialError(f"{name}: no parasitics {path}")
    text = path.read_text()
    unit = re.search(r"^\*C_UNIT (\S+) (PF|FF)$", text, re.M)
    if not unit:
        raise TrialError(f"{path} has no capacitance unit")
    scale = float(unit.group(1)) * (1e3 if unit.group(2) == "PF" else 1.0)
    indices = dict((net, index) for index, net in re.findall(r"^\*(\d+) (\S+)$", text, re.M))
    loads = []
    for net in NETS:
        escaped = re.sub(r"(?<!\\)\.", r"\\.", net)
        if escaped not in indices:
            raise TrialError(f"{path} has no net {net}")
        total = re.search(rf"^\*D_NET \*{indices[escaped]} (\S+)$", text, re.M)
        if not total:
            raise TrialError(f"{path} has no wires of {net}")
        loads.append(float(total.group(1)) * scale)
    return loads


def read_timing(name, args):
    path = args.out / name / "eco2.txt"
    if not path.is_file():
        raise TrialError(f"{name}: no timing {path}")
    lines = path.read_text().splitlines()
    if len(lines) != 2 or lines[0].split("\t") != TIMING_HEADER:
        raise TrialError(f"{path}: one row of {' / '.join(TIMING_HEADER)} expected")
    fields = lines[1].split("\t")
    if len(fields) != len(TIMING_HEADER) or fields[1] != "chosen":
        raise TrialError(f"{path}: row not read: {lines[1]}")
    try:
        row = dict(zip(TIMING_HEADER[2:], (float(field) for field in fields[2:])))
    except ValueError:
        raise TrialError(f"{path}: row not read: {lines[1]}") from None
    return row


def steps(value):
    """A figure in whole steps of the SDF file's 10 fs."""
    return round(value * 100)


def meets(row, clean):
    """clk_dac_a passes both edges alike and clk_dac_b no fall slower than a rise, at SS and FF, on a clean route."""
    return (clean and steps(row["SS fall-rise"]) == 0 and steps(row["FF fall-rise"]) == 0
            and steps(row["b SS fall-rise"]) <= 0 and steps(row["b FF fall-rise"]) <= 0)


def write_tables(rows, args, header):
    with (args.out / "trials.csv").open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    lines = [header, "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [COLUMNS] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    (args.out / "trials.rst").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", required=True, type=Path, help="one trial a line: eco2tN and its moves")
    parser.add_argument("--moves", required=True, help="ECO2_MOVES as the Makefile gives it")
    parser.add_argument("--start", required=True, type=Path, help="ECO 1's routed database")
    parser.add_argument("--work", required=True, type=Path, help="the top's flow folder, which holds every variant")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--no-run", action="store_true", help="select from the trials' results as they stand")
    args = parser.parse_args()

    try:
        trials = read_trials(args.trials)
        wanted = parse_moves(args.moves, "ECO2_MOVES")
        if not args.start.is_file():
            raise TrialError(f"no start database {args.start}; make eco1 builds it")
        digest = hashlib.sha256(args.start.read_bytes()).hexdigest()
        print(f"eco2_trials: trials {len(trials)}, start {args.start} (sha256 {digest[:16]})")

        # the routes, --jobs at a time
        walls = {name: "" for name in trials}
        if not args.no_run:
            began = time.monotonic()
            failures = []
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                futures = {pool.submit(run_trial, name, moves, args): name for name, moves in trials.items()}
                for future in concurrent.futures.as_completed(futures):
                    name = futures[future]
                    try:
                        walls[name] = f"{future.result():.0f}"
                        print(f"eco2_trials: {name} done in {walls[name]} s")
                    except TrialError as error:
                        print(f"eco2_trials: {error}")
                        failures.append(name)
            print(f"eco2_trials: all trials routed and timed in {time.monotonic() - began:.0f} s")
            if failures:
                raise TrialError(f"trials that failed: {' '.join(sorted(failures))}")

        # figures of each trial
        rows = []
        passing = []
        for name, moves in trials.items():
            read_changes(name, moves, args)
            loads = read_loads(name, args)
            row = read_timing(name, args)
            clean = route_clean(name, args)
            ok = meets(row, clean)
            if ok:
                passing.append((steps(row["SS rise"]), steps(row["FF rise"]), name))
            rows.append([name, moves_text(moves)] + [f"{load:.3f}" for load in loads] +
                        [f"{row['SS rise']:.2f}", f"{row['FF rise']:.2f}"] +
                        [f"{row[key]:+.2f}" for key in ("SS fall-rise", "FF fall-rise", "b SS fall-rise",
                                                        "b FF fall-rise")] +
                        ["none" if clean else "some", "yes" if ok else "no", walls[name]])
        write_tables(rows, args, f"Placement trials on {args.start} (sha256 {digest[:16]}), from {args.trials}")
        print(f"eco2_trials: table in {args.out / 'trials.rst'} and {args.out / 'trials.csv'}")

        # the trial that meets both bounds with the shortest clk_dac_a path, the first listed of equal ones
        if not passing:
            raise TrialError("no trial meets the bounds of both paths on a clean route")
        chosen = min(passing, key=lambda item: item[:2])[2]
        print(f"eco2_trials: trials that meet both bounds: {' '.join(item[2] for item in passing)}")
        print(f"eco2_trials: {chosen} selected")
        print(f"ECO2_MOVES = {moves_text(trials[chosen])}")
        if trials[chosen] != wanted:
            raise TrialError(f"the selected moves differ from the Makefile's ECO2_MOVES = {moves_text(wanted)}")
        print("eco2_trials: the selected moves are the Makefile's ECO2_MOVES")
    except TrialError as error:
        sys.exit(f"eco2_trials: FAIL {error}")


if __name__ == "__main__":
    main()
