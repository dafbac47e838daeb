#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "tests" / "compare"))
from compare_runs import check_run, read_lines, run_one  # noqa: E402

VERDICTS = {"bench": "BENCH PASS", "latency": "LATENCY PASS"}
ID_BEFORE = 0x5C6E0101
ID_AFTER = 0x5C6E0103
LAST_REGISTER = 0x02C
APB_LINE = re.compile(r"pclk (\d+) apb (read |write) ([0-9a-f]{3}) ready (\S) pslverr (\S) data ([0-9a-fx]{8})$")


def allowed(reference, candidate):
    """The kind of an allowed difference between two trace lines, else None."""
    left = APB_LINE.match(reference)
    right = APB_LINE.match(candidate)
    if not left or not right or left.group(1, 2, 3, 4) != right.group(1, 2, 3, 4):
        return None
    kind, address = left.group(2), int(left.group(3), 16) & 0xFFC
    before = (left.group(5), left.group(6))
    after = (right.group(5), right.group(6))
    if address == 0 and kind == "read " and before == ("0", f"{ID_BEFORE:08x}") \
            and after == ("0", f"{ID_AFTER:08x}"):
        return "ID"
    if address > LAST_REGISTER and before == ("0", "00000000") and after == ("1", "00000000"):
        return "unmapped"
    return None


def compare(reference, candidate):
    """Counts of allowed differences, and the first other one as (line, left, right)."""
    counts = {"ID": 0, "unmapped": 0}
    for number, (left, right) in enumerate(zip(reference, candidate), 1):
        if left == right:
            continue
        kind = allowed(left, right)
        if kind is None:
            return counts, (number, left, right)
        counts[kind] += 1
    if len(reference) != len(candidate):
        number = min(len(reference), len(candidate)) + 1
        left = reference[number - 1] if number <= len(reference) else "(none)"
        right = candidate[number - 1] if number <= len(candidate) else "(none)"
        return counts, (number, left, right)
    return counts, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, type=pathlib.Path)
    parser.add_argument("--candidate", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--tests", required=True)
    parser.add_argument("--new-tests", default="")
    parser.add_argument("--period", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--expect-difference", action="store_true")
    options = parser.parse_args()

    # RUNS
    # name, kind, plusargs, reference binary, candidate binary, reference verdict
    runs = [(test, "bench", [f"+test={test}"], "bench", "bench", "BENCH PASS")
            for test in options.tests.split()]
    runs += [(test, "bench", [f"+test={test}"], "new_bench", "bench", "BENCH FAIL")
             for test in options.new_tests.split()]
    runs.append(("latency", "latency", [], "latency", "latency", "LATENCY PASS"))
    sides = {"reference": options.reference, "candidate": options.candidate}
    for name, _, _, reference_binary, candidate_binary, _ in runs:
        for side, binary in (("reference", reference_binary), ("candidate", candidate_binary)):
            path = sides[side] / binary / "Vsge_compare_tb"
            if not path.is_file():
                print(f"missing {path}")
                return 2

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for name, _, args, reference_binary, candidate_binary, _ in runs:
            for side, binary in (("reference", reference_binary), ("candidate", candidate_binary)):
                out = options.out / side
                out.mkdir(parents=True, exist_ok=True)
                log = out / f"{name}.log"
                trace = out / f"{name}.trace"
                arguments = args + [f"+period_ns={options.period}"]
                future = pool.submit(run_one, sides[side] / binary / "Vsge_compare_tb", arguments,
                                     log, trace, options.timeout)
                jobs[(name, side)] = (future, log, trace)

    # COMPARISON
    # The reference verdict is judged on its own: the patched bench's new runs must fail on
    # the reference RTL. The candidate's verdict must be the pass line of its kind.
    broken = []
    differing = []
    for name, kind, _, _, _, reference_verdict in runs:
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
        if not problems and verdicts["reference"] != reference_verdict:
            problems.append(f"reference ends with {verdicts['reference']}, expected {reference_verdict}")
        if problems:
            print(f"{name:<12} FAILED     {'; '.join(problems)}")
            broken.append(name)
            continue
        traces["candidate"].append(verdicts["candidate"])
        traces["reference"].append(VERDICTS[kind])
        counts, difference = compare(traces["reference"], traces["candidate"])
        beats = sum(1 for line in traces["reference"] if " out " in line)
        accesses = sum(1 for line in traces["reference"] if " apb " in line)
        figures = (f"{beats} beats out, {accesses} APB accesses ({counts['ID']} ID reads, "
                   f"{counts['unmapped']} unmapped differ), {traces['reference'][-2]}")
        if difference is None:
            print(f"{name:<12} same       {figures}")
            continue
        number, left, right = difference
        print(f"{name:<12} DIFFERS    line {number}")
        print(f"{'':<12}   reference: {left[:120]}")
        print(f"{'':<12}   candidate: {right[:120]}")
        differing.append(name)

    print(f"{len(runs)} runs, {len(differing)} differ beyond ID and unmapped accesses, "
          f"{len(broken)} failed; traces in {options.out}")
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
