#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from breakdown import (GROUPS, TOLERANCE_MW, Failure, check_rows, check_sums, classify, group_totals, need,
                       read_allowances, read_clocks_log, read_instances, read_macro_views, read_netlist_cells,
                       read_report, table)

THRESHOLD_CELL = re.compile(r"_ASAP7_75t_(L|SL)$")
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
LIBRARY_CORNER = re.compile(r"asap7sc7p5t_[A-Z]+_(?:R|L|SL)VT_([A-Z]{2})_nldm")
ROWS = ("sram_allowance", "sram_dynamic", "sram_leakage", "clock_tree", "registers", "combinational", "cell_leakage")
DYNAMIC = ("sram_dynamic", "clock_tree", "registers", "combinational")
LEAKAGE = ("sram_leakage", "cell_leakage")
LABELS = dict(GROUPS)


def pairs(entries, option):
    result = defaultdict(list)
    for entry in entries:
        level, _, value = entry.partition("=")
        if not level or not value:
            raise Failure(f"{option} {entry}: expected LEVEL=PATH")
        result[level].append(Path(value))
    return result


# ONE LEVEL OF ONE RELEASE

def measure(level, folder, netlist, configs):
    figures = read_report(folder)
    rows = read_instances(folder)
    groups, clocks = read_clocks_log(folder)
    views = read_macro_views(folder)
    allowance = read_allowances(configs)
    cells = read_netlist_cells(netlist)

    try:
        check_rows(level, cells, rows)
    except Failure as error:
        raise Failure(f"{error} (netlist {netlist}, run {folder})") from None
    moved = sorted(name for name, cell in cells.items() if rows[name][0] != cell)
    if moved:
        raise Failure(f"{level}: {len(moved)} instances of {netlist} have another cell in {folder}, such as {moved[0]}")

    # Copies of release runs carry no activity, so every release is split without it and the SRAM clock stays in
    # one group with the macro's other dynamic power.
    split, macros, partitions = classify(rows, groups, views, allowance)
    check_sums(level, figures, split, rows, groups, views)

    corners = set(LIBRARY_CORNER.findall(need(folder / "power" / "power.tcl").read_text()))
    if corners != {"TT"}:
        raise Failure(f"{folder}: the power run read {', '.join(sorted(corners)) or 'no'} libraries, not TT alone")

    counts = defaultdict(int)
    for cell in partitions.values():
        counts[cell] += 1
    totals = group_totals({"split": split})
    threshold = [cell for cell in cells.values() if THRESHOLD_CELL.search(cell)]
    return dict(
        level=level, folder=folder, netlist=netlist, figures=figures, allowance=allowance, macros=macros,
        totals=totals, partitions=dict(counts),
        period_ps=round(min(clocks.values()) * 1e12),
        cells=len(threshold),
        slvt=sum(1 for cell in threshold if SLVT_CELL.search(cell)),
        spare=sum(1 for name in cells if name.startswith("spare_")),
        physical=sum(1 for cell in cells.values() if PHYSICAL_CELL.match(cell)),
        leakage=totals["cell_leakage"],
        slvt_leakage=sum(row[3] for row in rows.values() if SLVT_CELL.search(row[0])),
    )


def breakdown_rows(data):
    """{row key: W}, with the partitions of a level split by cell."""
    result = {key: watts for key, watts in data["totals"].items() if key != "partitions"}
    for cell, count in data["partitions"].items():
        result[f"partition {cell}"] = count * data["allowance"][cell] / 1e3
    return result


def check_entries(release, levels):
    for data in levels.values():
        for cell in data["partitions"]:
            if cell not in levels:
                raise Failure(f"release {release}: no run given for partition {cell} of {data['level']}")
            entry = data["allowance"][cell]
            own = levels[cell]["figures"]["power_mw"]
            if abs(entry - own) > TOLERANCE_MW:
                raise Failure(f"release {release}: {data['level']} enters {cell} at {entry:.3f} mW, "
                              f"its run {levels[cell]['folder']} has {own:.3f} mW")


# SCALING

def scale(data, after, ratio, scaled_totals, measured_totals):
    result = {}
    for key, watts in breakdown_rows(data).items():
        if key == "sram_allowance":
            missing = sorted(set(data["macros"].values()) - set(after["allowance"]))
            if missing:
                raise Failure(f"{data['level']}: no macro_mw for {missing[0]} in the later release's configuration")
            result[key] = sum(after["allowance"][cell] for cell in data["macros"].values()) / 1e3
        elif key in DYNAMIC:
            result[key] = watts * ratio
        elif key in LEAKAGE:
            result[key] = watts
        elif key.startswith("partition "):
            cell = key.split()[1]
            result[key] = watts * scaled_totals[cell] / measured_totals[cell]
        else:
            raise Failure(f"{data['level']}: no scaling rule for group {key}")
    return result


# TABLES

def signed(milliwatts):
    return f"{round(milliwatts, 3) + 0.0:+.3f}"


