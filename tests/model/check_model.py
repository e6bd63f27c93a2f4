#!/usr/bin/env python3
"""Runs every bench case through the model and checks what each must show."""

import argparse
import pathlib
import sys

import numpy as np

import make_cases
from demod import DWELL_END, FIELD, FIRST, INTERVAL, PILOT, FrontEnd, clock_stop_outcome
from stimulus import RELEASE_END

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
SETTLED = 300
RING_WORDS = 1536
RECORDS = 8
CYCLES_PER_SYMBOL = 2 * 1.0625
CYCLES_PER_WORD = 3 * CYCLES_PER_SYMBOL
RECORD_MARGIN = 10
READ_OUT = 500
TIMING_EVM_DB = -18.0
OUTPUT_EVM_DB = -15.0
WORDS_PER_INTERVAL = INTERVAL // 3
LOWER_LIMIT = -(1 << 21)
CLAMP_UPDATES = 1000
QUEUE_SAFE_V = 1 << 19
OUTCOMES = ("no fault while stopped", "overflow of the running lane", "dead lane")

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def timing_evm(samples, sent, loop_gain, offset=0):
    """Worst EVM over 100-symbol blocks after the loop has had SETTLED symbols,
    each block with its own gain and phase, in dB. Sent symbol t is expected
    near stream symbol t + offset."""
    front = FrontEnd(loop_gain & 0x1F, loop_gain >> 8).run(*samples)
    received = np.array(front["i"][offset:]) + 1j * np.array(front["q"][offset:])
    worst = None
    for shift in range(-2, 3):
        blocks = []
        for start in range(SETTLED, len(received) - 100, 100):
            if start + shift < 0:
                continue
            r = received[start:start + 100]
            s = sent[start + shift:start + shift + 100]
            gain = np.vdot(s, r) / np.vdot(s, s)
            blocks.append(np.mean(np.abs(r - gain * s) ** 2) / np.mean(np.abs(gain * s) ** 2))
        figure = 10 * np.log10(max(blocks))
        worst = figure if worst is None else min(worst, figure)
    return worst


def unpack(word):
    symbols = []
    for slot in range(3):
        i = (word >> (20 * slot + 10)) & 0x3FF
        q = (word >> (20 * slot)) & 0x3FF
        symbols.append(complex(i - 1024 if i >= 512 else i, q - 1024 if q >= 512 else q))
    return symbols


def output_evm(words):
    """EVM of the derotated symbols against the nearest QPSK point, in dB."""
    symbols = np.array([symbol for word in words for symbol in unpack(word)])
    scale = np.mean(np.abs(symbols.real) + np.abs(symbols.imag)) / 2
    ideal = scale * (np.sign(symbols.real) + 1j * np.sign(symbols.imag))
    return 10 * np.log10(np.mean(np.abs(symbols - ideal) ** 2) / np.mean(np.abs(ideal) ** 2))


