#!/usr/bin/env python3
"""Timing arcs and pin capacitances that differ between two models of a block."""
import argparse
import re
import sys


def read_model(path):
    """Map (pin, related pin, timing type, table) to its values, and pin to capacitance."""
    with open(path) as handle:
        text = handle.read()
    tables = {}
    capacitance = {}
    pin = None
    related = None
    kind = None
    groups = {}
    depth = 0
    pin_depth = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            pin_depth = depth
        elif pin and stripped.startswith("capacitance :"):
            capacitance[pin] = float(stripped.split(":")[1].strip(" ;"))
        elif pin and re.match(r"timing\s*\(\s*\)", stripped):
            related = None
            kind = None
        elif pin and stripped.startswith("related_pin :"):
            related = stripped.split(":")[1].strip(' ;"')
        elif pin and stripped.startswith("timing_type :"):
            kind = stripped.split(":")[1].strip(" ;")
            count = groups.get((pin, related, kind), 0) + 1
            groups[(pin, related, kind)] = count
            if count > 1:
                kind = f"{kind} {count}"
        elif pin and re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\b",
                              stripped):
            table = stripped.split("(")[0]
            tables.setdefault((pin, related, kind, table), [])
            current = (pin, related, kind, table)
        elif pin and stripped.startswith("values(") or (pin and stripped.startswith('"') and tables):
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", stripped)]
            tables[current].extend(numbers)
        depth += line.count("{") - line.count("}")
        if pin_depth is not None and depth <= pin_depth:
            pin = None
            related = None
            kind = None
            pin_depth = None
    return tables, capacitance


def port_group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def largest(tables):
    """Largest table entry of each port group, related pin, timing type and table kind."""
    result = {}
    for (pin, related, kind, table), values in tables.items():
        key = (port_group(pin), related, kind.split()[0] if kind else kind, table)
        if values:
            result[key] = max(result.get(key, float("-inf")), max(values))
    return result


def compare_groups(args, old_tables, new_tables):
    old, new = largest(old_tables), largest(new_tables)
    lines = [f"old {args.old}", f"new {args.new}", "",
             "largest entry of each port group's tables, in ps: before, after, change"]
    for key in sorted(set(old) | set(new), key=str):
        if key not in old or key not in new:
            lines.append(f"  only in {'old' if key in old else 'new'}: {' '.join(str(part) for part in key)}")
            continue
        lines.append(f"  {key[0]} from {key[1]} ({key[2]}, {key[3]}): {old[key]:.1f} -> {new[key]:.1f} "
                     f"({new[key] - old[key]:+.1f})")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if any(line.startswith("  only in") for line in lines) else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--threshold", type=float, default=0.5, help="ps, or fF for capacitance")
    parser.add_argument("-o", "--out", required=True)
    parser.add_argument("--groups", action="store_true",
                        help="the largest entry of each port group's arcs instead, for a new layout")
    args = parser.parse_args()

    old_tables, old_caps = read_model(args.old)
    new_tables, new_caps = read_model(args.new)
    if not old_tables or not new_tables:
        sys.exit("compare models: no timing tables read")
    if args.groups:
        return compare_groups(args, old_tables, new_tables)
    lines = [f"old {args.old}", f"new {args.new}", ""]
    missing = sorted(set(old_tables) ^ set(new_tables), key=str)
    for key in missing:
        lines.append(f"only in {'old' if key in old_tables else 'new'}: {' '.join(str(part) for part in key)}")
    worst = {}
    for key in sorted(set(old_tables) & set(new_tables), key=str):
        old, new = old_tables[key], new_tables[key]
        if len(old) != len(new):
            lines.append(f"table size differs: {' '.join(str(part) for part in key)}")
            continue
        change, before, after = max(((abs(a - b), a, b) for a, b in zip(old, new)), default=(0.0, 0.0, 0.0))
        arc = key[:3]
        if change >= worst.get(arc, (0.0,))[0]:
            worst[arc] = (change, before, after, key[3])
    moved = [(arc, figures) for arc, figures in sorted(worst.items(), key=str) if figures[0] > args.threshold]
    lines.append(f"{len(worst)} arcs compared, {len(moved)} moved by more than {args.threshold} ps "
                 "(largest change in any table entry, with the entry before and after)")
    for (pin, related, kind), (change, before, after, table) in moved:
        lines.append(f"  {pin} from {related} ({kind}, {table}): {before:.2f} -> {after:.2f} ps")
    caps = [(pin, old_caps[pin], new_caps.get(pin)) for pin in sorted(old_caps)
            if new_caps.get(pin) is None or abs(old_caps[pin] - new_caps[pin]) > args.threshold * 0.01]
    lines.append(f"{len(old_caps)} pin capacitances compared, {len(caps)} differ by more than "
                 f"{args.threshold * 0.01:.3f} fF")
    for pin, old, new in caps:
        lines.append(f"  {pin}: {old} -> {new}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
