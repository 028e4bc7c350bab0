"""Small-signal analysis of the sampled loop and the gain table.

Floats are used here only. Phase is in input samples, the update interval is
1024 lane cycles, and a relative step change x moves the NCO by 32*s*x samples
a cycle. The step is swapped after interval cycle 768, so a correction made at
update u acts for 255 cycles of interval u and 769 cycles of interval u+1.
"""

import argparse
import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
    __package__ = "model"

from .loop import Gains
from .params import (GRADES, I_GAIN_LIFT, INTERVAL, P_GAIN_LIFT, RATES,
                     STEP_APPLY_CYCLE, STEP_RESET)

TARGETS_HZ = (1, 2, 5, 10)
PEAKING_LIMIT_DB = 0.1
BANDWIDTH_TOLERANCE = 0.05
DESIGN_PEAKING_DB = 0.09
CLOCK_PORTS = {"full": "clk_dac_a", "reduced": "clk_dac_b"}


def proportional_gain(gains, p_lift=P_GAIN_LIFT):
    """Relative step per sample of phase error."""
    return gains.p_mantissa * 2.0 ** (p_lift - gains.p_shift - 80)


def integral_gain(gains, i_lift=I_GAIN_LIFT):
    """Relative step per sample of phase error and per update."""
    return gains.i_mantissa * 2.0 ** (i_lift - gains.i_shift - 80)


def closed_loop(freq_hz, kp, ki, rate, nominal=STEP_RESET, grade="release"):
    period = INTERVAL / GRADES[grade][rate]
    z = np.exp(2j * np.pi * np.asarray(freq_hz, dtype=float) * period)
    nco_gain = 32.0 * nominal / 2.0 ** 32
    late = STEP_APPLY_CYCLE + 1
    early = INTERVAL - late
    nco = nco_gain * (early * z + late) / (z * (z - 1.0))
    controller = kp + ki * z / (z - 1.0)
    open_loop = controller * nco
    return open_loop / (1.0 + open_loop)


@dataclass
class Response:
    bandwidth_hz: float
    peaking_db: float


def response(kp, ki, rate, nominal=STEP_RESET, grade="release"):
    if kp <= 0.0 or ki <= 0.0:
        return Response(0.0, 0.0)
    lane_hz = GRADES[grade][rate]
    rough = math.sqrt(ki * 32.0 * INTERVAL) * lane_hz / INTERVAL
    rough = max(rough, kp * 32.0 * lane_hz) / (2 * math.pi)
    grid = np.logspace(math.log10(rough) - 4, math.log10(rough) + 1.5, 2000)
    mag = np.abs(closed_loop(grid, kp, ki, rate, nominal, grade))
    peak_index = int(np.argmax(mag))
    low = grid[max(peak_index - 1, 0)]
    high = grid[min(peak_index + 1, len(grid) - 1)]
    fine = np.linspace(low, high, 401)
    peak = float(np.max(np.abs(closed_loop(fine, kp, ki, rate, nominal, grade))))
    below = np.nonzero((mag < math.sqrt(0.5)) & (grid > grid[peak_index]))[0]
    if len(below) == 0:
        raise ValueError("no -3 dB point in the sweep")
    low, high = grid[below[0] - 1], grid[below[0]]
    for _ in range(50):
        mid = math.sqrt(low * high)
        if abs(closed_loop(mid, kp, ki, rate, nominal, grade)) > math.sqrt(0.5):
            low = mid
        else:
            high = mid
    return Response(math.sqrt(low * high), 20.0 * math.log10(max(peak, 1.0)))


def gains_response(gains, rate, p_lift=P_GAIN_LIFT, i_lift=I_GAIN_LIFT,
                   grade="release", nominal=STEP_RESET):
    return response(proportional_gain(gains, p_lift),
                    integral_gain(gains, i_lift), rate, nominal, grade)


def integral_for(kp, damping):
    return 32.0 * STEP_RESET / 2.0 ** 32 * INTERVAL * kp * kp / (4.0 * damping ** 2)


