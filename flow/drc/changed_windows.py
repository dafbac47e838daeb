"""Windows that a change touched against the windows that DRC runs checked."""
import argparse
import glob
import os
import re
import sys

from windows import window_of


def checked_windows(run):
    files = glob.glob(os.path.join(run, "drc", "window*.gds"))
    if not files:
        sys.exit(f"{run}: no DRC windows")
    windows = {}
    total = None
    for path in files:
        window, count, _ = window_of(path)
        if total is not None and count != total:
            sys.exit(f"{path}: a die of {count} windows, not {total}")
        total = count
        windows[window] = path
    return set(windows), total


def read_changed(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = "\n".join(line for line in lines if line.startswith("#"))
    grid = re.search(r"(\d+) x (\d+) = (\d+) windows", header)
    if not grid:
        sys.exit(f"{path}: no grid line")
    windows = []
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "column":
            continue
        if len(words) < 3 or not (words[0].isdigit() and words[1].isdigit()):
            sys.exit(f"{path}: unread line: {line}")
        windows.append(((int(words[0]), int(words[1])), words[-1]))
    if not windows:
        sys.exit(f"{path}: no window")
    return windows, int(grid.group(3))


def read_list(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    total = None
    windows = set()
    for line in lines:
        if line.startswith("#"):
            total = total or re.search(r"of (\d+) windows", line)
            continue
        words = line.split()
        if len(words) != 2:
            sys.exit(f"{path}: unread line: {line}")
        windows.add((int(words[0]), int(words[1])))
    if not total:
        sys.exit(f"{path}: no total of windows in its comment lines")
    return windows, int(total.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders whose drc folder holds the windows")
    parser.add_argument("--list", help="only write the windows that the runs checked to this file")
    parser.add_argument("--changed", help="changed windows, as flow/sge_top/eco_shapes.py writes them")
    parser.add_argument("--baseline", help="a list of the earlier release's windows, written with --list")
    parser.add_argument("--baseline-name", default="the earlier release")
    parser.add_argument("-o", "--output", help="the report, also printed")
    args = parser.parse_args()

    by_run = {}
    total = None
    for run in args.runs:
        windows, count = checked_windows(run)
        if total is not None and count != total:
            sys.exit(f"{run}: a die of {count} windows, not {total}")
        total = count
        by_run[run] = windows
    covered = set().union(*by_run.values())

    if args.list:
        with open(args.list, "w") as handle:
            handle.write(f"# {len(covered)} of {total} windows checked by {' '.join(args.runs)}\n")
            handle.write("".join(f"{column} {row}\n" for column, row in sorted(covered)))
        print(f"{len(covered)} of {total} windows checked")
        return 0

    if not args.changed:
        parser.error("--changed or --list is needed")
    changed, grid_total = read_changed(args.changed)
    if grid_total != total:
        sys.exit(f"{args.changed} has a grid of {grid_total} windows, the runs a die of {total}")
    baseline = None
    if args.baseline:
        baseline, baseline_total = read_list(args.baseline)
        if baseline_total != total:
            sys.exit(f"{args.baseline}: a die of {baseline_total} windows, not {total}")

    lines = [f"{'column':>6s} {'row':>4s}  {'layers':34s} {'in ' + args.baseline_name:20s} checked by"]
    unchecked = []
    for window, layers in changed:
        runs = [run for run in args.runs if window in by_run[run]]
        if not runs:
            unchecked.append(window)
        earlier = "-" if baseline is None else ("checked" if window in baseline else "unchecked")
        lines.append(f"{window[0]:6d} {window[1]:4d}  {layers:34s} {earlier:20s} {', '.join(runs) or 'UNCHECKED'}")
    lines.append("")
    for run in args.runs:
        lines.append(f"{run}: {len(by_run[run])} windows")
    summary = f"checked {len(covered)} of {total} windows of the die"
    if baseline is not None:
        summary += f" ({args.baseline_name}: {len(baseline)} of {total})"
    lines.append(summary)
    lines.append(f"changed windows: {len(changed)}, checked {len(changed) - len(unchecked)}, "
                 f"unchecked {len(unchecked)}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 1 if unchecked else 0


if __name__ == "__main__":
    sys.exit(main())
