#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

LEVELS = ("sge_tile", "sge_merge", "sge_top")
COPIES = {"sge_tile": 4, "sge_merge": 1, "sge_top": 1}
PARTITIONS = ("sge_tile", "sge_merge")
MACRO_LEFS = {"sge_tile": ["fakeram7_64x256"], "sge_merge": ["fakeram7_256x32"], "sge_top": ["fakeram_256x128"]}
KIT_LEFS = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")

REPAIR_PREFIXES = ("load_slew", "rebuffer", "fanout", "max_length", "split", "wire", "gate_clone", "max_cap")
REPAIR = re.compile(r"^(%s)\d+$" % "|".join(REPAIR_PREFIXES))
HOLD = re.compile(r"^hold\d+$")
PORT = re.compile(r"^(input\d+|input_port\d+|output\d+|scan\w*_buffer)$")
CLOCK = re.compile(r"^(clkbuf|clkload|clknet|cts|port_clock_delay_)|_clock_(buffer|delay)\d*$")
SPARE = re.compile(r"^spare_")
FLOW_NAME = re.compile(r"^([A-Za-z_]*[A-Za-z])_?\d+$")

# Sign-off's cell area counts every instance whose LEF class is CORE or a tie
# subclass of it: spacers (fillers and decaps), taps and blocks stay out.
STANDARD_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}

KIND_ORDER = ["logic", "ties", "port buffers", "clock tree", "hold"] + [f"repair {prefix}" for prefix in REPAIR_PREFIXES] \
    + ["spares", "physical", "macros", "partitions"]
OUTSIDE = ("physical", "macros", "partitions")


class Failure(Exception):
    pass


# READING

def read_lef(path, masters):
    name = None
    with open(path) as file:
        lines = file.readlines()
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"class": None, "area": None}
        elif name and words[0] == "CLASS" and masters[name]["class"] is None:
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[0] == "SIZE":
            masters[name]["area"] = float(words[1]) * float(words[3])
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None


def read_masters(build, level, kit):
    masters = {}
    paths = [kit / "lef" / lef for lef in KIT_LEFS] + [kit / "lef" / f"{macro}.lef" for macro in MACRO_LEFS[level]]
    if level == "sge_top":
        paths += [build / block / f"{block}.lef" for block in PARTITIONS]
    for path in paths:
        if not path.exists():
            raise Failure(f"{path}: no such LEF")
        read_lef(path, masters)
    return masters


def read_components(path):
    if not path.exists():
        raise Failure(f"{path}: no such DEF")
    components = []
    inside = False
    expected = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                expected = int(words[1])
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                components.append((words[1].replace("\\", ""), words[2]))
    if expected is None or len(components) != expected:
        raise Failure(f"{path}: read {len(components)} components, the DEF states {expected}")
    return components


INSTANCE = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def read_synthesis_names(path):
    if not path.exists():
        return None
    return {match.group(1).lstrip("\\") for match in INSTANCE.finditer(path.read_text())}


def signoff_area(build, level):
    path = build / "signoff" / level / "report.json"
    if not path.exists():
        return None
    figures = json.loads(path.read_text())["figures"]
    return figures.get("cell_area_um2"), figures.get("placed_cells")


# KINDS

def kind_of(name, master, lef_class, synthesis):
    if lef_class == "BLOCK":
        return "partitions" if master in PARTITIONS else "macros"
    if lef_class in PHYSICAL_CLASSES:
        return "physical"
    if HOLD.match(name):
        return "hold"
    match = REPAIR.match(name)
    if match:
        return f"repair {match.group(1)}"
    if PORT.match(name):
        return "port buffers"
    if CLOCK.search(name):
        return "clock tree"
    if SPARE.match(name):
        return "spares"
    if synthesis is None or name in synthesis:
        return "logic"
    if lef_class in ("CORE TIEHIGH", "CORE TIELOW"):
        return "ties"
    match = FLOW_NAME.match(name)
    return f"other {match.group(1)}" if match else "other"


def split_level(build, level, kit):
    masters = read_masters(build, level, kit)
    synthesis = read_synthesis_names(build / level / "synth.v")
    kinds = defaultdict(lambda: {"count": 0, "area": 0.0, "classes": set()})
    for name, master in read_components(build / level / "final.def"):
        if master not in masters or masters[master]["area"] is None:
            raise Failure(f"{level}: master {master} of {name} is in no LEF read")
        lef_class = masters[master]["class"]
        kind = kind_of(name, master, lef_class, synthesis)
        kinds[kind]["count"] += 1
        kinds[kind]["area"] += masters[master]["area"]
        kinds[kind]["classes"].add(lef_class)
    for kind, item in kinds.items():
        if kind not in OUTSIDE and not item["classes"] <= STANDARD_CLASSES:
            raise Failure(f"{level}: kind {kind} holds LEF classes {sorted(item['classes'])}")
    standard = [item for kind, item in kinds.items() if kind not in OUTSIDE]
    return {
        "kinds": dict(kinds),
        "standard_count": sum(item["count"] for item in standard),
        "standard_area": sum(item["area"] for item in standard),
        "synthesis": synthesis is not None,
        "signoff": signoff_area(build, level),
    }


