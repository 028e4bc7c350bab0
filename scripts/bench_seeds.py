#!/usr/bin/env python3
"""Runs the testbench's runs over many seeds in parallel and tables the outcome.

The command after "--" runs from the current folder with {run} and {seed} replaced in its words. A run passes when
the command exits 0 within the time-out and its last line, blank lines and lines matching --ignore left out, is the
pass line. The script exits 0 only when exactly the expected failures fail.
"""

import argparse
import concurrent.futures
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path


def parse_seeds(text):
    seeds = set()
    for part in text.split(","):
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", part.strip())
        if not match:
            raise ValueError(f"bad seed list '{text}'")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        if last < first:
            raise ValueError(f"bad seed range '{part}'")
        seeds.update(range(first, last + 1))
    return seeds


def parse_pairs(items, option):
    pairs = {}
    for item in items:
        name, colon, seeds = item.partition(":")
        if not colon or not name:
            sys.exit(f"bench_seeds: {option} takes RUN:SEEDS, not '{item}'")
        try:
            pairs.setdefault(name, set()).update(parse_seeds(seeds))
        except ValueError as error:
            sys.exit(f"bench_seeds: {option} {item}: {error}")
    return pairs


def ranges(seeds):
    if not seeds:
        return "none"
    seeds = sorted(seeds)
    parts = []
    start = previous = seeds[0]
    for seed in seeds[1:] + [None]:
        if seed is not None and seed == previous + 1:
            previous = seed
            continue
        parts.append(str(start) if start == previous else f"{start}-{previous}")
        if seed is not None:
            start = previous = seed
    return ", ".join(parts)


def last_line(path, ignore):
    lines = path.read_text(errors="replace").splitlines()
    for line in reversed(lines):
        line = line.rstrip()
        if not line or any(pattern.search(line) for pattern in ignore):
            continue
        return line
    return None


def run_one(command, run, seed, log, timeout, pass_line, ignore):
    words = [word.replace("{run}", run).replace("{seed}", str(seed)) for word in command]
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(words, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                       start_new_session=True)
        except OSError as error:
            output.write(f"bench_seeds: cannot start {words[0]}: {error}\n")
            return "cannot start", time.monotonic() - start
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # the whole process group goes, so that no simulator child is left running
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
            process.wait()
            return f"time-out after {timeout} s", time.monotonic() - start
    elapsed = time.monotonic() - start
    if code < 0:
        return f"killed by signal {-code}", elapsed
    if code != 0:
        return f"exit {code}", elapsed
    final = last_line(log, ignore)
    if final != pass_line:
        return f"last line: {final}" if final else "empty log", elapsed
    return None, elapsed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", default=[], metavar="RUN:SEEDS",
                        help="a run and its seeds, such as workload:1-10 or merged:1,3,5-7")
    parser.add_argument("--expect-fail", action="append", default=[], metavar="RUN:SEEDS",
                        help="seeds of a run that must fail")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300, help="seconds for each run")
    parser.add_argument("--logs", required=True, type=Path, help="folder of the logs, one RUN/seed_N.log each")
    parser.add_argument("--table", type=Path, help="also write the table to this file")
    parser.add_argument("--pass-line", default="BENCH PASS")
    parser.add_argument("--ignore", action="append", default=[], metavar="REGEX",
                        help="lines of the runner's own, left out when the last line is taken")
    parser.add_argument("--tail", type=int, default=12, help="lines shown of each failing log")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("bench_seeds: no command after --")
    if not any("{run}" in word for word in command) or not any("{seed}" in word for word in command):
        sys.exit("bench_seeds: the command must hold {run} and {seed}")
    if args.jobs < 1:
        sys.exit("bench_seeds: --jobs must be at least 1")
    runs = parse_pairs(args.run, "--run")
    if not runs:
        sys.exit("bench_seeds: no run given")
    expected = parse_pairs(args.expect_fail, "--expect-fail")
    for run, seeds in expected.items():
        unknown = seeds - runs.get(run, set())
        if unknown:
            sys.exit(f"bench_seeds: expected failure {run}:{ranges(unknown)} is not among the runs")
    try:
        ignore = [re.compile(pattern) for pattern in args.ignore]
    except re.error as error:
        sys.exit(f"bench_seeds: bad --ignore pattern: {error}")

    jobs = [(run, seed) for run in runs for seed in sorted(runs[run])]
    results = {}
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_one, command, run, seed, args.logs / run / f"seed_{seed}.log",
                               args.timeout, args.pass_line, ignore): (run, seed) for run, seed in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    wall = time.monotonic() - start

    width = max(len("run"), *(len(run) for run in runs))
    lines = [f"{'run':<{width}}  {'passed':<8}  {'seeds passed':<16}  seeds failed"]
    failures = []
    unexpected = []
    unmet = []
    for run in runs:
        passed = {seed for seed in runs[run] if results[(run, seed)][0] is None}
        failed = runs[run] - passed
        must_fail = expected.get(run, set())
        failed_text = ranges(failed)
        if failed & must_fail:
            failed_text += f" (expected: {ranges(failed & must_fail)})"
        count = f"{len(passed)} of {len(runs[run])}"
        lines.append(f"{run:<{width}}  {count:<8}  {ranges(passed):<16}  {failed_text}")
        for seed in sorted(failed):
            failures.append((run, seed))
            if seed not in must_fail:
                unexpected.append(f"{run}:{seed}")
        for seed in sorted(must_fail & passed):
            unmet.append(f"{run}:{seed}")

    for run, seed in failures:
        reason, elapsed = results[(run, seed)]
        log = args.logs / run / f"seed_{seed}.log"
        kind = "expected failure" if seed in expected.get(run, set()) else "failure"
        lines.append("")
        lines.append(f"{run} seed {seed}: {kind}, {reason}, {elapsed:.1f} s, {log}")
        text = log.read_text(errors="replace").splitlines() if log.is_file() else []
        lines.extend(f"    {line}" for line in text[-args.tail:])

    total = len(jobs)
    lines.append("")
    lines.append(f"{total} runs with {args.jobs} jobs in {wall:.0f} s, slowest "
                 f"{max(elapsed for _, elapsed in results.values()):.1f} s")
    if unexpected:
        lines.append(f"unexpected failures: {' '.join(unexpected)}")
    if unmet:
        lines.append(f"expected failures that passed: {' '.join(unmet)}")
    verdict = "SEEDS PASS" if not unexpected and not unmet else "SEEDS FAIL"
    lines.append(f"{verdict}: {total - len(failures)} passed, {len(failures)} failed")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.table:
        args.table.parent.mkdir(parents=True, exist_ok=True)
        args.table.write_text(text)
    return 0 if verdict == "SEEDS PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
