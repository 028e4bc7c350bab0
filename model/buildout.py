"""Largest lane-side fill that arms a build-out take while running, and the highest nominal step of a grade.

While the host writes whenever host_ready allows, the fill that arms a take in lane cycle k is at most
125 - m, where m is the number of NCO carries in the n lane cycles that the pointer round trip spans and
n = ceil(5 T_host / T_lane) + 4 (specification, section Phase build-out, subsection Largest depth while
running).
"""

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
    __package__ = "model"

from .params import (ACC_BITS, BO_DEPTH_MAX, GRADES, HOST_CLOCK_HZ,
                     HOST_READY_MAX_FILL, OUTPUTS, Q_LIMIT, RATES, STEP_MAX,
                     STEP_MIN, STEP_RESET)

# host_ready is a flop, and an accepted word is written one edge later
HOST_LIMIT_FILL = HOST_READY_MAX_FILL + 2

# A window of fewest carries at fewer start phases than this share is left out of the table value, as
# the released table does for the largest step, and is shown beside it.
RARE_SHARE = 2.0 ** -24

# steps of the released depth table; 0.55 stands for the range 0.5 to 0.55
DEPTH_STEPS = (("0.5", 1 << 31), ("0.55", None), ("0.6", None), ("0.75", None),
               ("0.9", STEP_RESET), ("0.99", None), ("largest", STEP_MAX))


def step_word(step):
    return min(STEP_MAX, max(STEP_MIN, round(float(step) * 2 ** 32)))


def depth_steps():
    return [(name, word if word is not None else step_word(name))
            for name, word in DEPTH_STEPS]


def round_trip_cycles(lane_hz, host_hz=HOST_CLOCK_HZ):
    """n = ceil(5 T_host / T_lane) + 4, in whole hertz to keep the ceiling exact."""
    lane, host = int(lane_hz), int(host_hz)
    return -(-5 * lane // host) + 4


@dataclass
class TakeFill:
    fill: int
    bound: int
    share: float


def take_fill(step, cycles):
    """Carries in ``cycles`` lane cycles at a fixed step word, over every accumulator value.

    The run carries floor(cycles s) times where the accumulator starts below 2^37 minus the remainder
    of cycles * 32 * S, and once more elsewhere, so ``share`` is the fraction of start values with
    the fewer carries. ``bound`` counts the fewest carries, ``fill`` leaves out a rare window of them.
    """
    fewest, rest = divmod(cycles * OUTPUTS * step, 1 << ACC_BITS)
    share = 1.0 - rest / (1 << ACC_BITS)
    usual = fewest + 1 if share < RARE_SHARE else fewest
    return TakeFill(min(BO_DEPTH_MAX, HOST_LIMIT_FILL - usual),
                    min(BO_DEPTH_MAX, HOST_LIMIT_FILL - fewest), share)


def corrected(step):
    """Step word with the loop's largest positive correction, Q = 2^19."""
    return min(STEP_MAX, step + ((step * Q_LIMIT) >> 32))


def step_limit(lane_hz, host_hz=HOST_CLOCK_HZ):
    """Largest nominal step word whose corrected reads do not outrun the host's words.

    A lane reads 32 s samples a lane cycle and the host gives 32 a clk_host cycle, so the corrected
    step must stay at or below T_lane / T_host.
    """
    lane, host = int(lane_hz), int(host_hz)
    if host >= lane:
        return STEP_MAX
    ceiling = (host << 32) // lane
    step = (ceiling << 13) // ((1 << 13) + 1)
    while corrected(step + 1) <= ceiling:
        step += 1
    while corrected(step) > ceiling:
        step -= 1
    return step


def excess_ppm(step, lane_hz, host_hz=HOST_CLOCK_HZ):
    """Reads of a lane at this step word above the host's words, in ppm."""
    return (step * lane_hz / (host_hz * 2 ** 32) - 1.0) * 1e6


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grade", choices=sorted(GRADES), default="release")
    args = parser.parse_args(argv)
    grades = ["release"] + ([args.grade] if args.grade != "release" else [])

    for grade in grades:
        for rate in RATES:
            lane_hz = GRADES[grade][rate]
            ratio = 5 * (1e12 / HOST_CLOCK_HZ) / (1e12 / lane_hz)
            print(f"{grade:8s} {rate:8s} lane {lane_hz / 1e9:.3f} GHz:"
                  f" 5 T_host / T_lane = {ratio:.3f}, n = {round_trip_cycles(lane_hz)}")

    print("largest fill that arms a take: table value / with the fewest carries (their share of phases)")
    columns = [(grade, rate) for grade in grades for rate in RATES]
    print("step     S           " + "  ".join(f"{g}/{r}".ljust(24) for g, r in columns))
    for name, step in depth_steps():
        cells = []
        for grade, rate in columns:
            fill = take_fill(step, round_trip_cycles(GRADES[grade][rate]))
            cells.append(f"{fill.fill} / {fill.bound} ({fill.share:.3g})".ljust(24))
        print(f"{name:8s} 0x{step:08X}  " + "  ".join(cells))

    print("near 0.9 at full rate, with the loop's correction in ppm:")
    for ppm in (-1.0, -0.01, 0.0, 0.01, 1.0):
        step = STEP_RESET + round(STEP_RESET * ppm * 1e-6)
        cells = []
        for grade in grades:
            fill = take_fill(step, round_trip_cycles(GRADES[grade]["full"]))
            cells.append(f"{grade} {fill.fill} / {fill.bound} ({fill.share:.3g})")
        print(f"  {ppm:+6.2f} ppm 0x{step:08X}  " + "  ".join(cells))

    faults = []
    for grade in grades:
        lane_hz = GRADES[grade]["full"]
        limit = step_limit(lane_hz)
        print(f"{grade} full rate: host {OUTPUTS * HOST_CLOCK_HZ / 1e9:.2f} GSa/s a lane,"
              f" lane {OUTPUTS * lane_hz / 1e9:.2f} GSa/s at step 1,"
              f" step limit 0x{limit:08X} = {limit / 2 ** 32:.7f}")
        if limit == STEP_MAX:
            continue
        for step in (limit, limit + 1, step_word(f"{limit / 2 ** 32:.5f}")):
            print(f"  S 0x{step:08X} ({step / 2 ** 32:.7f}): corrected 0x{corrected(step):08X},"
                  f" reads {excess_ppm(corrected(step), lane_hz):+.6f} ppm against the host")
        if excess_ppm(corrected(limit), lane_hz) > 0 or excess_ppm(corrected(limit + 1), lane_hz) <= 0:
            faults.append(f"{grade}: step limit 0x{limit:08X} is not the largest within the host")
    for fault in faults:
        print("FAIL", fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