def design(target_hz, rate, peaking_db=DESIGN_PEAKING_DB, grade="release"):
    """Real-valued kp, ki and damping for the target bandwidth and peaking."""
    def loop_response(kp, damping):
        return response(kp, integral_for(kp, damping), rate, grade=grade)

    def kp_for(damping):
        kp = 2 * math.pi * target_hz / (32.0 * STEP_RESET / 2.0 ** 32 * GRADES[grade][rate])
        for _ in range(6):
            kp *= target_hz / loop_response(kp, damping).bandwidth_hz
        return kp

    low, high = 2.0, 10.0
    for _ in range(24):
        damping = 0.5 * (low + high)
        kp = kp_for(damping)
        if loop_response(kp, damping).peaking_db > peaking_db:
            low = damping
        else:
            high = damping
    kp = kp_for(high)
    return kp, integral_for(kp, high), high


def quantize(gain, lift):
    """Mantissa and shift with gain = mantissa * 2^(lift - shift - 80)."""
    for shift in range(63, -1, -1):
        mantissa = round(gain * 2.0 ** (80 - lift + shift))
        if mantissa < (1 << 16):
            if mantissa < (1 << 15) and shift < 63:
                raise ValueError(f"gain {gain:g} needs a shift above 63")
            return mantissa, shift
    raise ValueError(f"gain {gain:g} is out of range: the mantissa overflows at shift 0")


def ceiling(rate, p_lift, i_lift, damping=4.5, grade="release"):
    """Widest loop of damping 4.5: P mantissa 65535 at shift 0."""
    kp = proportional_gain(Gains(0xFFFF, 0, 0, 0), p_lift)
    ki = integral_for(kp, damping)
    ki_top = integral_gain(Gains(0, 0, 0xFFFF, 0), i_lift)
    return response(kp, min(ki, ki_top), rate, grade=grade)


@dataclass
class Entry:
    rate: str
    target_hz: float
    gains: Gains
    bandwidth_hz: float
    peaking_db: float
    damping: float
    grade: str = "release"


def check_entry(entry, p_lift=P_GAIN_LIFT, i_lift=I_GAIN_LIFT):
    """Recompute an entry from its register fields; returns a list of faults."""
    faults = []
    got = gains_response(entry.gains, entry.rate, p_lift, i_lift, entry.grade)
    if got.peaking_db > PEAKING_LIMIT_DB:
        faults.append(f"{entry.rate} {entry.target_hz} Hz: peaking {got.peaking_db:.3f} dB")
    if abs(got.bandwidth_hz / entry.target_hz - 1.0) > BANDWIDTH_TOLERANCE:
        faults.append(f"{entry.rate} {entry.target_hz} Hz: bandwidth {got.bandwidth_hz:.3f} Hz")
    return faults


def gain_table(grade="release"):
    entries = []
    for rate in RATES:
        for target in TARGETS_HZ:
            kp, ki, damping = design(target, rate, grade=grade)
            mp, sp = quantize(kp, P_GAIN_LIFT)
            mi, si = quantize(ki, I_GAIN_LIFT)
            gains = Gains(mp, sp, mi, si)
            got = gains_response(gains, rate, grade=grade)
            entries.append(Entry(rate, target, gains, got.bandwidth_hz,
                                 got.peaking_db, damping, grade))
    return entries


def table_gains(rate, target_hz, grade="release"):
    for entry in gain_table(grade):
        if entry.rate == rate and entry.target_hz == target_hz:
            return entry.gains
    raise KeyError((rate, target_hz))


def table_file(grade):
    return "doc/gain_table.rst" if grade == "release" else f"doc/gain_table_{grade}.rst"


def unchanged_rates(grade):
    return [rate for rate in RATES if GRADES[grade][rate] == GRADES["release"][rate]]


