#!/usr/bin/env python3
"""Spare cells, nets and layers that the ECO changed, and slack before and after it."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_def(path):
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            entry.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            words = text.split()
            if section == "components":
                placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                components[words[1]] = (words[2], placed.groups() if placed else None)
            else:
                name = words[1]
                routed = text.find("+ ROUTED")
                nets[name] = text[routed:] if routed >= 0 else ""
    return components, nets


def compare(start, final):
    start_cells, start_nets = read_def(start)
    final_cells, final_nets = read_def(final)
    figures = {"added": [], "removed": [], "resized": [], "moved": [], "fill_added": 0, "fill_removed": 0, "fill_changed": 0}
    for name, (master, place) in final_cells.items():
        if name not in start_cells:
            if PHYSICAL.match(master):
                figures["fill_added"] += 1
            else:
                figures["added"].append((name, master))
            continue
        old_master, old_place = start_cells[name]
        if PHYSICAL.match(master) and PHYSICAL.match(old_master):
            if (old_master, old_place) != (master, place):
                figures["fill_changed"] += 1
            continue
        if old_master != master:
            figures["resized"].append(name)
        if old_place != place:
            figures["moved"].append(name)
    for name, (master, _) in start_cells.items():
        if name not in final_cells:
            if PHYSICAL.match(master):
                figures["fill_removed"] += 1
            else:
                figures["removed"].append(name)
    figures["rerouted"] = sorted(name for name, wires in final_nets.items()
                                 if start_nets.get(name) != wires)
    figures["new_nets"] = sorted(name for name in final_nets if name not in start_nets)
    return figures


def read_slack(paths):
    slack = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                mode, corner, check, value = line.split()
                slack[(mode, corner, check)] = float(value)
    return slack


def read_spares(path):
    spares = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, master, x, y, function = line.split(maxsplit=4)
            spares.append((name, master, float(x), float(y), function.strip()))
    if not spares:
        sys.exit(f"eco report: no used spare in {path}")
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--final", required=True, help="DEF of the ECO's final database")
    parser.add_argument("--before", nargs="+", required=True, help="slack files of the start")
    parser.add_argument("--after", nargs="+", required=True, help="slack files of the ECO")
    parser.add_argument("--spares", required=True, help="the ECO's list of used spare cells")
    parser.add_argument("--layers", required=True, help="the GDS layers whose shapes changed")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    figures = compare(args.start, args.final)
    before = read_slack(args.before)
    after = read_slack(args.after)
    if set(before) != set(after) or len(before) != 8:
        sys.exit("eco report: the slack files do not cover both modes, both corners and both checks")
    spares = read_spares(args.spares)
    layers = [line.rstrip() for line in open(args.layers) if line.strip()]

    lines = ["Release 1.3 ECO on release 1.2's final top", ""]
    lines.append(f"cells added      {len(figures['added'])}")
    lines.append(f"cells resized    {len(figures['resized'])}")
    lines.append(f"cells moved      {len(figures['moved'])}")
    lines.append(f"cells removed    {len(figures['removed'])}")
    lines.append(f"fill cells       {figures['fill_removed']} removed, {figures['fill_added']} added, "
                 f"{figures['fill_changed']} of another size or place")
    lines.append(f"spare cells used {len(spares)}")
    lines.append(f"nets rerouted    {len(figures['rerouted'])} ({len(figures['new_nets'])} of them new)")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'check':6} {'before (ps)':>12} {'after (ps)':>12}")
    for key in sorted(before):
        mode, corner, check = key
        lines.append(f"{mode:6} {corner:6} {check:6} {before[key]:12.1f} {after[key]:12.1f}")
    lines.append("")
    lines.append("Spare cells used (instance, cell, x and y in um, function)")
    lines.extend(f"  {name} {master} {x:.3f} {y:.3f} {function}" for name, master, x, y, function in spares)
    lines.append("GDS layers with changed shapes")
    lines.extend(f"  {line}" for line in layers)
    for kind in ("added", "resized", "moved", "removed"):
        if figures[kind]:
            lines.append(f"Cells {kind}")
            lines.extend(f"  {entry if isinstance(entry, str) else ' '.join(entry)}" for entry in sorted(figures[kind]))
    lines.append("Nets rerouted")
    lines.extend(f"  {name}" for name in figures["rerouted"])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:19]))
    changed_cells = any(figures[kind] for kind in ("added", "resized", "moved", "removed"))
    changed_fill = figures["fill_added"] or figures["fill_removed"] or figures["fill_changed"]
    bad = changed_cells or changed_fill or any(value < 0 for value in after.values())
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
