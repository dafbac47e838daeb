#!/usr/bin/env python3
import argparse
import os
import sys

SUMMARY_FIELDS = ["mode", "corner", "check", "wns_ps", "tns_ps", "failing"]


def read_rows(paths, width):
    rows = []
    for path in paths:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= width:
                rows.append(fields)
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
             for line in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the timing sessions")
    parser.add_argument("--sessions", required=True, help="MODE_CORNER names that must all be there")
    parser.add_argument("--inputs", required=True, help="file naming the netlists and parasitics read")
    args = parser.parse_args()

    failures = []
    sessions = args.sessions.split()
    for session in sessions:
        for suffix in ("summary", "segments", "paths"):
            path = os.path.join(args.dir, f"{session}.{suffix}")
            if not os.path.exists(path) or not os.path.getsize(path):
                failures.append(f"{path} is missing or empty")
    if failures:
        print("\n".join(f"FAIL {line}" for line in failures))
        print("FLAT TIMING FAIL")
        return 1

    # SUMMARY
    summary = read_rows([os.path.join(args.dir, f"{s}.summary") for s in sessions], 6)
    for mode, corner, check, wns, tns, failing in summary:
        if float(wns) < 0:
            failures.append(f"{check} in {mode} at {corner}: WNS {wns} ps, {failing} endpoints")

    # SEGMENTS
    # The worst setup and hold slack of each segment over every session, with the
    # session that gave it.
    worst = {}
    order = []
    for session in sessions:
        mode, corner = session.split("_")
        for fields in read_rows([os.path.join(args.dir, f"{session}.segments")], 3):
            name, check, slack = fields[:3]
            if name not in order:
                order.append(name)
            if slack == "none":
                failures.append(f"segment {name} has no {check} path in {session}")
                continue
            key = (name, check)
            if key not in worst or float(slack) < worst[key][0]:
                worst[key] = (float(slack), session, fields[3], fields[4])
    segment_rows = []
    with open(os.path.join(args.dir, "segments.tsv"), "w") as out:
        out.write("segment\tcheck\tslack_ps\trun\tstartpoint\tendpoint\n")
        for name in order:
            for check in ("setup", "hold"):
                if (name, check) not in worst:
                    failures.append(f"segment {name} was not timed for {check}")
                    continue
                slack, session, start, end = worst[(name, check)]
                out.write(f"{name}\t{check}\t{slack:.1f}\t{session}\t{start}\t{end}\n")
                segment_rows.append([name, check, f"{slack:.1f}", session, end])
                if slack <= 0:
                    failures.append(f"segment {name}: {check} slack {slack:.1f} ps in {session}")

    inputs = open(args.inputs).read().strip()
    report = "\n\n".join([
        "Inputs\n" + inputs,
        table(["mode", "corner", "check", "WNS (ps)", "TNS (ps)", "failing endpoints"], summary),
        table(["segment", "check", "worst slack (ps)", "run", "endpoint"], segment_rows),
    ])
    with open(os.path.join(args.dir, "summary.txt"), "w") as out:
        out.write(report + "\n")
    print(report)
    print()
    for line in failures:
        print(f"FAIL {line}")
    print(f"FLAT TIMING {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
