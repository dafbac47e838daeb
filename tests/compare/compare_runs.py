#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import subprocess
import sys

VERDICTS = {"bench": "BENCH PASS", "latency": "LATENCY PASS"}


def run_one(binary, args, log, trace, timeout):
    command = [str(binary), f"+trace={trace}"] + args
    trace.unlink(missing_ok=True)
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except OSError as error:
            return f"cannot start: {error}"
    return result.returncode


def read_lines(path):
    try:
        return path.read_text().splitlines()
    except OSError:
        return None


def check_run(side, log, trace, status):
    if isinstance(status, str):
        return f"{side} {status}", None
    lines = read_lines(trace)
    if lines is None:
        return f"{side} wrote no trace", None
    if not lines or not lines[-1].startswith("end "):
        return f"{side} did not complete (exit {status})", None
    if status != 0:
        return f"{side} exit {status}", None
    verdicts = [line for line in (read_lines(log) or []) if not line.startswith("- ")]
    return None, verdicts[-1] if verdicts else "empty log"


def first_difference(reference, candidate):
    for number, (left, right) in enumerate(zip(reference, candidate), 1):
        if left != right:
            return number, left, right
    if len(reference) != len(candidate):
        number = min(len(reference), len(candidate)) + 1
        left = reference[number - 1] if number <= len(reference) else "(none)"
        right = candidate[number - 1] if number <= len(candidate) else "(none)"
        return number, left, right
    return None


def summary(lines):
    beats = sum(1 for line in lines if " out " in line)
    accesses = sum(1 for line in lines if " apb " in line)
    return f"{beats} beats out, {accesses} APB accesses, {lines[-2]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, type=pathlib.Path)
    parser.add_argument("--candidate", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--tests", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--expect-difference", action="store_true")
    parser.add_argument("--beats-only", default="",
                        help="runs compared by their output beats alone, in order and without times")
    options = parser.parse_args()

    # RUNS
    runs = [(test, "bench", [f"+test={test}"]) for test in options.tests.split()]
    runs.append(("latency", "latency", []))
    binaries = {
        "bench": "bench/Vsge_compare_tb",
        "latency": "latency/Vsge_compare_tb",
    }
    sides = {"reference": options.reference, "candidate": options.candidate}
    for side, folder in sides.items():
        for binary in binaries.values():
            if not (folder / binary).is_file():
                print(f"missing {folder / binary}")
                return 2

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for name, kind, args in runs:
            for side, folder in sides.items():
                out = options.out / side
                out.mkdir(parents=True, exist_ok=True)
                log = out / f"{name}.log"
                trace = out / f"{name}.trace"
                arguments = args + [f"+period_ns={options.period}"]
                future = pool.submit(run_one, folder / binaries[kind], arguments, log, trace,
                                     options.timeout)
                jobs[(name, side)] = (future, log, trace)

    # COMPARISON
    broken = []
    differing = []
    for name, kind, _ in runs:
        problems = []
        traces = {}
        verdicts = {}
        for side in sides:
            future, log, trace = jobs[(name, side)]
            problem, verdicts[side] = check_run(side, log, trace, future.result())
            if problem:
                problems.append(problem)
            else:
                traces[side] = read_lines(trace)
        if not problems and verdicts["reference"] != VERDICTS[kind]:
            problems.append(f"reference ends with {verdicts['reference']}")
        if problems:
            print(f"{name:<12} FAILED     {'; '.join(problems)}")
            broken.append(name)
            continue
        summary_line = summary(traces["reference"])
        beats_only = name in options.beats_only.split()
        if beats_only:
            for side in sides:
                traces[side] = [line.split(" ", 2)[2] for line in traces[side] if " out " in line]
        traces["reference"].append(verdicts["reference"])
        traces["candidate"].append(verdicts["candidate"])
        difference = first_difference(traces["reference"], traces["candidate"])
        if difference is None:
            print(f"{name:<12} {'same beats' if beats_only else 'identical '} {summary_line}")
            continue
        number, left, right = difference
        print(f"{name:<12} DIFFERS    line {number}")
        print(f"{'':<12}   reference: {left[:120]}")
        print(f"{'':<12}   candidate: {right[:120]}")
        differing.append(name)

    print(f"{len(runs)} runs, {len(differing)} differ, {len(broken)} failed; traces in {options.out}")
    if broken:
        return 2
    if options.expect_difference:
        if differing:
            print("the planted change was caught")
            return 0
        print("the planted change was not caught")
        return 1
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