def group_table(level, before, scaled, after, header, rule):
    measured, later = breakdown_rows(before), breakdown_rows(after)
    counts = before["partitions"] | after["partitions"]
    keys = [key for key in ROWS if key in measured or key in later]
    keys += [f"partition {cell}" for cell in sorted(counts, key=lambda cell: (-counts[cell], cell))]
    unknown = sorted((set(measured) | set(later)) - set(keys))
    if unknown:
        raise Failure(f"{level}: group {unknown[0]} has no row")
    body = []
    for key in keys:
        if key.startswith("partition "):
            cell = key.split()[1]
            label = f"{cell}, {counts[cell]} x its own run"
        else:
            label = LABELS[key]
        values = [measured.get(key, 0.0) * 1e3, scaled.get(key, 0.0) * 1e3, later.get(key, 0.0) * 1e3]
        body.append([label] + [f"{value:.3f}" for value in values] + [signed(values[2] - values[1])])
    totals = [before["figures"]["power_mw"], sum(scaled.values()) * 1e3, after["figures"]["power_mw"]]
    body.append(["total (power_mw)"] + [f"{value:.3f}" for value in totals] + [signed(totals[2] - totals[1])])
    return table(f"{level}: power by group (mW)", header, body, rule)


def cell_table(title, before, after, names):
    def share(data):
        return 100 * data["slvt"] / data["cells"] if data["cells"] else 0.0

    body = [
        ["standard cells (L and SL)", before["cells"], after["cells"], f"{after['cells'] - before['cells']:+d}"],
        ["of which spare cells", before["spare"], after["spare"], f"{after['spare'] - before['spare']:+d}"],
        ["of which filler, decap and tap cells", before["physical"], after["physical"],
         f"{after['physical'] - before['physical']:+d}"],
        ["SLVT cells", before["slvt"], after["slvt"], f"{after['slvt'] - before['slvt']:+d}"],
        ["SLVT share (%)", f"{share(before):.1f}", f"{share(after):.1f}", f"{share(after) - share(before):+.1f}"],
        ["standard-cell leakage (mW at TT)", f"{before['leakage'] * 1e3:.3f}", f"{after['leakage'] * 1e3:.3f}",
         signed((after["leakage"] - before["leakage"]) * 1e3)],
        ["of which SLVT cells (mW)", f"{before['slvt_leakage'] * 1e3:.3f}", f"{after['slvt_leakage'] * 1e3:.3f}",
         signed((after["slvt_leakage"] - before["slvt_leakage"]) * 1e3)],
    ]
    note = ("Cells are the final netlist's instances of _ASAP7_75t_L and _ASAP7_75t_SL cells, spare cells included. "
            "Filler, decap and tap cells count only where the netlist holds them. "
            "Leakage is the power run's, of the standard cells in its instance table.")
    return table(title, ["", names[0], names[1], "change"], body, note)


def engine_data(levels, top):
    """The engine's cells and leakage, each partition counted once for each of its instances."""
    total = defaultdict(int)
    for cell, count in [(top, 1)] + list(levels[top]["partitions"].items()):
        for key in ("cells", "slvt", "spare", "physical", "leakage", "slvt_leakage"):
            total[key] += count * levels[cell][key]
    return total


def report(names, before, after, bar):
    levels = list(after)
    tops = [level for level in levels if after[level]["partitions"] or before[level]["partitions"]]
    if len(tops) > 1:
        raise Failure(f"more than one level has partitions: {', '.join(tops)}")

    periods = []
    for name, release in zip(names, (before, after)):
        values = sorted({data["period_ps"] for data in release.values()})
        if len(values) != 1:
            raise Failure(f"release {name}: the runs have clock periods of {values} ps")
        periods += values
    old_ps, new_ps = periods
    ratio = old_ps / new_ps

    check_entries(names[0], before)
    check_entries(names[1], after)

    # Partitions first, so that the top scales each entry with its partition's own scaled total.
    scaled, scaled_totals, measured_totals = {}, {}, {}
    for level in sorted(levels, key=lambda level: level in tops):
        scaled[level] = scale(before[level], after[level], ratio, scaled_totals, measured_totals)
        scaled_totals[level] = sum(scaled[level].values())
        measured_totals[level] = before[level]["figures"]["power_mw"] / 1e3

    header = ["group", f"{names[0]} at {old_ps} ps", f"{names[0]} scaled to {new_ps} ps", f"{names[1]} at {new_ps} ps",
              "change"]
    rule = (f"Scaled: every SRAM takes release {names[1]}'s allowance for its macro (macro_mw), the internal and "
            f"switching power of everything else is multiplied by {old_ps}/{new_ps}, leakage is not scaled, and a "
            f"partition scales as its own level's total. The change is release {names[1]} less the scaled figure.")
    sections = []

    for top in tops:
        body = []
        old_rows, new_rows = breakdown_rows(before[top]), breakdown_rows(after[top])
        engine = [before[top]["figures"]["power_mw"], scaled_totals[top] * 1e3, after[top]["figures"]["power_mw"]]
        own = list(engine)
        counts = before[top]["partitions"] | after[top]["partitions"]
        for cell in sorted(counts, key=lambda cell: (-counts[cell], cell)):
            key = f"partition {cell}"
            values = [old_rows.get(key, 0.0) * 1e3, scaled[top].get(key, 0.0) * 1e3, new_rows.get(key, 0.0) * 1e3]
            own = [total - value for total, value in zip(own, values)]
            body.append([f"{counts[cell]} x {cell}"] + [f"{value:.3f}" for value in values]
                        + [signed(values[2] - values[1])])
        body.append([f"{top} own cells and SRAMs"] + [f"{value:.3f}" for value in own] + [signed(own[2] - own[1])])
        body.append([f"engine ({top} power_mw)"] + [f"{value:.3f}" for value in engine]
                    + [signed(engine[2] - engine[1])])
        body.append(["bar", "", "", f"{bar:.3f}", ""])
        body.append(["margin to the bar", "", f"{bar - engine[1]:.3f}", f"{bar - engine[2]:.3f}", ""])
        sections.append(table("engine: power by level (mW)", ["level"] + header[1:], body, rule))
        sections.append(cell_table("engine: cells and leakage", engine_data(before, top), engine_data(after, top),
                                   names))

    for level in levels:
        sections.append(f"{level}\n{'-' * len(level)}\n")
        sections.append(group_table(level, before[level], scaled[level], after[level], header, rule))
        sections.append(cell_table(f"{level}: cells and leakage", before[level], after[level], names))
    return sections, tops


