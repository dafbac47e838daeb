import argparse
import csv
import json
import re
import sys
import tomllib

TILES = [f"u_tile_{index}" for index in range(4)]
VALUES = ["u_a_values_0.u_ram", "u_a_values_1.u_ram"] + [f"u_b_values_{index}.u_ram" for index in range(4)]
EXPECTED = {name: "sge_tile" for name in TILES}
EXPECTED["u_merge"] = "sge_merge"
EXPECTED.update({name: "fakeram_256x128" for name in VALUES})

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="the top's sign-off folder")
parser.add_argument("--config", required=True)
parser.add_argument("-D", dest="defines", action="append", default=[], metavar="NAME=VALUE")
parser.add_argument("--tile", required=True, help="the tile run's report.json")
parser.add_argument("--merge", required=True, help="the merge run's report.json")
parser.add_argument("--tolerance", type=float, default=0.05)
args = parser.parse_args()

problems = []


def problem(text):
    problems.append(text)


def load_json(path):
    with open(path) as handle:
        return json.load(handle)


# CONFIGURATION
# The run's own macro_mw entries, gathered from the configuration and its
# includes under the same variables as the run.
def substitute(text, variables):
    def lookup(match):
        if match.group(1) not in variables:
            raise KeyError(f"no [vars] entry {match.group(1)} for {text}")
        return variables[match.group(1)]
    return re.sub(r"\$(\w+)", lookup, text)


def gather(path, variables, entries, macros):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    variables = {**config.get("vars", {}), **variables}
    for name, value in config.get("power", {}).get("macro_mw", {}).items():
        entries[name] = (float(value), path)
    macros.update(macro["name"] for macro in config.get("macro", []))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        gather(substitute(include, variables), variables, entries, macros)


entries = {}
macros = set()
gather(args.config, dict(define.split("=", 1) for define in args.defines), entries, macros)

# PARTITION RUNS
partition_power = {}
for cell, path in (("sge_tile", args.tile), ("sge_merge", args.merge)):
    report = load_json(path)
    if report["verdict"] != "PASS":
        problem(f"{path} says {report['verdict']}, not PASS")
    partition_power[cell] = float(report["figures"]["power_mw"])
    if cell not in entries:
        problem(f"no macro_mw.{cell} entry in {args.config} or its includes")
    elif abs(entries[cell][0] - partition_power[cell]) > args.tolerance:
        problem(f"macro_mw.{cell} = {entries[cell][0]:.3f} in {entries[cell][1]}, "
                f"but {path} gives {partition_power[cell]:.3f} mW")

# TOP RUN
report = load_json(f"{args.run}/report.json")
checks = dict(report["checks"])
if "power" not in checks:
    problem(f"{args.run} has no power check")
elif checks["power"]["status"] != "pass":
    problem(f"the power check of {args.run} says {checks['power']['status']}")
macro_power = float(report["figures"]["macro_power_mw"])

with open(f"{args.run}/power/instances.tsv", newline="") as handle:
    rows = list(csv.DictReader(handle, delimiter="\t"))
if not rows:
    problem(f"{args.run}/power/instances.tsv lists no instance")

# MACRO INSTANCES
# The table holds what Liberty gives each macro. The run adds the macro_mw
# entry of its cell on top, so the same is done here.
found = {}
for row in rows:
    if row["cell"] in macros:
        liberty = float(row["total_w"]) * 1e3
        found[row["instance"]] = (row["cell"], liberty, liberty + entries.get(row["cell"], (0.0, None))[0])

print(f"{'instance':<22} {'cell':<16} {'liberty_mw':>10} {'entry_mw':>9} {'power_mw':>9}")
for name, (cell, liberty, power) in sorted(found.items()):
    print(f"{name:<22} {cell:<16} {liberty:>10.3f} {power - liberty:>9.3f} {power:>9.3f}")

for name, cell in EXPECTED.items():
    if name not in found:
        problem(f"{name} ({cell}) is missing from the top's instances")
    elif found[name][0] != cell:
        problem(f"{name} is a {found[name][0]}, not a {cell}")
for name in sorted(set(found) - set(EXPECTED)):
    problem(f"{name} ({found[name][0]}) is a macro instance the engine does not have")

for name in TILES + ["u_merge"]:
    if name in found:
        cell, _, power = found[name]
        if abs(power - partition_power[cell]) > args.tolerance:
            problem(f"{name} carries {power:.3f} mW, its run gives {partition_power[cell]:.3f} mW")

allowance = entries.get("fakeram_256x128")
if allowance is None:
    problem("no macro_mw.fakeram_256x128 allowance in the configuration")
else:
    for name in VALUES:
        if name in found and found[name][2] < allowance[0]:
            problem(f"{name} carries {found[name][2]:.3f} mW, under its {allowance[0]:.2f} mW allowance")

total = sum(power for _, _, power in found.values())
if abs(total - macro_power) > args.tolerance:
    problem(f"the macro instances add up to {total:.3f} mW, the run's macro_power_mw is {macro_power:.3f}")

print(f"macro instances {total:.3f} mW, macro_power_mw {macro_power:.3f}, tolerance {args.tolerance} mW")
for text in problems:
    print(f"FAIL  {text}")
if problems:
    print(f"MACRO POWER FAIL: {len(problems)} problems")
    sys.exit(1)
print("MACRO POWER PASS")
