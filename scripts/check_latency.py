#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LATENCY_LIMIT = 16
HEADER = re.compile(r"run latency, seed (\d+), clk_dac_a period ([\d.]+) ns, FARROW_ORDER (\d+)")
# the bench may add what its monitors covered, such as the cycles in which ahb_hrdata was checked
SUMMARY = re.compile(r"run latency: (\d+) checks, (\d+) failures, (\d+) lane cycles, (\d+) ns(?:, ahb_hrdata checked in \d+ clk_ahb cycles)?")
BODY = {
    "farrow": re.compile(r"  Farrow reference: (\d+) vectors, (\d+) differ"),
    "stream": re.compile(r"  stream (\S+): (\d+) cycles, (\d+) differ"),
    "epoch": re.compile(r"  epoch at lane cycle (\d+): DAC offset (\d+) cycles from NCO cycle 0 "
                        r"\((\d+) offsets fit 200 cycles\), realign word (\d+)"),
    "switch": re.compile(r"  rate switch at lane cycle (\d+): (-?\d+) lane cycles not seen by the bench"),
    "output": re.compile(r"  output check: (\d+) lane cycles, (\d+) samples checked, (\d+) cycles wrong "
                         r"\((\d+) samples\), (\d+) alignments"),
    "settle": re.compile(r"  (\d+) cycles differed inside the settling window"),
    "mismatch": re.compile(r"  mismatch: lane cycle .*"),
    "lane": re.compile(r"  lane (\d+): latency (-?\d+) lane cycles, (\d+) other offsets fit"),
    "failure": re.compile(r"BENCH FAIL (.*)"),
}


class LogError(Exception):
    pass


def read_run(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LogError(f"cannot read {path}: {error}") from None

    # the run's own lines lie between its header and its summary; the simulator's lines around them are not read
    starts = [number for number, line in enumerate(lines) if HEADER.fullmatch(line.rstrip())]
    if len(starts) != 1:
        raise LogError(f"{path} holds {len(starts)} headers of a latency run, want 1")
    start = starts[0]
    header = HEADER.fullmatch(lines[start].rstrip())
    found = {name: [] for name in BODY}
    summary = None
    for number in range(start + 1, len(lines)):
        line = lines[number].rstrip()
        summary = SUMMARY.fullmatch(line)
        if summary:
            break
        if not line:
            continue
        for name, pattern in BODY.items():
            match = pattern.fullmatch(line)
            if match:
                found[name].append(match.groups())
                break
        else:
            raise LogError(f"{path}:{number + 1}: cannot parse '{line.strip()}'")
    if summary is None:
        raise LogError(f"{path}: the latency run has no summary line, so it did not finish")
    if found["failure"]:
        raise LogError(f"the latency run reports failures, so its figures are not judged: "
                       f"{'; '.join(groups[0] for groups in found['failure'][:3])}")
    for name in ("epoch", "output"):
        if not found[name]:
            raise LogError(f"{path}: the latency run has no {name} line")
    return header, found


def judge(found, lanes):
    latencies = {}
    for lane, latency, others in found["lane"]:
        lane = int(lane)
        if lane in latencies:
            raise LogError(f"lane {lane} is reported twice")
        latencies[lane] = (int(latency), int(others))
    if sorted(latencies) != list(range(lanes)):
        raise LogError(f"latency lines for lanes {sorted(latencies)}, want 0 to {lanes - 1}")

    checked, samples, wrong = (int(value) for value in found["output"][0][:3])
    problems = []
    # One epoch runs from the lane reset to the end, so one offset per lane covers both rates only if the
    # rate switch lost no lane cycle and lies inside the checked span.
    if len(found["epoch"]) != 1:
        problems.append(f"{len(found['epoch'])} epochs, want one across both rates")
    offset = int(found["epoch"][0][1])
    if not found["switch"]:
        problems.append("no rate switch, so only one rate was run")
    for cycle, lost in found["switch"]:
        if int(lost) != 0:
            problems.append(f"{lost} lane cycles lost at the rate switch at lane cycle {cycle}")
        if not 0 < int(cycle) < checked:
            problems.append(f"the rate switch at lane cycle {cycle} lies outside the {checked} checked cycles")
    if wrong or not samples:
        problems.append(f"{wrong} of {checked} lane cycles wrong, {samples} samples checked")
    for lane, (latency, others) in sorted(latencies.items()):
        if latency < 0:
            problems.append(f"no single offset explains lane {lane}")
        elif others:
            problems.append(f"lane {lane} is also explained by {others} other offsets")
    values = sorted({latency for latency, _ in latencies.values()})
    if len(values) > 1:
        problems.append("lanes differ: " + ", ".join(f"lane {lane} {latency}"
                                                     for lane, (latency, _) in sorted(latencies.items())))
    elif values[0] != offset - 1:
        problems.append(f"lane latency {values[0]} does not follow from the DAC offset {offset}")
    return latencies, problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Holds the testbench's latency run to the latency target.")
    parser.add_argument("--log", required=True, help="log of the testbench's latency run")
    parser.add_argument("--level", default="txrs_top")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--pending", help="a pending list whose latency.LEVEL.ITEM rows stay open")
    args = parser.parse_args(argv)

    try:
        pending = set()
        if args.pending:
            pending = {line.split()[0] for line in Path(args.pending).read_text().splitlines()
                       if line.strip() and not line.startswith("#")}
        header, found = read_run(args.log)
        latencies, problems = judge(found, args.lanes)
    except (LogError, OSError) as error:
        print(f"FAIL input: {error}")
        return 1

    seed, period, order = header.groups()
    switches = ", ".join(f"lane cycle {cycle} ({lost} lost)" for cycle, lost in found["switch"]) or "none"
    checked, _, wrong = found["output"][0][:3]
    print(f"run: latency, seed {seed}, clk_dac_a period {period} ns, FARROW_ORDER {order}, "
          f"rate switch at {switches}, {checked} lane cycles checked, {wrong} wrong")
    worst = max(latency for latency, _ in latencies.values())
    unknown = [str(lane) for lane, (latency, _) in sorted(latencies.items()) if latency < 0]
    lane_text = ", ".join(f"lane {lane} {latency}" for lane, (latency, _) in sorted(latencies.items()))
    results = [
        ("equal", not problems, f"{lane_text} lane cycles, each from one offset over both rates"
         if not problems else "; ".join(problems)),
        ("limit", not unknown and worst <= LATENCY_LIMIT,
         f"at most {worst} lane cycles" + (f", none found in lane {', '.join(unknown)}" if unknown else "")
         + f", the specification's limit is {LATENCY_LIMIT}"),
    ]
    failed = False
    for item, passed, text in results:
        status = "PASS" if passed else ("OPEN" if f"latency.{args.level}.{item}" in pending else "FAIL")
        failed = failed or status == "FAIL"
        print(f"{status} {item}: {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
