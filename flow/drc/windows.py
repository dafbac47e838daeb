"""Windows of a level that its sign-off DRC runs have checked.

The DRC of a large die runs on a sample of windows, which each run leaves in
its drc folder as windowN.gds. Such a file holds every shape that touches the
window, so long wires and straps reach far past it, but vias don't: a window
is placed on the die's grid by the middle of its vias.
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
VIA_LAYERS = {18, 21, 25, 35, 45, 55, 65, 75, 85}


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    outline = None
    vias = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = db.Box()
        for shape in top.shapes(index).each():
            box += shape.bbox()
        if box.empty():
            continue
        box = box.to_dtype(layout.dbu)
        if (info.layer, info.datatype) == OUTLINE_LAYER:
            outline = box
        elif info.layer in VIA_LAYERS:
            vias += box
    if outline is None or vias.empty():
        raise SystemExit(f"{path}: no outline or no via")
    columns = math.ceil(outline.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(outline.height() / WINDOW_UM - 1e-6)
    middle = vias.center()
    column = int(middle.x / (outline.width() / columns))
    row = int(middle.y / (outline.height() / rows))
    return (column, row), columns * rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of one level")
    args = parser.parse_args()

    covered = set()
    total = None
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                       key=lambda name: int(re.findall(r"window(\d+)\.gds$", name)[0]))
        if not files:
            sys.exit(f"{run}: no DRC windows")
        windows = set()
        for path in files:
            window, count = window_of(path)
            if total is not None and count != total:
                sys.exit(f"{path}: a die of {count} windows, not {total}")
            total = count
            windows.add(window)
        if len(windows) != len(files):
            sys.exit(f"{run}: {len(files)} files but {len(windows)} distinct windows")
        new = windows - covered
        covered |= windows
        print(f"{run}: {len(windows)} windows, {len(new)} new, {len(covered)} of {total} so far")
    print(f"checked {len(covered)} of {total} windows, {total - len(covered)} unchecked")


if __name__ == "__main__":
    main()
