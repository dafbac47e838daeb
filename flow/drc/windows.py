"""Windows of a level that its sign-off DRC runs have checked.

The DRC of a large die runs on a sample of windows, which each run leaves in
its drc folder as windowN.gds. Such a file holds the shapes round the window,
so the window lies between the low right edges and the high left edges of
its shapes (and likewise in y). A few shapes reach further, so the edges are
taken at the 2nd and 98th percentile, and the middle places the window on
the die's grid.
"""
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
OUTLINE_LAYER = (235, 0)


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    outline = None
    rights, tops, lefts, bottoms = [], [], [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            box = shape.bbox().to_dtype(layout.dbu)
            if (info.layer, info.datatype) == OUTLINE_LAYER:
                # A flattened top holds its partitions' outlines too.
                if outline is None or box.area() > outline.area():
                    outline = box
                continue
            rights.append(box.right)
            tops.append(box.top)
            lefts.append(box.left)
            bottoms.append(box.bottom)
    if outline is None or not rights:
        raise SystemExit(f"{path}: no outline or no shape")
    columns = math.ceil(outline.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(outline.height() / WINDOW_UM - 1e-6)
    middle_x = (percentile(rights, 2) + percentile(lefts, 98)) / 2
    middle_y = (percentile(tops, 2) + percentile(bottoms, 98)) / 2
    column = min(max(int(middle_x / (outline.width() / columns)), 0), columns - 1)
    row = min(max(int(middle_y / (outline.height() / rows)), 0), rows - 1)
    return (column, row), columns * rows, (columns, rows)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, len(ordered) * share // 100)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of one level")
    parser.add_argument("--map", action="store_true",
                        help="also print the die's windows, north up: times checked, '.' for never")
    parser.add_argument("--need", type=int,
                        help="fail unless at least this many windows were checked")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the count falls short of --need")
    args = parser.parse_args()

    covered = set()
    times = {}
    grid = None
    total = None
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                       key=lambda name: int(re.findall(r"window(\d+)\.gds$", name)[0]))
        if not files:
            sys.exit(f"{run}: no DRC windows")
        windows = set()
        for path in files:
            window, count, grid = window_of(path)
            if total is not None and count != total:
                sys.exit(f"{path}: a die of {count} windows, not {total}")
            total = count
            windows.add(window)
            times[window] = times.get(window, 0) + 1
        # Two files placed in one window leave the other window unknown, so
        # it is not counted: the total is then a lower bound.
        if len(windows) != len(files):
            print(f"{run}: {len(files)} files but {len(windows)} distinct windows; "
                  f"{len(files) - len(windows)} not counted")
        new = windows - covered
        covered |= windows
        print(f"{run}: {len(windows)} windows, {len(new)} new, {len(covered)} of {total} so far")
    if args.map:
        columns, rows = grid
        for row in reversed(range(rows)):
            print("".join(str(min(times[(column, row)], 9)) if (column, row) in times else "."
                          for column in range(columns)))
    print(f"checked {len(covered)} of {total} windows, {total - len(covered)} unchecked")
    if args.need is None:
        if args.expect_fail:
            sys.exit("--expect-fail needs --need")
        return
    short = len(covered) < args.need
    print(f"DRC WINDOWS {'FAIL' if short else 'PASS'}: {len(covered)} checked, {args.need} needed")
    if args.expect_fail:
        if not short:
            sys.exit("expected the count to fall short, and it did not")
        print("the short count was refused, as expected")
    elif short:
        sys.exit(1)


if __name__ == "__main__":
    main()