def header_lines(names, releases, configs, tops):
    title = f"Power of release {names[1]} against release {names[0]}"
    runs = " and ".join(f"release {name}'s " + ", ".join(str(data["folder"]) for data in release.values())
                        for name, release in zip(names, releases))
    lines = [
        ".. Generated by flow/power/compare_releases.py (make power-compare). Do not edit.",
        "",
        title,
        "=" * len(title),
        "",
        f"Runs read: {runs}.",
        "",
        "Each level's final netlist and the configurations that give its macro_mw were read as well:",
        "",
    ]
    for name, release, config in zip(names, releases, configs):
        for level, data in release.items():
            lines.append(f"- release {name} {level}: {data['netlist']}, {', '.join(map(str, config[level]))}")
    lines += ["", "Every figure is the sign-off power at TT on the workload."]
    for top in tops:
        lines[-1] += (f" The engine figure is {top}'s power_mw, which counts each partition at the macro_mw entry "
                      f"written from that partition's own run, so a partition's own workload counts once for each "
                      f"of its instances.")
    lines[-1] += f" The groups of every level add up to its power_mw within {TOLERANCE_MW} mW."
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Power of one release against another, by level and group.")
    for side in ("before", "after"):
        parser.add_argument(f"--{side}-release", required=True, help="release name, such as 1.3")
        parser.add_argument(f"--{side}-run", action="append", default=[], required=True, metavar="LEVEL=FOLDER",
                            help="the level's sign-off run (report.json, power/)")
        parser.add_argument(f"--{side}-netlist", action="append", default=[], required=True, metavar="LEVEL=FILE",
                            help="the level's final netlist")
        parser.add_argument(f"--{side}-config", action="append", default=[], required=True, metavar="LEVEL=TOML",
                            help="TOML file with [power] macro_mw for the level, repeated as needed")
    parser.add_argument("--bar", type=float, required=True, help="engine power bar, mW")
    parser.add_argument("--output", type=Path, required=True, help="reStructuredText file to write")
    options = parser.parse_args()

    try:
        names, releases, configs = [], [], []
        for side in ("before", "after"):
            runs = pairs(getattr(options, f"{side}_run"), f"--{side}-run")
            netlists = pairs(getattr(options, f"{side}_netlist"), f"--{side}-netlist")
            config = pairs(getattr(options, f"{side}_config"), f"--{side}-config")
            for level in runs:
                if len(runs[level]) != 1 or len(netlists.get(level, [])) != 1 or not config.get(level):
                    raise Failure(f"--{side}-run {level}: give one run, one netlist and its configurations")
            extra = sorted((set(netlists) | set(config)) - set(runs))
            if extra:
                raise Failure(f"--{side}: no run given for level {extra[0]}")
            names.append(getattr(options, f"{side}_release"))
            configs.append(config)
            releases.append({level: measure(level, runs[level][0], netlists[level][0], config[level])
                             for level in runs})
        if list(releases[0]) != list(releases[1]):
            raise Failure(f"the releases give different levels: {list(releases[0])} and {list(releases[1])}")
        sections, tops = report(names, releases[0], releases[1], options.bar)
    except Failure as error:
        # Remove an earlier table, so that a failed run leaves nothing that reads as a result.
        options.output.unlink(missing_ok=True)
        print(f"compare_releases: {error}", file=sys.stderr)
        return 1

    text = "\n".join(header_lines(names, releases, configs, tops)) + "\n" + "\n".join(sections)
    print(text)
    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