def ordered(kinds):
    extra = sorted(kind for kind in kinds if kind not in KIND_ORDER)
    return [kind for kind in KIND_ORDER if kind in kinds] + extra


def engine(levels):
    kinds = defaultdict(lambda: {"count": 0, "area": 0.0})
    for level, split in levels.items():
        for kind, item in split["kinds"].items():
            if kind == "partitions":
                continue
            kinds[kind]["count"] += COPIES[level] * item["count"]
            kinds[kind]["area"] += COPIES[level] * item["area"]
    standard = [item for kind, item in kinds.items() if kind not in OUTSIDE]
    return {"kinds": dict(kinds), "standard_count": sum(item["count"] for item in standard),
            "standard_area": sum(item["area"] for item in standard)}


def split_build(build, kit, tolerance):
    levels = {level: split_level(build, level, kit) for level in LEVELS}
    for level, split in levels.items():
        if split["signoff"] and split["signoff"][0] is not None:
            area, count = split["signoff"]
            if abs(split["standard_area"] - area) > tolerance or (count is not None and count != split["standard_count"]):
                raise Failure(f"{level}: standard cells {split['standard_count']} of {split['standard_area']:.3f} um2, "
                              f"sign-off counts {count} of {area:.3f} um2")
    return levels, engine(levels)


# TABLES

def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return lines


def area(value):
    return f"{value:,.1f}"


def count(value):
    return f"{value:,d}"


def change(value, digits=0):
    return f"{value:+,.{digits}f}" if value else "0"


def split_rows(split):
    rows = []
    total = split["standard_area"]
    for kind in ordered(split["kinds"]):
        item = split["kinds"][kind]
        share = "" if kind in OUTSIDE else f"{100.0 * item['area'] / total:.1f}"
        rows.append((kind, count(item["count"]), area(item["area"]), share))
    rows.append(("standard cells", count(split["standard_count"]), area(split["standard_area"]), "100.0"))
    return rows


def split_text(build, levels, whole):
    lines = [f"Cells by kind, {build}", ""]
    for level, split in levels.items():
        lines += [level, ""] + table(("kind", "count", "area (um2)", "% of cells"), split_rows(split))
        if split["signoff"] and split["signoff"][0] is not None:
            area_signoff, count_signoff = split["signoff"]
            lines.append(f"sign-off: {count_signoff} cells of {area_signoff:.3f} um2, "
                         f"split: {split['standard_count']} of {split['standard_area']:.3f} um2")
        else:
            lines.append("sign-off: no report.json, the total is not checked")
        if not split["synthesis"]:
            lines.append("no synth.v: every cell without a flow name counts as logic")
        lines.append("")
    lines += ["engine (tile x4, merge, top; the top's partition blocks left out)", ""]
    lines += table(("kind", "count", "area (um2)", "% of cells"), split_rows(whole))
    return lines


def compare_rows(old, new):
    rows = []
    kinds = ordered({**old["kinds"], **new["kinds"]})
    empty = {"count": 0, "area": 0.0}
    for kind in kinds + ["standard cells"]:
        if kind == "standard cells":
            before = {"count": old["standard_count"], "area": old["standard_area"]}
            after = {"count": new["standard_count"], "area": new["standard_area"]}
        else:
            before = old["kinds"].get(kind, empty)
            after = new["kinds"].get(kind, empty)
        rows.append((kind, count(before["count"]), count(after["count"]), change(after["count"] - before["count"]),
                     area(before["area"]), area(after["area"]), change(after["area"] - before["area"], 1)))
    return rows


def compare_text(old_build, new_build, old, new):
    header = ("kind", "count before", "after", "change", "area before (um2)", "after", "change")
    lines = [f"Cells by kind, before {old_build}, after {new_build}", ""]
    for level in LEVELS:
        lines += [level, ""] + table(header, compare_rows(old[0][level], new[0][level])) + [""]
    lines += ["engine (tile x4, merge, top)", ""] + table(header, compare_rows(old[1], new[1]))
    return lines


def kit_folder(given):
    if given:
        return given
    if not os.environ.get("FLOW_HOME"):
        sys.exit("cell_split: set FLOW_HOME or give --kit")
    return Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path, help="build folder with LEVEL/final.def")
    parser.add_argument("--old", type=Path, help="a second build, compared as before")
    parser.add_argument("--kit", type=Path, help="the ASAP7 platform folder, by default FLOW_HOME's")
    parser.add_argument("--tolerance", type=float, default=0.01, help="um2 allowed against sign-off's cell area")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()
    args.kit = kit_folder(args.kit)
    try:
        new = split_build(args.build, args.kit, args.tolerance)
        if args.old:
            lines = compare_text(args.old, args.build, split_build(args.old, args.kit, args.tolerance), new)
        else:
            lines = split_text(args.build, *new)
    except Failure as error:
        sys.exit(f"cell_split: {error}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
