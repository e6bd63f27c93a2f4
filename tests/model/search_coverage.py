#!/usr/bin/env python3
"""Header search coverage: is every start position tested, and how soon?"""

import argparse
import math
import sys

import numpy as np

from demod import INTERVAL, SOSF_LENGTH, pass_starts

INTERVAL_COUNTS = (415, 4)


# Schedule of the specification

def waits(lags, length):
    """Worst number of search frames from the start of a search to the pass
    that tests a header, and the positions that no pass ever tests.

    Frame f starts at symbol f (N + L) and runs passes at m P for m < M. A
    header at superframe position p lies at x = (p - f L) mod N within frame
    f, and pass m tests it when x lies in [m P, m P + L). As f goes on, x walks
    through every value of p's class modulo g = gcd(L, N), one step of -L a
    frame, and comes back after N / g frames. The worst wait for p is the
    longest stretch of that walk between values x that test p, plus the frame
    in which the search starts."""
    period = SOSF_LENGTH + lags
    g = math.gcd(lags, length)
    cycle = length // g
    inverse = pow(lags // g, -1, cycle)
    x = (np.arange(length // period)[:, None] * period + np.arange(lags)).ravel()
    worst = 0
    never = []
    for residue in range(g):
        steps = np.sort(((residue - x[x % g == residue]) % length) // g * inverse % cycle)
        if not steps.size:
            never.append(residue)
            continue
        worst = max(worst, int(max(np.diff(steps).max(initial=0), steps[0] + cycle - steps[-1])) + 1)
    positions = np.arange(length)
    return worst, np.flatnonzero(np.isin(positions % g, never))


# Any list of pass starts, superframe by superframe

def simulate(starts, lags, length, first, last):
    """Untested positions and worst wait over searches that start in
    superframes first to last, from a list of pass starts that runs on to at
    least superframe last + 1 + the wait."""
    starts = np.fromiter(starts, dtype=np.int64)
    count = int(starts.max()) // length + 1
    rows = np.zeros((count, length), dtype=bool)
    for j in range(lags):
        position = starts + j
        rows[starts // length, position % length] = True

    never = np.flatnonzero(~rows[first:last + 1].any(axis=0))
    next_hit = np.full(length, np.iinfo(np.int64).max // 2)
    worst = 0
    for s in range(count - 1, first - 1, -1):
        if s <= last:
            wait = next_hit - s
            tested = np.ones(length, dtype=bool)
            tested[never] = False
            worst = max(worst, int(wait[tested].max()))
        next_hit = np.where(rows[s], s, next_hit)
    if worst > count:
        raise RuntimeError("pass list too short for the wait")
    return never, worst + 1


def cross_check(lags, intervals):
    """The reduced count above against the model's pass list over a full
    cycle, N / gcd(L, N) frames, counted in frames of N + L symbols."""
    length = intervals * INTERVAL
    frame = length + lags
    cycle = length // math.gcd(lags, length)
    horizon = (2 * cycle + 2) * frame
    starts = np.fromiter(pass_starts(horizon, intervals, lags), dtype=np.int64)
    frames = int(starts.max()) // frame + 1
    hit = np.full((frames, length), False)
    for j in range(lags):
        hit[starts // frame, (starts + j) % length] = True
    never = np.flatnonzero(~hit[1:cycle + 1].any(axis=0))
    next_hit = np.full(length, 1 << 40)
    worst = 0
    for f in range(frames - 1, 0, -1):
        if f <= cycle:
            tested = np.ones(length, dtype=bool)
            tested[never] = False
            worst = max(worst, int((next_hit - f)[tested].max()))
        next_hit = np.where(hit[f], f, next_hit)
    return never, worst + 1


# Back to back

def back_to_back(lags, length):
    """Positions that passes running back to back from symbol 0 never test."""
    step = math.gcd(SOSF_LENGTH + lags, length)
    offset = np.arange(length) % step
    return int(np.count_nonzero(offset >= lags))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--back-to-back", action="store_true",
                        help="passes back to back with no regard to the superframe")
    args = parser.parse_args()

    failed = False
    differs = False
    if args.back_to_back:
        print(f"{'L':>3}" + "".join(f"  {f'{n} intervals':>16}" for n in INTERVAL_COUNTS))
        for lags in range(48, 81):
            cells = []
            for intervals in INTERVAL_COUNTS:
                never = back_to_back(lags, intervals * INTERVAL)
                failed |= never > 0
                cells.append(f"{never} never" if never else "all")
            print(f"{lags:>3}" + "".join(f"  {cell:>16}" for cell in cells))
    else:
        print(f"{'L':>3}" + "".join(f"  {f'{n} intervals':>16}" for n in INTERVAL_COUNTS) + "  model at 4")
        for lags in range(48, 81):
            cells = []
            for intervals in INTERVAL_COUNTS:
                length = intervals * INTERVAL
                worst, never = waits(lags, length)
                failed |= never.size > 0
                cells.append(f"{never.size} never" if never.size else f"{worst} frames")

            # 4 intervals once more, from the model's own pass list
            simulated, simulated_worst = cross_check(lags, INTERVAL_COUNTS[1])
            agree = (simulated_worst, simulated.tolist()) == (worst, never.tolist())
            differs |= not agree
            cells.append("agrees" if agree else f"differs: {simulated_worst} frames, {simulated.size} never")
            print(f"{lags:>3}" + "".join(f"  {cell:>16}" for cell in cells[:2]) + f"  {cells[2]}")

    if differs:
        print("FAIL: the reduced count and the model's pass list differ")
    if failed:
        print("FAIL: some start positions are never tested")
    if failed or differs:
        sys.exit(1)
    print("PASS: every start position is tested, within the number of search frames (N + L symbols) shown")


if __name__ == "__main__":
    main()
