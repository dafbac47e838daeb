import argparse
import csv
import json
import sys

PARTS = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
COLUMNS = ["instance", "power_mw", "clock_mw", "sequential_mw", "combinational_mw", "macro_mw", "split_sum_mw"]

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's report.json")
parser.add_argument("--tile", required=True, help="the tile's sign-off report.json")
parser.add_argument("--out", required=True, help="path without suffix for .rst and .csv")
parser.add_argument("runs", nargs="+", metavar="INSTANCE=REPORT")
args = parser.parse_args()


def power_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    checks = dict(report["checks"])
    if checks.get("power", {}).get("status") != "pass":
        sys.exit(f"{path}: the power check did not pass")
    return report["figures"]


# INSTANCE RUNS
rows = []
for pair in args.runs:
    instance, _, path = pair.partition("=")
    figures = power_figures(path)
    parts = [figures[name] for name in PARTS]
    rows.append([instance, figures["power_mw"], *parts, sum(parts)])

four_tiles = sum(row[1] for row in rows)
rows.append(["four tiles", *[sum(row[index] for row in rows) for index in range(1, len(COLUMNS))]])

# ENGINE FIGURE
# The top counts the tile's own sign-off run once for every tile.
top_power = power_figures(args.top)["power_mw"]
tile_power = power_figures(args.tile)["power_mw"]
engine = [
    ("sge_top power_mw", top_power),
    (f"tiles in it, 4 x {tile_power:.3f}", 4 * tile_power),
    ("four tiles from their own runs", four_tiles),
    ("sge_top power_mw with each tile's own run", top_power - 4 * tile_power + four_tiles),
]

with open(f"{args.out}.csv", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(COLUMNS)
    for row in rows:
        writer.writerow([row[0]] + [f"{value:.3f}" for value in row[1:]])
    for label, value in engine:
        writer.writerow([label, f"{value:.3f}"] + [""] * (len(COLUMNS) - 2))


def grid(header, body):
    widths = [max(len(str(line[index])) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(cells) for cells in body] + [rule]


text = ["Tile instances on the top's workload", "=" * 36, ""]
text += ["Each tile's power run, with the bench instance set to that tile (mW).", ""]
text += grid(COLUMNS, [[row[0]] + [f"{value:.3f}" for value in row[1:]] for row in rows])
text += ["", "The top's figure against the four runs (mW).", ""]
text += grid(["figure", "mW"], [[label, f"{value:.3f}"] for label, value in engine])
with open(f"{args.out}.rst", "w") as handle:
    handle.write("\n".join(text) + "\n")
