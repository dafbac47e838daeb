#!/usr/bin/env python3
"""Sort the worst setup endpoints of each level and of flat timing into path
classes, and split each level's hold buffers into shift and functional ones."""
import argparse
import re
import sys

PARTITION_PREFIX = re.compile(r"^(u_tile_[0-3]|u_merge)/")
BUS_PORT = re.compile(r"^(disp_|drain_|ret_|pair_)")

# Endpoint classes in order of precedence: (class, level, pattern on the endpoint)
ENDPOINT_CLASSES = [
    ("PE multiply stage", "sge_tile", r"u_pe\.(product_stage|product_sum|product_carry)"),
    ("PE accumulate stage", "sge_tile", r"u_pe\.(partial|sum)\["),
    ("accumulate pipeline beside the macro access", "sge_tile", r"^(u_accumulate|u_psum_)"),
    ("tile drain and stations", "sge_tile", r"^(u_drain|u_dispatch_station|u_drain_station|u_pair_fifo|ret_)"),
    ("merge min-finder and walker", "sge_merge", r""),
    ("dispatcher queue read", "sge_top", r"^u_dispatch\."),
    ("egress FIFO read", "sge_top", r"^u_egress\."),
    ("ingress parser", "sge_top", r"^u_ingress\."),
    ("APB and counter registers", "sge_top", r"^u_regs\."),
    ("drain scheduler and control", "sge_top", r"^(u_drain|u_window|u_reset)\."),
]
CLASS_ORDER = ["PE multiply stage", "PE accumulate stage", "accumulate pipeline beside the macro access",
               "tile drain and stations", "merge min-finder and walker", "dispatcher queue read",
               "egress FIFO read", "ingress parser", "APB and counter registers", "drain scheduler and control",
               "bus segments", "port paths", "clock gating checks", "other"]


def owner(name, level):
    """Level that a pin belongs to, and the pin's name inside that level."""
    if level != "flat":
        return level, name
    match = PARTITION_PREFIX.match(name)
    if not match:
        return "sge_top", name
    inner = name[match.end():]
    return ("sge_merge" if match.group(1) == "u_merge" else "sge_tile"), inner


def instance_of(name):
    match = PARTITION_PREFIX.match(name)
    return match.group(1) if match else "top"


def is_port(name):
    return "/" not in name


def classify(start, end, level):
    start_level, start_name = owner(start, level)
    end_level, end_name = owner(end, level)
    if re.search(r"u_icg/(ENA|SE)$", end_name):
        return "clock gating checks"
    if level == "flat" and not (is_port(start) or is_port(end)) and instance_of(start) != instance_of(end):
        return "port paths" if start.startswith("u_reset.") else "bus segments"
    if level == "sge_top" and (re.match(r"^u_(tile_[0-3]|merge)/", start) or re.match(r"^u_(tile_[0-3]|merge)/", end)):
        pin = start if re.match(r"^u_(tile_[0-3]|merge)/", start) else end
        return "bus segments" if BUS_PORT.match(pin.split("/", 1)[1]) else "port paths"
    for name in (start_name, end_name):
        if is_port(name) and (start_level == end_level):
            if level != "sge_top" and level != "flat" and BUS_PORT.match(name):
                return "bus segments"
            return "port paths"
    for klass, klass_level, pattern in ENDPOINT_CLASSES:
        if end_level == klass_level and re.search(pattern, end_name):
            return klass
    return "other"


def read_paths(path):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["startpoint", "endpoint", "slack_ps"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: expected three fields")
            try:
                rows.append((fields[0], fields[1], float(fields[2])))
            except ValueError:
                sys.exit(f"{path}:{number}: slack '{fields[2]}' is not a number")
    if not rows:
        sys.exit(f"{path}: no paths")
    return rows


def read_hold(path):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["buffer", "master", "kind", "setup_slack_ps", "sinks"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[2] not in ("shift", "functional", "unconnected"):
                sys.exit(f"{path}:{number}: unparsed line")
            rows.append((fields[0], fields[1], fields[2], float(fields[3]), fields[4]))
    return rows


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return lines


def pattern_of(name):
    name = name.replace("\\", "")
    return re.sub(r"\$_[A-Z0-9_]+_", "", re.sub(r"\[[0-9]+\]", "[*]", name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", action="append", default=[], help="LABEL:LEVEL:FILE of worst endpoints")
    parser.add_argument("--hold", action="append", default=[], help="LEVEL:FILE of hold buffers")
    parser.add_argument("--floor", type=float, default=20.0)
    parser.add_argument("--critical", type=float, default=50.0,
                        help="setup slack (ps) under which a hold buffer's path counts as setup-critical")
    parser.add_argument("--title", default="Path classes")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    lines = [".. Generated by flow/timing/path_classes.py", "", args.title, "=" * len(args.title), ""]
    for entry in args.paths:
        label, level, path = entry.split(":", 2)
        rows = read_paths(path)
        classes = {}
        for start, end, slack in rows:
            klass = classify(start, end, level)
            item = classes.setdefault(klass, {"worst": slack, "floor": 0, "negative": 0, "listed": 0, "path": (start, end)})
            if slack < item["worst"]:
                item["worst"] = slack
                item["path"] = (start, end)
            item["listed"] += 1
            item["floor"] += slack < args.floor
            item["negative"] += slack < 0
        deepest = max(slack for _, _, slack in rows)
        lines += [label, "-" * len(label), "",
                  f"The {len(rows)} worst setup endpoints (down to {deepest:+.1f} ps), by class.", ""]
        body = []
        for klass in CLASS_ORDER:
            if klass in classes:
                item = classes[klass]
                body.append((klass, f"{item['worst']:+.1f}", item["negative"], item["floor"], item["listed"],
                             f"{pattern_of(item['path'][0])} -> {pattern_of(item['path'][1])}"))
        lines += table(("class", "worst (ps)", "under 0", f"under +{args.floor:.0f}", "listed", "worst path"), body)
        lines.append("")
    for entry in args.hold:
        level, path = entry.split(":", 1)
        rows = read_hold(path)
        counts = {kind: sum(1 for row in rows if row[2] == kind) for kind in ("shift", "functional", "unconnected")}
        critical = sorted((row for row in rows if row[3] < args.critical), key=lambda row: row[3])
        title = f"Hold buffers of {level}"
        lines += [title, "-" * len(title), "",
                  f"{len(rows)} hold buffers: {counts['shift']} on shift paths (ending only on scan inputs), "
                  f"{counts['functional']} on functional paths, {counts['unconnected']} unconnected. "
                  f"{len(critical)} lie on paths with less than {args.critical:+.0f} ps of setup slack.", ""]
        if critical:
            lines += table(("buffer", "kind", "setup slack (ps)", "sinks"),
                           [(row[0], row[2], f"{row[3]:+.1f}", pattern_of(row[4])) for row in critical[:40]])
            if len(critical) > 40:
                lines.append(f"and {len(critical) - 40} more")
            lines.append("")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
