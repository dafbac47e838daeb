#!/usr/bin/env python3
import argparse
import os
import sys
import tomllib

FLOW = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT = os.path.dirname(FLOW)
sys.path.insert(0, FLOW)
import check_floorplan as floorplan  # noqa: E402

LEVELS = ["sge_tile", "sge_merge", "sge_top"]
BLOCKS = {"sge_top": ["sge_tile", "sge_merge"]}

# Checks of the floorplan script that are targets of the specification; its
# other checks (keep-outs, grid, chains) stay with the flow's own check.
FLOORPLAN_TARGETS = {"utilization", "channel", "spine", "pin side", "feedthrough height",
                     "macro orientation", "macro pins face logic"}

OWN_TARGETS = {"macro columns", "slvt share", "clock skew", "clock arrivals"}
MEASURED = {"utilization", "channel", "spine"}
SLVT_LIMIT = 0.35
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILL")
WEST_COLUMN = "FN"   # MY
EAST_COLUMN = "N"    # R0

# Checks made and figures measured, over every level
TALLY = {}
FIGURES = []


class TargetReport(floorplan.Report):
    def __init__(self, level, keep):
        super().__init__()
        self.level = level
        self.keep = keep

    def check(self, name, ok, detail):
        if name in self.keep:
            counts = TALLY.setdefault((self.level, name), [0, 0])
            counts[0] += 1
            counts[1] += 0 if ok else 1
            if name in MEASURED:
                FIGURES.append(f"{self.level} {name}: {detail}")
            super().check(name, ok, f"{self.level}: {detail}")


def layout_def(build, level, folder=None):
    placed = os.path.join(build, level, "placed.def")
    final = os.path.join(folder or os.path.join(build, level), "final.def")
    if os.path.exists(final):
        return final
    return placed


def standard_cells(design, masters):
    return [c["master"] for c in design["components"].values()
            if not masters[c["master"]]["class"].startswith("BLOCK") and not c["master"].startswith(PHYSICAL)]


# MACRO COLUMNS
# In a tile the macros stand in two columns whose pins face the datapath
# between them: the west column mirrored, the east one as drawn.
def check_columns(design, masters, report):
    middle = (design["die"][0] + design["die"][2]) / 2
    for name, component in sorted(design["components"].items()):
        if not component["master"].startswith("fakeram"):
            continue
        west = floorplan.box(component, masters)[2] <= middle
        wanted = WEST_COLUMN if west else EAST_COLUMN
        report.check("macro columns", component["orient"] == wanted,
                     f"{name} in the {'west' if west else 'east'} column is {component['orient']}, not {wanted}")


# CLOCK
# Flop arrivals by level from the flat run. Each partition's mean arrival
# (the top's arrival at its clock pin plus its own insertion) must lie within
# the top's skew bound of the mean arrival at the top's own flops.
def check_clock(path, limit, report):
    if not os.path.exists(path):
        report.check("clock arrivals", False, f"{path} is missing: the flat run had no clock tree")
        return []
    groups = {}
    for line in open(path):
        group, count, low, mean, high = line.split("\t")
        groups[group] = (int(count), float(low), float(mean), float(high))
    if "top" not in groups or len(groups) < 2:
        report.check("clock arrivals", False, f"{path} holds {sorted(groups)}, not the top and its partitions")
        return []
    rows = []
    top_mean = groups["top"][2]
    for group, (count, low, mean, high) in sorted(groups.items()):
        offset = mean - top_mean
        rows.append(f"  {group:10s} {count:6d} flops  insertion {low:7.1f} / {mean:7.1f} / {high:7.1f} ps"
                    f"  offset from the top {offset:+7.1f} ps")
        report.check("clock skew", abs(offset) <= limit,
                     f"{group} is clocked {offset:+.1f} ps from the top's flops, bound {limit:.0f} ps")
    spread = max(g[3] for g in groups.values()) - min(g[1] for g in groups.values())
    rows.append(f"  spread over every flop: {spread:.1f} ps")
    return rows


