#!/usr/bin/env python3
"""Replays upper_limit's stimulus on release 1.0's RTL and model, and passes when the symbol queue overflows."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

NAME = "loop_range_replay"
RUN = "upper_limit"
LANE_PPM = 500
RELEASE_1_0 = "39cf76d"
ROOT = pathlib.Path(__file__).resolve().parents[2]
OVERFLOW = "interpolator: symbol queue overflow"

# Event types in params.hex that the model run below follows
RESTART = 7
RATE_WINDOW = 10


class ReplayError(Exception):
    pass


def say(message):
    print(f"{NAME}: {message}", flush=True)


def data_lines(path):
    if not path.is_file():
        raise ReplayError(f"{path} is missing")
    return [line.strip() for line in path.read_text().split("\n") if line.strip() and not line.startswith("//")]


def signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def logged(command, log, timeout, step):
    """Runs a command from the top folder into its log, and returns its exit status and seconds."""
    start = time.time()
    try:
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n")
            handle.flush()
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ReplayError(f"{step} went past {timeout} s, see {log}")
    return result.returncode, time.time() - start


def check_release(rtl):
    """The RTL, unless another folder is given, must be release 1.0's as committed."""
    if shutil.which("git") is None:
        raise ReplayError("git is not installed, so the RTL and model cannot be matched to release 1.0")
    known = subprocess.run(["git", "-C", str(ROOT), "cat-file", "-e", RELEASE_1_0 + "^{commit}"],
                           capture_output=True, text=True)
    if known.returncode != 0:
        shallow = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--is-shallow-repository"],
                                 capture_output=True, text=True).stdout.strip() == "true"
        raise ReplayError(f"commit {RELEASE_1_0} (release 1.0) is not in this clone"
                          + (", which is shallow: run git fetch --unshallow" if shallow else "")
                          + "; the replay needs the history back to it")
    if rtl.resolve() != (ROOT / "rtl").resolve():
        return
    result = subprocess.run(["git", "-C", str(ROOT), "diff", "--quiet", RELEASE_1_0, "--", "rtl"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        detail = result.stderr.strip() or "it differs from it"
        raise ReplayError(f"rtl is not release 1.0's ({RELEASE_1_0}): {detail}")
    say(f"rtl matches release 1.0 ({RELEASE_1_0})")


def export_model(out):
    """Release 1.0's model as committed, since the working copy's has moved on since."""
    target = out / "release_1_0"
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", RELEASE_1_0, "tests/model"], capture_output=True)
    if archive.returncode != 0:
        raise ReplayError(f"git archive of release 1.0's model failed: {archive.stderr.decode().strip()}")
    unpack = subprocess.run(["tar", "-x", "-C", str(target)], input=archive.stdout, capture_output=True)
    model = target / "tests" / "model"
    if unpack.returncode != 0 or not (model / "make_cases.py").is_file():
        raise ReplayError(f"release 1.0's model could not be unpacked into {target}")
    say(f"release 1.0's model ({RELEASE_1_0}) unpacked into {model}")
    return model


def write_cases(source, cases, model):
    """Copies the stimulus and writes release 1.0's expected words for it."""
    sys.path.insert(0, str(model))
    import make_cases
    import numpy as np
    if pathlib.Path(make_cases.__file__).resolve().parent != model.resolve():
        raise ReplayError(f"the model was imported from {make_cases.__file__}, not from {model}")

    # Settings of the stimulus against the model's
    params = [int(value, 16) for value in data_lines(source / "params.hex")]
    if len(params) < 6:
        raise ReplayError(f"{source / 'params.hex'} holds {len(params)} words, fewer than 6")
    intervals, threshold, loop_gain, lags, segment_count, event_count = params[:6]
    events = [params[6 + 4 * i:10 + 4 * i] for i in range(event_count)]
    if len(params) != 6 + 4 * event_count:
        raise ReplayError(f"{source / 'params.hex'} holds {len(params)} words for {event_count} events")
    run = make_cases.Run(RUN, lags, 0)
    settings = {"intervals": (intervals, run.intervals), "threshold": (threshold, make_cases.THRESHOLD),
                "loop gain": (loop_gain, run.loop_gain)}
    for name, (stimulus, model) in settings.items():
        if stimulus != model:
            raise ReplayError(f"the stimulus sets {name} {stimulus:#x}, release 1.0's model {model:#x}")
    for kind, sample, segment, argument in events:
        if kind not in (RESTART, RATE_WINDOW):
            raise ReplayError(f"event type {kind} in segment {segment} has no rule in the replay's model run")

    # Stimulus files
    target = cases / RUN
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    shutil.copy(source / "params.hex", target)
    segments = []
    for index in range(segment_count):
        path = source / f"lanes_{index}.hex"
        words = [int(value, 16) for value in data_lines(path)]
        shutil.copy(path, target)
        segments.append((np.array([signed(word >> 12 & 0xFFF, 12) for word in words]),
                         np.array([signed(word & 0xFFF, 12) for word in words])))
    sequences = sorted(source.glob("seq_*.hex"))
    if not sequences:
        raise ReplayError(f"{source} holds no sequence file")
    for path in sequences:
        number = int(path.stem.split("_")[1])
        words = [int(value, 16) for value in data_lines(path)]
        if number not in run.sequences or words != run.sequences[number].bank_words():
            raise ReplayError(f"{path} is not sequence {number} of release 1.0's model")
        shutil.copy(path, target)

    # Release 1.0's model, one stream a segment, each ended by a converter restart
    origin = source.relative_to(ROOT) if source.is_relative_to(ROOT) else source
    lines = [f"// generated by eco/loop_range/replay.py: release 1.0's model on {RUN}'s stimulus from {origin}"]
    blocks = []
    for index, segment in enumerate(segments):
        result = run.stream(segment, end="restart")
        v = result["front"]["v"]
        highest = max(v)
        locks = [entry[2] for entry in result["log"] if entry[0] == "lock"]
        note = (f"segment {index}: {len(segment[0])} samples, {len(v)} strobes, v up to {highest} "
                f"(W {0.5 + highest / (1 << 24):.5f}) on {v.count(highest)} strobes, locks at stream symbols {locks}")
        say(f"release 1.0 model, {note}")
        lines.append(f"// {note}")
        if len(result["dwells"]) > 1:
            raise ReplayError(f"segment {index} opens {len(result['dwells'])} dwells, "
                              f"and the replay writes one block a segment")
        if not result["dwells"]:
            continue
        words = result["dwells"][0].output()
        early = run.stream(make_cases.trimmed(segment), end="restart")["dwells"]
        if len(early) != 1 or not make_cases.same_prefix(early[0].output(), words):
            raise ReplayError(f"segment {index}: the drained words depend on where the stream ends")
        blocks.append(["D"] + [f"{word:016x}" for word in words] + [f"C {len(early[0].output()) - 1}"])
    for block in blocks:
        lines += block
    (target / "expected.hex").write_text("\n".join(lines) + "\n")
    say(f"{segment_count} segments, {event_count} events and {len(blocks)} dwell blocks written to {target}")


def build(rtl, source, models, out, timeout):
    """The patched testbench on the given RTL in Verilator, with the RTL's assertions on."""
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            raise ReplayError(f"{tool} is not installed")
    design = json.loads((ROOT / "design.json").read_text())
    bench = source / "tb"
    files = [models] + sorted((bench / "models").glob("*.sv"))
    files += [rtl / pathlib.Path(name).name for name in design["files"]]
    files.append(bench / "cygnus_demod_tb.sv")
    for path in files:
        if not path.is_file():
            raise ReplayError(f"{path} is missing")

    objects = out / "obj"
    command = ["verilator", "--binary", "-j", "4", "--assert", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--top-module", "cygnus_demod_tb", "--Mdir", str(objects), "-o", "bench", f"-I{bench}"]
    command += [str(path) for path in files]
    log = out / "build.log"
    status, seconds = logged(command, log, timeout, "the build")
    if status != 0 or not (objects / "bench").is_file():
        raise ReplayError(f"the build failed with exit {status}, see {log}")
    say(f"testbench built on {rtl} in {seconds:.0f} s, see {log}")
    return objects / "bench"


def replay(binary, cases, out, timeout):
    """Runs upper_limit and returns the time and segment of the first overflow."""
    # Verilator stops at the first failed assertion by default. The error limit is raised so that the run
    # goes on to the testbench's own verdict, which shows whether the loss is seen at the ports.
    command = [str(binary), f"+test={RUN}", f"+lane_ppm={LANE_PPM}", f"+cases={cases}",
               "+verilator+error+limit+100000"]
    log = out / "run.log"
    status, seconds = logged(command, log, timeout, "the run")
    say(f"{RUN} ran in {seconds:.1f} s with exit {status}, see {log}")

    # Bench notes and the overflow
    notes = re.compile(rf"run {RUN}: .* errors in all|^BENCH (PASS|FAIL)|^FIGURE|converter restart|stimulus done")
    starts = []
    overflows = []
    finished = False
    for line in log.read_text().split("\n"):
        text = line.strip()
        found = re.match(r"([0-9.]+) ns +segment (\d+): \d+ samples from slot", text)
        if found:
            starts.append((float(found.group(1)), int(found.group(2))))
            say(f"  {text}")
        elif OVERFLOW in text and "Assertion failed" in text:
            overflows.append(text)
        elif notes.search(text):
            say(f"  {text}")
        if re.search(r"Verilog \$finish", text):
            finished = True

    if not finished:
        raise ReplayError(f"the run stopped before the testbench finished it (exit {status}), see {log}")
    if not overflows:
        raise ReplayError(f"the run ended without the overflow assertion ('{OVERFLOW}'), see {log}")

    # The segment is taken from the times, because the bench's notes and Verilator's messages may not
    # reach the log in the order of events.
    first = overflows[0]
    found = re.match(r"\[([0-9.]+) ns\]", first)
    if not found:
        raise ReplayError(f"cannot read the time of '{first}'")
    moment = float(found.group(1))
    segments = [number for start, number in starts if start <= moment]
    if not segments:
        raise ReplayError(f"the overflow at {moment} ns comes before the first segment")
    say(f"  {first}")
    say(f"  the assertion failed {len(overflows)} times in all")
    return f"{moment:.3f} ns", segments[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder, release 1.0's by default")
    parser.add_argument("--source", default=str(ROOT / "build" / "loop_range_src"),
                        help="patched copy with tb/ and tests/cases/")
    parser.add_argument("--models", default=str(ROOT / "build" / "checks" / "models" / "asap7_cells.v"),
                        help="the kit's cell models from scripts/sim_models.py")
    parser.add_argument("--out", default=str(ROOT / "build" / "loop_range_replay"))
    parser.add_argument("--build-timeout", type=int, default=1200)
    parser.add_argument("--run-timeout", type=int, default=300)
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl).absolute()
    source = pathlib.Path(args.source).absolute()
    out = pathlib.Path(args.out).absolute()
    try:
        out.mkdir(parents=True, exist_ok=True)
        check_release(rtl)
        model = export_model(out)
        write_cases(source / "tests" / "cases" / RUN, out / "cases", model)
        binary = build(rtl, source, pathlib.Path(args.models).absolute(), out, args.build_timeout)
        time_text, segment = replay(binary, out / "cases", out, args.run_timeout)
    except ReplayError as error:
        print(f"FAIL {NAME}: {error}")
        return 1
    except Exception as error:
        print(f"FAIL {NAME}: {type(error).__name__}: {error}")
        return 1
    print(f"PASS {NAME}: symbol queue overflow at {time_text} in segment {segment} of {RUN} "
          f"(+lane_ppm={LANE_PPM}), RTL {rtl}, model {model}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
