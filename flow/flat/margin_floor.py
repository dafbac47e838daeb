#!/usr/bin/env python3
import argparse
import os
import sys


def read_summary(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            raise ValueError(f"{path}:{number}: line not understood: {line.strip()}")
        mode, corner, check, wns, _, failing = fields
        rows[(mode, corner, check)] = (float(wns), int(failing))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Worst slack of a flat timing run against a margin floor.")
    parser.add_argument("--dir", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--floor", action="append", required=True, metavar="CHECK:CORNER:PS",
                        help="least worst slack of a check at a corner, in every mode (setup:SS:20)")
    args = parser.parse_args()

    floors = {}
    for entry in args.floor:
        check, corner, value = entry.split(":")
        floors[(check, corner)] = float(value)

    rows = {}
    failures = []
    for mode in args.modes.split():
        for corner in sorted({corner for _, corner in floors}):
            path = os.path.join(args.dir, f"{mode}_{corner}.summary")
            if not os.path.isfile(path) or not os.path.getsize(path):
                failures.append(f"{path} is missing or empty")
                continue
            try:
                rows.update(read_summary(path))
            except ValueError as error:
                failures.append(str(error))

    lines = [f"{'mode':6s} {'corner':6s} {'check':5s} {'WNS (ps)':>9s} {'floor (ps)':>10s}"]
    for mode in args.modes.split():
        for (check, corner), floor in sorted(floors.items(), key=lambda item: (item[0][1], item[0][0] != "setup")):
            if (mode, corner, check) not in rows:
                failures.append(f"no {check} figure for {mode} at {corner}")
                continue
            wns, failing = rows[(mode, corner, check)]
            verdict = "" if wns >= floor else "  FAIL"
            lines.append(f"{mode:6s} {corner:6s} {check:5s} {wns:9.1f} {floor:10.1f}{verdict}")
            if verdict:
                failures.append(f"{check} in {mode} at {corner}: WNS {wns:.1f} ps under the floor of {floor:g} ps")
    # Checks without a floor are shown, as the flat report already holds them to zero
    for (mode, corner, check), (wns, _) in sorted(rows.items()):
        if (check, corner) not in floors:
            lines.append(f"{mode:6s} {corner:6s} {check:5s} {wns:9.1f} {'-':>10s}")

    print("\n".join(lines))
    for line in failures:
        print(f"FAIL {line}")
    print(f"MARGIN FLOOR {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
