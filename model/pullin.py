"""Update-level pull-in runs of the closed loop, with exact fast-forward.

Runs of constant correction are skipped in one step when the shifts make P and
J exact multiples of E (p_shift <= p_lift, i_shift <= i_lift): E is then a
difference of floors of linear functions of the update index, and the sum of E
that feeds the integrator is a floor sum. A run is only skipped where bounds
prove that Q, the lock class of E and the anti-windup state cannot change.
"""

import argparse
import sys
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass
from functools import partial
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
    __package__ = "model"

from .loop import E_MAX, E_MIN, I_MAX, I_MIN, MASK32, LoopConfig, Receiver
from .params import (GRADES, INTERVAL, Q_LIMIT, RATES, STEP_MAX, STEP_MIN,
                     WINDUP_LIMIT)

TAIL = 1024


def floor_sum(n, m, a, b):
    """Sum of floor((a*i + b) / m) for i in 0..n-1, with a, b >= 0."""
    total = 0
    while True:
        if a >= m:
            total += (n - 1) * n // 2 * (a // m)
            a %= m
        if b >= m:
            total += n * (b // m)
            b %= m
        y_max = a * n + b
        if y_max < m:
            return total
        n, b = divmod(y_max, m)
        m, a = a, m


@dataclass
class PullInResult:
    rate: str
    ppb: int
    updates: int
    lock_update: int
    max_abs_error: int
    max_abs_change: int
    error_saturated: bool
    final_q: int
    needed_q: int
    final_ppm_error: float
    skipped: int
    loop_seconds: float
    state: tuple


def pull_in(cfg, rate, ppb, max_updates, fast=True, start=0x1234_5678,
            close_at=1, stop_after_lock=64, grade="release"):
    s_nom = cfg.nominal
    mp, sp = cfg.gains.p_mantissa, cfg.gains.p_shift
    mi, si = cfg.gains.i_mantissa, cfg.gains.i_shift
    pl, il = cfg.p_lift, cfg.i_lift
    thresh, count = cfg.lock_thresh, cfg.lock_count
    fast = fast and sp <= pl and si <= il
    kp = mp << (pl - sp) if fast else 0
    ki = mi << (il - si) if fast else 0
    den = Receiver.DEN
    scale = den << 16
    r_num = start * den
    r_inc = s_nom * (10 ** 9 + ppb)
    before, after = 32 * 769, 32 * 255
    position = 0
    current = s_nom
    error = integ = prev = q = 0
    r_last = n_last = 0
    run = 0
    lock_update = -1
    max_error = max_change = 0
    saturated = False
    tail = []
    skipped = 0
    block = 64
    cooldown = wait = 0
    u = 0
    while u < max_updates:
        if wait:
            wait -= 1
        elif fast and u > close_at:
            stride = 32 * INTERVAL * current
            slope = r_inc * 65536 - stride * den
            base = (error - r_last + n_last) * scale
            c0 = base + r_num * 65536 - position * den
            low = -WINDUP_LIMIT if q == -Q_LIMIT else max(q << 64, -WINDUP_LIMIT)
            high = WINDUP_LIMIT if q == Q_LIMIT else min(((q + 1) << 64) - 1, WINDUP_LIMIT)
            if q == -Q_LIMIT or q == Q_LIMIT:
                low = high = None
            below = abs(error) <= thresh
            k = min(block * 4, max_updates - u)
            while k >= 8:
                if _block_holds(k, c0, slope, scale, kp, ki, integ, low, high,
                                thresh, below, run, count):
                    break
                k //= 2
            if k >= 8:
                block = k
                r_end = (r_num + (k - 1) * r_inc) // den
                n_end = (position + (k - 1) * stride) >> 16
                sum_r = floor_sum(k, den, r_inc, r_num)
                sum_n = floor_sum(k, 65536, stride, position)
                offset = error - r_last + n_last
                first = offset + r_num // den - (position >> 16)
                error = offset + r_end - n_end
                integ += ki * (k * offset + sum_r - sum_n)
                check = (kp * error + integ) >> 64
                if check != q:
                    raise AssertionError("fast-forward changed Q")
                max_error = max(max_error, abs(first), abs(error))
                max_change = max(max_change, abs(slope) // scale + 2)
                r_last, n_last = r_end, n_end
                prev = (r_end - n_end) & MASK32
                r_num += k * r_inc
                position += k * stride
                skipped += k
                if below:
                    if run < count and run + k >= count:
                        lock_update = u + count - run - 1
                    run = min(run + k, count)
                else:
                    run = 0
                    lock_update = -1
                    tail = []
                u += k
                if lock_update >= 0 and u - 1 - lock_update >= stop_after_lock:
                    tail.extend([current] * min(k, TAIL - len(tail)))
                    if len(tail) >= TAIL:
                        break
                cooldown = 0
                continue
            block = 8
            cooldown = min(2 * cooldown + 1, 4096)
            wait = cooldown

        r_full = r_num // den
        n_full = position >> 16
        diff = (r_full - n_full) & MASK32
        r_num += r_inc
        if u < close_at:
            error = integ = q = 0
            run = 0
        else:
            change = (diff - prev) & MASK32
            if change >> 31:
                change -= 1 << 32
            if change > max_change or -change > max_change:
                max_change = abs(change)
            error += change
            if error > E_MAX or error < E_MIN:
                saturated = True
                error = E_MAX if error > 0 else E_MIN
            p = ((error * mp) << pl) >> sp
            j = ((error * mi) << il) >> si
            total = p + integ + j
            if not ((total > WINDUP_LIMIT and j > 0) or (total < -WINDUP_LIMIT and j < 0)):
                integ += j
                if integ > I_MAX:
                    integ = I_MAX
                elif integ < I_MIN:
                    integ = I_MIN
            q = (p + integ) >> 64
            if q > Q_LIMIT:
                q = Q_LIMIT
            elif q < -Q_LIMIT:
                q = -Q_LIMIT
            if error > max_error or -error > max_error:
                max_error = abs(error)
            if error > thresh or -error > thresh:
                run = 0
            elif run < count:
                run += 1
        prev = diff
        r_last, n_last = r_full, n_full
        step = s_nom + ((s_nom * q) >> 32)
        if step > STEP_MAX:
            step = STEP_MAX
        elif step < STEP_MIN:
            step = STEP_MIN
        position += before * current + after * step
        current = step
        if run >= count:
            if lock_update < 0:
                lock_update = u
            if u - lock_update >= stop_after_lock:
                tail.append(step)
                if len(tail) >= TAIL:
                    u += 1
                    break
        else:
            lock_update = -1
            tail = []
        u += 1

    want = 1.0 + ppb * 1e-9
    mean_step = sum(tail) / len(tail) if tail else float(current)
    ppm = (mean_step / s_nom / want - 1.0) * 1e6
    needed = round(ppb * 1e-9 * 2 ** 32)
    seconds = u * INTERVAL / GRADES[grade][rate]
    return PullInResult(rate, ppb, u, lock_update, max_error, max_change,
                        saturated, q, needed, ppm, skipped, seconds,
                        (error, integ, prev, q, position, r_num, run))


def _block_holds(k, c0, slope, scale, kp, ki, integ, low, high, thresh,
                 below, run, count):
    """True when updates 0..k-1 of a run keep Q, the lock class and no wind-up.

    E(j) lies strictly within one unit of (c0 + slope*j) / scale.
    """
    last = k - 1
    ends = (0, last)
    # lock class and saturation of E
    for j in ends:
        lin = c0 + slope * j
        if below:
            if lin - scale < -thresh * scale or lin + scale > thresh * scale:
                return False
        elif -thresh * scale <= lin + scale and lin - scale <= thresh * scale:
            return False
        if abs(lin) + scale >= E_MAX * scale:
            return False
    if not below and (c0 > 0) != (c0 + slope * last > 0):
        return False
    if low is None:
        return False
    # V(j) = kp*E(j) + integ + ki*sum(E(0..j)), scaled by 2*scale
    points = {0, last}
    if ki and slope:
        vertex = -(2 * kp * slope + ki * (2 * c0 + slope)) / (ki * slope * 2.0)
        for j in (int(vertex) - 1, int(vertex), int(vertex) + 1):
            if 0 < j < last:
                points.add(j)
    for j in points:
        linear = 2 * (kp * (c0 + slope * j) + integ * scale) + ki * (2 * (j + 1) * c0 + slope * j * (j + 1))
        margin = 2 * scale * (kp + ki * (j + 1))
        if linear - margin < 2 * scale * low or linear + margin > 2 * scale * high:
            return False
    # integrator range
    for j in (0, last):
        value = 2 * integ * scale + ki * (2 * (j + 1) * c0 + slope * j * (j + 1))
        if abs(value) + 2 * scale * ki * (j + 1) >= 2 * scale * I_MAX:
            return False
    return True


CASES = [(rate, hz, ppm) for hz in (1, 10) for rate in RATES for ppm in (100, -100)]


def run_case(case, max_seconds=600.0, grade="release"):
    from .analysis import table_gains
    rate, hz, ppm = case
    cfg = LoopConfig(gains=table_gains(rate, hz, grade))
    limit = int(max_seconds * GRADES[grade][rate] / INTERVAL)
    return hz, pull_in(cfg, rate, ppm * 1000, limit, grade=grade)


def failures(hz, result):
    """Faults of a pull-in result against the R2 criteria."""
    faults = []
    tag = f"{result.rate} {hz} Hz {result.ppb / 1000:+.0f} ppm"
    if result.error_saturated:
        faults.append(f"{tag}: E saturated")
    if result.max_abs_change >= 1 << 31:
        faults.append(f"{tag}: phase change wrapped")
    if result.lock_update < 0:
        faults.append(f"{tag}: no lock")
    if abs(result.final_q) < 0.99 * abs(result.needed_q):
        faults.append(f"{tag}: Q {result.final_q} short of {result.needed_q}")
    if not abs(result.final_ppm_error) < 1.0:
        faults.append(f"{tag}: frequency error {result.final_ppm_error} ppm")
    return faults


def main(argv=None):
    parser = argparse.ArgumentParser(description="pull-in at 1 and 10 Hz, both rates, +-100 ppm")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--grade", choices=sorted(GRADES), default="release")
    args = parser.parse_args(argv)
    clocks = GRADES[args.grade]
    if args.grade != "release":
        print(f"grade {args.grade}: " + ", ".join(f"{rate} {clocks[rate] / 1e9:.3f} GHz"
                                                  for rate in RATES))
    faults = []
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for hz, r in pool.map(partial(run_case, grade=args.grade), CASES):
            print(f"{r.rate:8s} {hz:2d} Hz {r.ppb / 1000:+5.0f} ppm: lock at update {r.lock_update}"
                  f" ({r.lock_update * INTERVAL / clocks[r.rate]:.2f} s),"
                  f" ran {r.updates} updates ({r.loop_seconds:.2f} s),"
                  f" max |E| {r.max_abs_error / 65536:.0f} samples,"
                  f" Q {r.final_q} (needed {r.needed_q}), error {r.final_ppm_error:+.5f} ppm,"
                  f" skipped {100.0 * r.skipped / r.updates:.1f}%")
            faults += failures(hz, r)
    for fault in faults:
        print("FAIL", fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
