#!/usr/bin/env python3
"""Standard-cell area that a build frees against an earlier one, each
partition's utilization as placed and as routed, and the widths that the
new cell area would need at the earlier build's routed utilization."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_split  # noqa: E402

PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
WEST_WIDTH_UM = 202.176


def read_layout(path, masters):
    """Die (um), standard-cell and macro or block area by instance, and x of each."""
    if not path.exists():
        raise cell_split.Failure(f"{path}: no such DEF")
    die = None
    scale = None
    cells = []
    inside = False
    for line in path.read_text().splitlines():
        if scale is None and UNITS.match(line):
            scale = float(UNITS.match(line).group(1))
        elif die is None and DIE.match(line):
            die = [int(value) for value in DIE.match(line).groups()]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = PLACED.match(line)
            if match:
                name, master, x, _ = match.groups()
                entry = masters.get(master)
                if entry is None or entry["area"] is None:
                    raise cell_split.Failure(f"{path}: no LEF size for {master}")
                cells.append((name, entry["class"], entry["area"], int(x) / scale))
    if die is None or scale is None or not cells:
        raise cell_split.Failure(f"{path}: no die, units or components")
    width = (die[2] - die[0]) / scale
    height = (die[3] - die[1]) / scale
    return width, height, cells


def contents(cells, west=None):
    standard = sum(area for _, kind, area, x in cells
                   if kind in cell_split.STANDARD_CLASSES and (west is None or x < west))
    blocks = sum(area for _, kind, area, x in cells
                 if kind is not None and kind.startswith("BLOCK") and (west is None or x < west))
    return standard, blocks


def figures(build, kit):
    result = {}
    for level in cell_split.LEVELS:
        masters = cell_split.read_masters(build, level, kit)
        entry = {}
        for stage in ("placed", "final"):
            width, height, cells = read_layout(build / level / f"{stage}.def", masters)
            standard, blocks = contents(cells)
            entry[stage] = {"width": width, "height": height, "standard": standard, "blocks": blocks,
                            "utilization": (standard + blocks) / (width * height)}
            if level == "sge_top":
                west_standard, west_blocks = contents(cells, WEST_WIDTH_UM)
                entry[stage]["west"] = (west_standard, west_blocks)
        result[level] = entry
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path)
    parser.add_argument("--old", type=Path, required=True, help="the earlier build")
    parser.add_argument("--kit", type=Path)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()
    kit = cell_split.kit_folder(args.kit)
    try:
        old = figures(args.old, kit)
        new = figures(args.build, kit)
    except cell_split.Failure as error:
        sys.exit(f"frees: {error}")

    lines = [f"old build {args.old}", f"new build {args.build}", ""]
    lines.append(f"{'level':10s} {'old um2':>9s} {'new um2':>9s} {'freed um2':>9s} "
                 f"{'placed old':>10s} {'placed new':>10s} {'routed old':>10s} {'routed new':>10s}")
    freed_engine = 0.0
    for level in cell_split.LEVELS:
        before = old[level]["final"]
        after = new[level]["final"]
        freed = before["standard"] - after["standard"]
        freed_engine += cell_split.COPIES[level] * freed
        lines.append(f"{level:10s} {before['standard']:9.1f} {after['standard']:9.1f} {freed:9.1f} "
                     f"{old[level]['placed']['utilization']:10.1%} {new[level]['placed']['utilization']:10.1%} "
                     f"{before['utilization']:10.1%} {after['utilization']:10.1%}")
    lines.append(f"engine freed {freed_engine:.1f} um2 (the tile four times)")
    lines.append("")

    lines.append(f"{'part':10s} {'height um':>9s} {'width um':>9s} {'old routed':>10s} {'width at it':>11s}")
    for level in cell_split.PARTITIONS:
        before = old[level]["final"]
        after = new[level]["final"]
        width = (after["standard"] + after["blocks"]) / (before["utilization"] * before["height"])
        lines.append(f"{level:10s} {before['height']:9.3f} {before['width']:9.3f} {before['utilization']:10.1%} "
                     f"{width:11.3f}")
    top_old = old["sge_top"]["final"]
    top_new = new["sge_top"]["final"]
    west_area = WEST_WIDTH_UM * top_old["height"]
    # The west end holds the top's own cells there, the value macros and the
    # merge partition at its outline.
    used_old = sum(top_old["west"])
    used_new = sum(top_new["west"])
    utilization = used_old / west_area
    width = used_new / (utilization * top_old["height"])
    lines.append(f"{'west end':10s} {top_old['height']:9.3f} {WEST_WIDTH_UM:9.3f} {utilization:10.1%} {width:11.3f}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