def rst_table(entries):
    grade = entries[0].grade
    options = "" if grade == "release" else f"--grade {grade} "
    lines = [
        f".. Generated by python3 -m model.analysis {options}--write {table_file(grade)}."
        " Do not edit.",
        "",
    ]
    if grade != "release":
        clocks = " and ".join(f"{CLOCK_PORTS[rate]} at {GRADES[grade][rate] / 1e9:.2f} GHz"
                              for rate in RATES)
        lines += [f"Speed grade {grade}, with {clocks}."]
        for rate in unchanged_rates(grade):
            lines[-1] += (f" The {rate}-rate rows are those of the released table,"
                          f" because {CLOCK_PORTS[rate]} is unchanged.")
        lines += [""]
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["Rate", "Target (Hz)", "GAIN_P", "GAIN_I", "mp", "sp", "mi",
              "si", "Bandwidth (Hz)", "Peaking (dB)"]
    rows = [header]
    for e in entries:
        p_word, i_word = e.gains.words()
        rows.append([e.rate, str(e.target_hz), f"0x{p_word:06X}",
                     f"0x{i_word:06X}", str(e.gains.p_mantissa),
                     str(e.gains.p_shift), str(e.gains.i_mantissa),
                     str(e.gains.i_shift), f"{e.bandwidth_hz:.3f}",
                     f"{e.peaking_db:.3f}"])
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def grade_report(entries):
    """Released rows at the grade's clocks, the grade's rows at its step limit, and unchanged rows."""
    from .buildout import step_limit

    grade = entries[0].grade
    released = gain_table()
    print(f"released rows at the clocks of {grade}:")
    for e in released:
        got = gains_response(e.gains, e.rate, grade=grade)
        misses = check_entry(Entry(e.rate, e.target_hz, e.gains, 0.0, 0.0, 0.0, grade))
        print(f"  {e.rate:8s} {e.target_hz:2d} Hz: bandwidth {got.bandwidth_hz:6.3f} Hz,"
              f" peaking {got.peaking_db:.4f} dB{'  out of limits' if misses else ''}")
    print(f"rows of {grade} with the nominal step at its limit:")
    for e in entries:
        limit = step_limit(GRADES[grade][e.rate])
        got = gains_response(e.gains, e.rate, grade=grade, nominal=limit)
        print(f"  {e.rate:8s} {e.target_hz:2d} Hz at S 0x{limit:08X} ({limit / 2 ** 32:.5f}):"
              f" bandwidth {got.bandwidth_hz:6.3f} Hz, peaking {got.peaking_db:.4f} dB")
    faults = []
    for rate in unchanged_rates(grade):
        mine = [(e.target_hz, e.gains) for e in entries if e.rate == rate]
        theirs = [(e.target_hz, e.gains) for e in released if e.rate == rate]
        if mine != theirs:
            faults.append(f"{rate} rows differ from the released table at an unchanged clock")
    return faults


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grade", choices=sorted(GRADES), default="release")
    parser.add_argument("--write", type=Path, help="reStructuredText table to write")
    args = parser.parse_args(argv)
    grade = args.grade
    if grade != "release":
        print(f"grade {grade}: " + ", ".join(f"{rate} {GRADES[grade][rate] / 1e9:.3f} GHz"
                                             for rate in RATES))

    for rate in RATES:
        for lifts in ((24, 0), (P_GAIN_LIFT, I_GAIN_LIFT)):
            top = ceiling(rate, *lifts, grade=grade)
            print(f"ceiling {rate} lifts {lifts}: bandwidth {top.bandwidth_hz:.4g} Hz,"
                  f" peaking {top.peaking_db:.3f} dB")

    entries = gain_table(grade)
    faults = []
    print("rate     Hz  GAIN_P    GAIN_I    mp     sp mi     si  bw(Hz)  peak(dB) zeta")
    for e in entries:
        p_word, i_word = e.gains.words()
        print(f"{e.rate:8s} {e.target_hz:2d}  0x{p_word:06X}  0x{i_word:06X}"
              f"  {e.gains.p_mantissa:5d}  {e.gains.p_shift:2d} {e.gains.i_mantissa:5d}"
              f"  {e.gains.i_shift:2d}  {e.bandwidth_hz:6.3f}  {e.peaking_db:.4f}"
              f"   {e.damping:.2f}")
        faults += check_entry(e)
    if grade != "release":
        faults += grade_report(entries)
    if args.write:
        args.write.write_text(rst_table(entries))
    for fault in faults:
        print("FAIL", fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