def check_block(name, number, words, marks, readable):
    label = f"{name} dwell {number}"
    check(0 < readable < len(words), f"{label}: {len(words)} words, {readable} read before the dwell closed")
    if not words:
        return
    check(words[0] & FIRST and words[0] & PILOT and not any(word & FIRST for word in words[1:]),
          f"{label}: first-word flag on the first word only, which opens a pilot field")
    pilots = sum(1 for word in words if word & PILOT)
    check(pilots % (FIELD // 3) == 0, f"{label}: pilot words come in whole fields ({pilots})")
    ends = [index for index, word in enumerate(words) if word & DWELL_END]
    check(ends == [len(words) - 1], f"{label}: dwell-end flag on the last word only")
    check(readable % WORDS_PER_INTERVAL == 0, f"{label}: whole intervals read before the close")
    figure = output_evm(words)
    check(figure < OUTPUT_EVM_DB, f"{label}: derotated symbols {figure:.1f} dB from QPSK")


def symbol_rate(run):
    """Output symbols per microsecond of lane time over the workload's intervals."""
    result = run.stream(run.segments[0])
    (dwell,) = result["dwells"]
    ready = [dwell.ready_symbol(index) for index in range(dwell.intervals)]
    ready = [symbol for symbol in ready if symbol is not None]
    steps = result["front"]["step"]
    span = steps[ready[-1]] - steps[ready[0]]
    return 1000.0 * (len(ready) - 1) * INTERVAL / span, len(ready)


def ring_slack(run):
    """Free ring slots when each sym_ready stall starts, and the words that
    arrive during it at the nominal rate.

    The intervals that became readable at least READ_OUT symbols before the
    stall count as read, and the rest as still held, so the free figure is
    the lowest that the design can see."""
    result = run.stream(run.segments[0])
    (dwell,) = result["dwells"]
    steps = result["front"]["step"]
    figures = []
    for kind, sample, _, cycles in run.events:
        if kind != make_cases.READY_LOW:
            continue
        symbol = next(t for t, step in enumerate(steps) if step + 2 >= sample)
        written = sum(1 for word in dwell.words if word["t"] + 2 <= symbol)
        read = sum(1 for word in dwell.words
                   if dwell.ready_symbol(word["index"]) is not None
                   and dwell.ready_symbol(word["index"]) <= symbol - READ_OUT)
        figures.append((cycles, RING_WORDS - written + read, cycles / CYCLES_PER_WORD))
    return figures


def record_fill(run):
    """Records waiting and free ring slots at each interval start during the
    sym_ready trickle, by the drop rule, with one word leaving every
    TRICKLE_PERIOD cycles while its interval is readable.

    As in ring_slack, the intervals that became readable at least READ_OUT
    symbols before the trickle count as read, and the rest as held."""
    result = run.stream(run.segments[0])
    (dwell,) = result["dwells"]
    steps = result["front"]["step"]
    sample, cycles = next((event[1], event[3]) for event in run.events if event[0] == make_cases.READY_TRICKLE)
    start = next(t for t, step in enumerate(steps) if step + 2 >= sample)
    end = start + cycles / CYCLES_PER_SYMBOL
    spacing = make_cases.TRICKLE_PERIOD / CYCLES_PER_SYMBOL

    records = []  # [interval, kept words, words read]
    used = 0
    dropping = False
    leave = start
    figures = []
    for word in dwell.words:
        t = word["t"] + 2
        if t < start:
            ready = dwell.ready_symbol(word["index"])
            if ready is None or ready > start - READ_OUT:
                if not records or records[-1][0] != word["index"]:
                    records.append([word["index"], 0, 0])
                records[-1][1] += 1
                used += 1
            continue
        if t >= end:
            break

        # words that leave before this one arrives
        while leave <= t:
            if records:
                head = records[0]
                ready = dwell.ready_symbol(head[0])
                if ready is not None and ready <= leave and head[2] < head[1]:
                    head[2] += 1
                    used -= 1
                if head[2] == head[1] and (len(records) > 1 or head[0] != word["index"]):
                    records.pop(0)
            leave += spacing

        if word["j"] == 0:
            figures.append((word["index"], len(records), RING_WORDS - used))
            dropping = len(records) == RECORDS or used == RING_WORDS
            if not dropping:
                records.append([word["index"], 0, 0])
        elif used == RING_WORDS:
            dropping = True
        if not dropping:
            records[-1][1] += 1
            used += 1
    return figures


def clock_stops(name, run):
    """Each clock stop names the outcome that the model gives for it, after a whole word."""
    for kind, sample, segment, argument in run.events:
        if kind != make_cases.CLOCK_STOP:
            continue
        cycles = argument & 0xFF
        lanes = (argument >> 8) & 3
        outcome = argument >> 12
        check(outcome == clock_stop_outcome(lanes, cycles, make_cases.core_ns) and (sample + 1) % 2 == 0,
              f"{name}: segment {segment} ends after sample {sample} with clocks {lanes} stopped for {cycles} "
              f"cycles: {OUTCOMES[outcome]}")


def loop_limit(name, run):
    """The loop reaches its lower limit, stays there, never goes near the
    upper one, and settles on the QPSK that follows, which locks."""
    segment, drive, offset, header = run.clamp
    samples = run.segments[segment]
    front = FrontEnd(run.loop_gain & 0x1F, run.loop_gain >> 8).run(*samples)
    longest = 0
    current = 0
    first = None
    last = None
    for index, (acc, v) in enumerate(zip(front["acc"], front["v"])):
        current = current + 1 if acc == LOWER_LIMIT and v == LOWER_LIMIT else 0
        if current == 1 and first is None:
            first = index
        if current > 0:
            last = index
        longest = max(longest, current)
    label = f"{name} segment {segment}"
    check(longest >= CLAMP_UPDATES,
          f"{label}: integrator and v at -2^21 for {longest} strobes in a row, from strobe {first} "
          f"(sample {front['step'][first] if first is not None else None})")
    check(max(front["v"]) <= QUEUE_SAFE_V, f"{label}: v at most {max(front['v'])}, so W never exceeds 17/32")
    check(run.symbols[segment] == list(zip(front["i"], front["q"])),
          f"{label}: symbol trace of {len(run.symbols[segment])} symbols")
    back = next((index for index, step in enumerate(front["step"]) if step >= drive), None)
    check(back is not None and abs(front["acc"][back]) <= RELEASE_END,
          f"{label}: integrator at {front['acc'][back] if back is not None else None} when the QPSK starts at "
          f"sample {drive}")
    figure = timing_evm(samples, run.transmitted[segment], run.loop_gain, offset)
    check(figure < TIMING_EVM_DB, f"{label}: QPSK symbols after {SETTLED}: worst {figure:.1f} dB")
    check(last is not None and header > last,
          f"{label}: lock at stream symbol {header}, after the last strobe at the limit ({last})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lags", type=int, default=64)
    parser.add_argument("--cases", default=str(CASES), help="folder of the runs to compare")
    parser.add_argument("--design", default=make_cases.DESIGN, help="design file that gives the core period")
    args = parser.parse_args()
    make_cases.use_design(args.design)

    for make in make_cases.RUNS:
        name = make.__name__
        try:
            run = make(args.lags)
        except RuntimeError as error:
            check(False, f"{name}: {error}")
            continue
        check(True, f"{name}: lock at the placed headers {run.headers}")
        check(not any(entry[0] == "lost" for log in run.logs for entry in log), f"{name}: lock never lost")

        # vectors on disk
        folder = pathlib.Path(args.cases) / name
        files = make_cases.case_files(run)
        on_disk = sorted(path.name for path in folder.glob("*")) if folder.is_dir() else []
        check(on_disk == sorted(files), f"{name}: files {on_disk}")
        for file_name, text in files.items():
            path = folder / file_name
            check(path.is_file() and path.read_text() == text, f"{name}: {file_name} matches the model")
            check(len(text) < 1 << 20, f"{name}: {file_name} is {len(text)} bytes")

        # timing loop
        for index, (samples, sent) in enumerate(zip(run.segments, run.transmitted)):
            if run.clamp is not None and index == run.clamp[0]:
                loop_limit(name, run)
                continue
            if len(samples[0]) < 2 * (SETTLED + 100):
                print(f"skip  {name}: segment {index} holds {len(samples[0])} samples, too few to measure the loop")
                continue
            figure = timing_evm(samples, sent, run.loop_gain)
            check(figure < TIMING_EVM_DB, f"{name}: segment {index} symbols after {SETTLED}: worst {figure:.1f} dB")

        for number, (words, marks, readable) in enumerate(run.blocks):
            check_block(name, number, words, marks, readable)

        # detector margins
        passes = [entry for log in run.logs for entry in log if entry[0] in ("lock", "miss")]
        locked = min((entry[3] for entry in passes if entry[0] == "lock"), default=None)
        missed = max(entry[3] for entry in passes if entry[0] == "miss")
        check(missed < make_cases.THRESHOLD and (locked is None) == (not run.headers)
              and (locked is None or make_cases.THRESHOLD <= locked),
              f"{name}: pass peaks {missed} without a header, {locked} at a header, threshold {make_cases.THRESHOLD}")

        clock_stops(name, run)

        check(run.loop_gain == make_cases.LOOP_GAIN, f"{name}: LOOP_GAIN {run.loop_gain:#06x}, its reset value")

        if name == "backpressure":
            figures = ring_slack(run)
            check([cycles for cycles, _, _ in figures] == [make_cases.SHORT_STALL, make_cases.LONG_STALL],
                  f"{name}: stalls of {[cycles for cycles, _, _ in figures]} cycles")
            for cycles, free, arriving in figures:
                drops = cycles == make_cases.LONG_STALL
                check((arriving > free) == drops,
                      f"{name}: {cycles}-cycle stall, {free} free slots, {arriving:.0f} words arrive, "
                      + ("must drop" if drops else "must not drop"))

        if name == "record_limit":
            figures = record_fill(run)
            for index, waiting, free in figures:
                print(f"      interval {index} starts with {waiting} records waiting and {free} free ring slots")
            limited = [(index, free) for index, waiting, free in figures if waiting == RECORDS and free >= RECORD_MARGIN]
            check(bool(limited), f"{name}: an interval finds {RECORDS} records waiting and at least {RECORD_MARGIN} "
                  f"free ring slots, so only the record limit drops it ({limited})")

        if name == "workload":
            rate, intervals = symbol_rate(run)
            check(intervals >= 4 and abs(rate - 500) < 5,
                  f"{name}: {rate:.1f} Msym/s over {intervals} intervals of output")

    print(f"{len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
