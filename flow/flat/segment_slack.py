#!/usr/bin/env python3
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Every bus segment of a flat run positive at setup and hold.")
    parser.add_argument("--dir", required=True, help="folder of the flat timing run")
    parser.add_argument("--sessions", required=True, help="MODE_CORNER names of the run")
    args = parser.parse_args()

    failures = []
    names = []
    for session in args.sessions.split():
        path = os.path.join(args.dir, f"{session}.segments")
        if not os.path.isfile(path) or not os.path.getsize(path):
            failures.append(f"{path} is missing or empty")
            continue
        for line in open(path):
            name = line.split("\t")[0]
            if name not in names:
                names.append(name)

    worst = {}
    path = os.path.join(args.dir, "segments.tsv")
    if not os.path.isfile(path):
        failures.append(f"{path} is missing")
    else:
        for number, line in enumerate(list(open(path))[1:], 2):
            fields = line.rstrip("\n").split("\t")
            try:
                worst[(fields[0], fields[1])] = (float(fields[2]), fields[3], fields[5])
            except (IndexError, ValueError):
                failures.append(f"{path}:{number}: line not understood: {line.strip()}")

    if not names:
        failures.append("no segments found")
    lines = []
    for check in ("setup", "hold"):
        timed = [(worst[(name, check)], name) for name in names if (name, check) in worst]
        failures += [f"segment {name} has no {check} figure" for name in names if (name, check) not in worst]
        failures += [f"segment {name}: {check} slack {slack:.1f} ps in {run}"
                     for (slack, run, _), name in timed if slack <= 0]
        if timed:
            (slack, run, end), name = min(timed)
            lines.append(f"worst {check}: {name}, {slack:+.1f} ps in {run} at {end}")
    lines.append(f"{len(names)} segments, each timed for setup and hold")
    print("\n".join(lines))
    for line in failures:
        print(f"FAIL {line}")
    print(f"BUS SEGMENTS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