# Utilization is judged on the placed DEF, because the routed one also
# holds the filler and decap cells.
def run(levels, clock_file, report_for):
    lines = []
    shares = {}
    for level, placed_path, def_path, settings_path, lefs in levels:
        report = report_for(level, OWN_TARGETS | FLOORPLAN_TARGETS - {"utilization"})
        for path in [placed_path, def_path, settings_path] + lefs:
            if not os.path.exists(path):
                report.check("pin side", False, f"{path} is missing")
                break
        else:
            settings = floorplan.read_settings(settings_path)
            # The skew bound stands in the level's clock tree script.
            clock_settings = os.path.join(os.path.dirname(settings_path), "clock.tcl")
            if os.path.exists(clock_settings):
                settings.update(floorplan.read_settings(clock_settings))
            platform = floorplan.read_settings(os.path.join(FLOW, "common", "platform.tcl"))
            limits = tomllib.load(open(os.path.join(ROOT, "signoff", f"{level}.limits.toml"), "rb"))
            masters = floorplan.read_lef_sizes(lefs)
            floorplan.check_level(level, placed_path, settings, platform, limits, masters,
                                  report_for(level, {"utilization"}))
            floorplan.check_level(level, def_path, settings, platform, limits, masters, report)
            design = floorplan.read_def(def_path)
            if level == "sge_tile":
                check_columns(design, masters, report)

            # SLVT SHARE
            cells = standard_cells(design, masters)
            slvt = sum(1 for master in cells if master.endswith("_SL"))
            blocks = [c["master"] for c in design["components"].values() if c["master"] in shares]
            total_cells = len(cells) + sum(shares[block][1] for block in blocks)
            total_slvt = slvt + sum(shares[block][0] for block in blocks)
            shares[level] = (total_slvt, total_cells)
            share = slvt / max(len(cells), 1)
            report.check("slvt share", len(cells) > 0 and share <= SLVT_LIMIT,
                         f"{100 * share:.1f}% of {len(cells)} cells are SLVT")
            lines.append(f"{level}: {def_path}, {len(cells)} cells, SLVT {100 * share:.1f}%")
            if blocks:
                total = total_slvt / max(total_cells, 1)
                report.check("slvt share", total <= SLVT_LIMIT,
                             f"{100 * total:.1f}% of the engine's {total_cells} cells are SLVT")
                lines.append(f"engine: {total_cells} cells with every partition copy, SLVT {100 * total:.1f}%")
            if level == "sge_top":
                lines.append(f"clock arrivals ({clock_file}):")
                lines += check_clock(clock_file, float(settings["clock_skew"]), report)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--top", help="folder of the top's final layout, if not BUILD/sge_top (an ECO's)")
    parser.add_argument("--clock", help="flop arrivals of the flat run (default BUILD/flat/func_SS.clock)")
    parser.add_argument("--case", help="a folder with case.toml, for a known bad input")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the case fails exactly the checks that case.toml expects")
    args = parser.parse_args()

    reports = []

    def report_for(level, keep):
        reports.append(TargetReport(level, keep))
        return reports[-1]

    if args.case:
        case = tomllib.load(open(os.path.join(args.case, "case.toml"), "rb"))
        kit = floorplan.lef_files(args.build, [])
        levels = [(level, os.path.join(args.case, entry["def"]), os.path.join(args.case, entry["def"]),
                   os.path.join(args.case, entry["setup"]),
                   kit + [os.path.join(args.case, lef) for lef in entry.get("lefs", [])])
                  for level, entry in case["levels"].items()]
        clock_file = os.path.join(args.case, case["clock"])
    else:
        folders = {"sge_top": args.top} if args.top else {}
        levels = [(level, os.path.join(args.build, level, "placed.def"),
                   layout_def(args.build, level, folders.get(level)),
                   os.path.join(FLOW, level, "setup.tcl"),
                   floorplan.lef_files(args.build, BLOCKS.get(level, []))) for level in LEVELS]
        clock_file = args.clock or os.path.join(args.build, "flat", "func_SS.clock")

    lines = run(levels, clock_file, report_for)
    lines += FIGURES + [""]
    lines += [f"{level:10s} {name:22s} {checked:6d} checked, {failed} failed"
              for (level, name), (checked, failed) in sorted(TALLY.items())]
    print("\n".join(lines))
    failures = {name for report in reports for name in report.failures}
    passed = sum(report.passed for report in reports)
    if args.expect_fail:
        expected = set(case["expect"])
        for name in sorted(expected - failures):
            print(f"MISSED {name}: the bad case should fail it")
        for name in sorted(failures - expected):
            print(f"UNEXPECTED {name}")
        print(f"TARGETS CASE {'refused as expected' if failures == expected else 'not refused as expected'}")
        return 0 if failures == expected else 1
    print(f"{passed} passed, {sum(len(r.failures) for r in reports)} failed")
    print(f"TARGETS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
