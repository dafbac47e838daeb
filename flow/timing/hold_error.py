"""Hold estimate error of each flow stage against sign-off, by path class.

Reads the endpoint lists that hold_estimate.tcl writes (one a stage) and
gives, for each class, how far the stage's FF hold slack lies above the
sign-off run's on the same netlist. Only endpoints within 40 ps of the hold
floor at sign-off are counted, since those are the ones that a repair target
decides.
"""
import argparse
import re
import statistics
import sys

STAGES = ["placement", "groute", "router"]
LINE = re.compile(r"^(\S+)\s+\((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")
PORT_LINE = re.compile(r"^(\S+)\s+\(output\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")
NEAR_PS = 40.0


def read(path):
    slacks = {}
    kinds = {}
    for line in open(path):
        match = LINE.match(line)
        if match:
            name, master, _, _, slack = match.groups()
            slacks[name] = float(slack)
            kinds[name] = master
            continue
        match = PORT_LINE.match(line)
        if match:
            slacks[match.group(1)] = float(match.group(4))
            kinds[match.group(1)] = "output"
    if not slacks:
        sys.exit(f"{path}: no endpoint read")
    return slacks, kinds


def path_class(name, master, partition_pins, port_registers):
    if master == "output":
        return "port paths"
    if master.startswith("fakeram"):
        return "macro pins"
    if master in partition_pins:
        return "partition pins"
    if name.endswith("/SI"):
        return "scan links"
    if name.rsplit("/", 1)[0] in port_registers:
        return "port paths"
    return "functional"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--blocks", default="sge_tile,sge_merge")
    parser.add_argument("--port-registers", help="file of register names fed by input ports")
    args = parser.parse_args()
    signoff, kinds = read(f"{args.folder}/signoff.txt")
    port_registers = set()
    if args.port_registers:
        port_registers = {line.strip() for line in open(args.port_registers) if line.strip()}
    blocks = set(args.blocks.split(","))
    errors = {}
    for stage in STAGES:
        slacks, _ = read(f"{args.folder}/{stage}.txt")
        for name, slack in signoff.items():
            if name not in slacks or slack > 15.0 + NEAR_PS:
                continue
            group = path_class(name, kinds[name], blocks, port_registers)
            errors.setdefault(group, {}).setdefault(stage, []).append(slacks[name] - slack)
    print(f"{'class':16} {'stage':10} {'endpoints':>9} {'mean':>7} {'p99':>7} {'max':>7} {'min':>7}")
    for group in sorted(errors):
        for stage in STAGES:
            values = sorted(errors[group].get(stage, []))
            if not values:
                continue
            p99 = values[min(len(values) - 1, int(0.99 * len(values)))]
            print(f"{group:16} {stage:10} {len(values):9d} {statistics.mean(values):7.1f} {p99:7.1f} "
                  f"{values[-1]:7.1f} {values[0]:7.1f}")


if __name__ == "__main__":
    main()
