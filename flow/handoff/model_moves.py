#!/usr/bin/env python3
"""Timing arcs that moved between two models of one layout, table by table at the same index points."""
import argparse
import re
import sys
from bisect import bisect_right

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def read_model(path):
    """Map (pin, related pin, timing type, table) to (variables, index_1, index_2, values)."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    templates = {}
    tables = {}
    template = None
    table = None
    pin = pin_depth = related = kind = None
    groups = {}
    depth = 0
    pending = ""
    for line in lines:
        stripped = line.strip()
        if pending:
            pending += stripped
            if not stripped.endswith(";"):
                continue
            stripped, pending = pending, ""
        elif re.match(r"(values|index_\d)\s*\(", stripped) and not stripped.endswith(";"):
            pending = stripped
            continue

        match = re.match(r"lu_table_template\s*\(\s*(\w+)\s*\)", stripped)
        if match:
            template = templates.setdefault(match.group(1), {"variables": [], "index": {}})
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin, pin_depth = match.group(1), depth
        elif pin and re.match(r"timing\s*\(\s*\)", stripped):
            related = kind = None
        elif pin and stripped.startswith("related_pin"):
            related = stripped.split(":")[1].strip(' ;"')
        elif pin and stripped.startswith("timing_type"):
            kind = stripped.split(":")[1].strip(" ;")
            count = groups.get((pin, related, kind), 0) + 1
            groups[(pin, related, kind)] = count
            if count > 1:
                kind = f"{kind} {count}"
        elif pin and re.match(rf"({'|'.join(TABLES)})\s*\(", stripped):
            name, used = re.match(r"(\w+)\s*\(\s*(\w*)\s*\)", stripped).groups()
            table = {"template": used, "index": {}, "values": []}
            tables[(pin, related, kind, name)] = table
        elif re.match(r"variable_\d\s*:", stripped) and template is not None and table is None:
            template["variables"].append(stripped.split(":")[1].strip(" ;"))
        elif re.match(r"index_\d\s*\(", stripped):
            target = table if table is not None else template
            if target is not None:
                target["index"][int(stripped[6])] = numbers(stripped.split("(", 1)[1])
        elif stripped.startswith("values") and table is not None:
            table["values"] = numbers(stripped.split("(", 1)[1])

        depth += line.count("{") - line.count("}")
        if "}" in line:
            table = None
            if not pin:
                template = None
        if pin_depth is not None and depth <= pin_depth:
            pin = pin_depth = related = kind = None

    resolved = {}
    for key, table in tables.items():
        base = templates.get(table["template"], {"variables": [], "index": {}})
        index = dict(base["index"], **table["index"])
        resolved[key] = (tuple(base["variables"]), index.get(1, []), index.get(2, []), table["values"])
    return resolved


def interpolate(points, x):
    """Segment of the sorted points that holds x, or the end segment beyond them."""
    if len(points) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect_right(points, x), 1), len(points) - 1)
    lower = upper - 1
    return lower, upper, (x - points[lower]) / (points[upper] - points[lower])


def evaluate(index_1, index_2, values, x, y):
    if not index_2:
        low, high, share = interpolate(index_1, x)
        return values[low] + share * (values[high] - values[low])
    columns = len(index_2)
    low_x, high_x, share_x = interpolate(index_1, x)
    low_y, high_y, share_y = interpolate(index_2, y)

    def at(row, column):
        return values[row * columns + column]

    near = at(low_x, low_y) + share_y * (at(low_x, high_y) - at(low_x, low_y))
    far = at(high_x, low_y) + share_y * (at(high_x, high_y) - at(high_x, low_y))
    return near + share_x * (far - near)


def change_of(old, new):
    """Largest change over the old table's points, the entry before and after, and whether points differ."""
    variables_old, old_1, old_2, old_values = old
    variables_new, new_1, new_2, new_values = new
    if variables_old != variables_new or bool(old_2) != bool(new_2):
        return None
    if len(old_values) != max(len(old_1), 1) * max(len(old_2), 1) or \
            len(new_values) != max(len(new_1), 1) * max(len(new_2), 1):
        return None
    if (old_1, old_2) == (new_1, new_2) or not old_1:
        pairs = list(zip(old_values, new_values))
        moved = False
    else:
        pairs = []
        for row, x in enumerate(old_1):
            for column, y in enumerate(old_2 or [0.0]):
                pairs.append((old_values[row * max(len(old_2), 1) + column], evaluate(new_1, new_2, new_values, x, y)))
        moved = True
    change, before, after = max(((abs(b - a), a, b) for a, b in pairs), default=(0.0, 0.0, 0.0))
    return change, before, after, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--threshold", type=float, default=0.5, help="ps")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    old_tables = read_model(args.old)
    new_tables = read_model(args.new)
    if not old_tables or not new_tables:
        sys.exit("model moves: no timing tables read")

    lines = [f"old {args.old}", f"new {args.new}", ""]
    missing = sorted(set(old_tables) ^ set(new_tables), key=str)
    for key in missing:
        lines.append(f"only in {'old' if key in old_tables else 'new'}: {' '.join(str(part) for part in key)}")
    worst = {}
    unread = []
    reindexed = 0
    for key in sorted(set(old_tables) & set(new_tables), key=str):
        result = change_of(old_tables[key], new_tables[key])
        if result is None:
            unread.append(key)
            continue
        change, before, after, moved = result
        reindexed += moved
        arc = key[:3]
        if change >= worst.get(arc, (-1.0,))[0]:
            worst[arc] = (change, before, after, key[3], moved)
    for key in unread:
        lines.append(f"not comparable (other variables or table shape): {' '.join(str(part) for part in key)}")
    moved_arcs = [(arc, figures) for arc, figures in sorted(worst.items(), key=str) if figures[0] > args.threshold]
    lines.append(f"{len(worst)} arcs compared, {len(moved_arcs)} moved by more than {args.threshold} ps "
                 f"at the same points; {reindexed} tables had other index points and were read at the old ones")
    for (pin, related, kind), (change, before, after, table, moved) in moved_arcs:
        lines.append(f"  {pin} from {related} ({kind}, {table}): {before:.2f} -> {after:.2f} ps"
                     f"{' (read at the old points)' if moved else ''}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if missing or unread else 0


if __name__ == "__main__":
    sys.exit(main())
