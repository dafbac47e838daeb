#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools"))
import cell_split  # noqa: E402
import path_classes  # noqa: E402
import router_log  # noqa: E402

LEVELS = cell_split.LEVELS
COPIES = cell_split.COPIES
SHORT = {"sge_tile": "tile", "sge_merge": "merge", "sge_top": "top"}
STAGES = ("placed", "cts", "groute", "eco")
STAGE_LOGS = {"placed": "place.log", "cts": "cts.log", "groute": "groute.log", "eco": "eco.log"}
STAGE_NAMES = {"placed": "placement", "cts": "clock tree", "groute": "global route", "eco": "ECO"}
LINK_CLASSES = (("leaf", "within one clock leaf"), ("between", "between leaves"), ("gate", "across a clock gate"),
                ("port", "from a scan input"))
REPAIR = re.compile(r"^(%s)\d+$" % "|".join(cell_split.REPAIR_PREFIXES))
FLOOR_PS = 15.0
MARGIN_PS = 25.0

# Repair counts of the layout logs: key, label
LOG_COUNTS = (
    ("slew", "slew violations"),
    ("fanout", "fanout violations"),
    ("capacitance", "capacitance violations"),
    ("long_wires", "long wires"),
    ("near_limits", "nets too near their limits for routing"),
    ("into_blocks", "nets into or over blocks"),
    ("design_buffers", "buffers of the electrical repair"),
    ("setup_buffers", "buffers of the setup repair"),
    ("removed_buffers", "buffers removed by the setup repair"),
    ("hold_buffers", "hold buffers"),
    ("buffer_cap", "hold repairs stopped at the buffer cap"),
    ("neighbour_pins", "block pins that switching neighbours may disturb (last report)"),
)


class Failure(Exception):
    pass


# READING

def read_tsv(path):
    if not path.exists():
        raise Failure(f"{path}: missing, run hold_breakdown.tcl first")
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def clean(name):
    return name.replace("\\", "")


def number(text):
    return float(text) if text not in ("", None) else None


def read_stage_lists(folder):
    first = {}
    for stage in STAGES:
        path = folder / f"{stage}.insts"
        if not path.exists():
            raise Failure(f"{path}: missing, list the stage's database first")
        with open(path) as file:
            for line in file:
                first.setdefault(line.split("\t", 1)[0], stage)
    return first


def read_log_counts(level_dir):
    counts = {}
    for stage, log in STAGE_LOGS.items():
        path = level_dir / log
        if not path.exists():
            raise Failure(f"{path}: missing")
        with open(path) as file:
            lines = file.readlines()
        for key, value in router_log.repair_counts(lines).items():
            counts[stage, key] = value
    return counts


# STATISTICS

def percentile(values, share):
    values = sorted(values)
    if not values:
        return None
    return values[min(len(values) - 1, int(share * len(values)))]


def ps(value, sign=True):
    if value is None:
        return ""
    return f"{value:+.1f}" if sign else f"{value:.1f}"


def spread(values, sign=True):
    """Least, 10th percentile, median, 90th percentile and largest"""
    if not values:
        return ["", "", "", "", ""]
    return [ps(min(values), sign), ps(percentile(values, 0.1), sign), ps(percentile(values, 0.5), sign),
            ps(percentile(values, 0.9), sign), ps(max(values), sign)]


def whole(value):
    return f"{value:,d}"


def area(value):
    return f"{value:,.1f}"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines + [""]


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return lines + [""]


def literal(lines):
    return ["::", ""] + ["    " + line for line in lines] + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text, indent=""):
    words = text.split()
    lines = []
    line = ""
    for word in words:
        if line and len(line) + 1 + len(word) > 76:
            lines.append(line)
            line = indent + word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


# SHIFT LINKS

def link_rows(folder, kinds):
    links = []
    for row in read_tsv(folder / "links.tsv"):
        buffers = [name for name in row["hold_buffers"].split(",") if name]
        shift = [name for name in buffers if kinds.get(name, (None,))[0] == "shift"]
        links.append({
            "class": row["class"],
            "buffers": buffers,
            "shift": shift,
            "shift_area": sum(kinds[name][1] for name in shift),
            "slack": number(row["slack_ps"]),
            "before": number(row["before_ps"]),
            "chain": number(row["chain_ps"]),
            "skew": number(row["skew_ps"]),
            "check_skew": number(row["check_skew_ps"]),
        })
    return links


def link_summary(links):
    summary = {}
    for key, _ in LINK_CLASSES:
        group = [link for link in links if link["class"] == key]
        summary[key] = {
            "links": len(group),
            "shift_links": sum(1 for link in group if link["shift"]),
            "shared_links": sum(1 for link in group if link["buffers"] and not link["shift"]),
            "bare_links": sum(1 for link in group if not link["buffers"]),
            "buffers": sum(len(link["shift"]) for link in group),
            "area": sum(link["shift_area"] for link in group),
            "group": group,
        }
    return summary


# FUNCTIONAL HOLD BUFFERS

def end_kind(row):
    end = clean(row["endpoint"])
    master = row["end_master"]
    if not end:
        return "no hold path found"
    if master == "port":
        return "output port"
    if master.startswith("fakeram"):
        return "macro pin"
    if master in cell_split.PARTITIONS:
        return "partition pin"
    if master.startswith("ICG"):
        return "clock gate enable"
    pin = end.rsplit("/", 1)[-1]
    if master.startswith(("SDFH", "DFF")):
        return {"D": "register D", "SI": "register SI, chain shared with a D",
                "SE": "register SE"}.get(pin, f"register {pin}")
    return f"{master} {pin}"


def summary_class(row, kind):
    start = clean(row["startpoint"])
    if kind == "output port" or (start and "/" not in start):
        return "port"
    if kind == "macro pin":
        return "macro"
    if kind == "partition pin":
        return "partition"
    return "functional"


# REPAIR BUFFERS

def net_class(row):
    source_kind = row["source_kind"]
    source = re.sub(r"\[\d+\]", "", clean(row["source"]))
    pins = [clean(pin) for pin in row["sink_pins"].split(",") if pin]
    ports = {pin.split(":", 1)[1] for pin in pins if pin.startswith("port:")}
    partition = {pin.split(":", 1)[1] for pin in pins if pin.startswith("partition:")}
    macros = [pin for pin in pins if pin.startswith("macro:")]
    if source_kind == "port":
        ports.add(source)
    if source_kind == "partition":
        partition.add(source)
    names = ports | {pin.split("/", 1)[1] for pin in partition}
    if names & {"scan_en", "scan_mode"}:
        return "scan_en and scan_mode trees"
    if names & {"rst_n", "presetn"} or (source_kind == "register" and source.startswith("u_reset.")):
        return "reset trees"
    if names & {"scan_in", "scan_out"}:
        return "scan chains through the top"
    if any(path_classes.BUS_PORT.match(pin.split("/", 1)[1]) for pin in partition):
        return "bus segments at partition pins"
    if source_kind == "macro":
        return "value macros' read data"
    if macros:
        return "value macros' address and write data"
    if partition:
        return "other partition pins"
    if any(name.startswith(("s_axis", "m_axis")) for name in ports):
        return "stream ports"
    if ports:
        return "other ports"
    return "logic inside the top"


NET_CLASS_ORDER = ["bus segments at partition pins", "other partition pins", "value macros' read data",
                   "value macros' address and write data", "scan_en and scan_mode trees", "reset trees",
                   "scan chains through the top", "stream ports", "other ports", "logic inside the top"]


# RECORD

def cell_section(build, kit):
    levels, engine = cell_split.split_build(build, kit, 0.01)
    lines = heading("Cells by kind", "-")
    lines += paragraph(
        "Each level's placed cells from its final DEF, sized by the kit's, the macros' and the partitions' LEF "
        "views, and named as the flow names what it inserts. Logic is every cell whose name is in the level's "
        "synthesized netlist (scan flops included), and ties are tie cells that layout added. The standard "
        "cells of every level add up exactly to the sign-off run's cell area and placed count, which take every "
        "instance of LEF class CORE, CORE TIEHIGH or CORE TIELOW, and leave out spacers (fillers and decaps, "
        "CORE SPACER), taps and row-end cells (CORE WELLTAP), macros and partition blocks.")
    kinds = cell_split.ordered({kind: 1 for split in levels.values() for kind in split["kinds"]})
    kinds = [kind for kind in kinds if kind not in ("physical", "partitions")]
    header = ["kind"] + [f"{SHORT[level]} count" for level in LEVELS] + ["engine count"] \
        + [f"{SHORT[level]} um2" for level in LEVELS] + ["engine um2"]
    rows = []
    empty = {"count": 0, "area": 0.0}
    for kind in kinds + ["standard cells"]:
        if kind == "standard cells":
            items = [{"count": split["standard_count"], "area": split["standard_area"]} for split in levels.values()]
            total = {"count": engine["standard_count"], "area": engine["standard_area"]}
        else:
            items = [split["kinds"].get(kind, empty) for split in levels.values()]
            total = engine["kinds"].get(kind, empty)
        rows.append([kind] + [whole(item["count"]) for item in items] + [whole(total["count"])]
                    + [area(item["area"]) for item in items] + [area(total["area"])])
    lines += table(header, rows)
    signoff = ", ".join(f"{SHORT[level]} {split['signoff'][0]:,.1f} um2" for level, split in levels.items()
                        if split["signoff"] and split["signoff"][0] is not None)
    hold = engine["kinds"].get("hold", empty)
    repair = sum(item["area"] for kind, item in engine["kinds"].items() if kind.startswith("repair "))
    lines += paragraph(
        f"The engine counts the tile four times and leaves the top's partition blocks out. Sign-off gives "
        f"{signoff}. Hold buffers take {hold['area']:,.1f} um2, {100 * hold['area'] / engine['standard_area']:.1f}% "
        f"of the engine's standard cells, and repair buffers {repair:,.1f} um2 "
        f"({100 * repair / engine['standard_area']:.1f}%), most of it at the top. ``make cell-split`` writes "
        f"this split for a build and ``make cell-split-compare`` sets two builds side by side.")
    return lines, levels, engine


def shift_section(summaries, targets):
    lines = heading("Shift links", "-")
    lines += paragraph(
        "A scan link runs from a register's QN to the next register's SI, through whatever buffers the flow "
        "put on it. A link is within one leaf when both clock pins sit on one net, between leaves when the "
        "nets differ but the clock gates above them are the same, and across a clock gate when they are not. "
        "Shift buffers are the hold buffers whose chain ends only on scan inputs. A link whose buffers also "
        "serve a functional path (a shift register whose QN feeds the next D and SI alike) is counted as "
        "shared, and its buffers go with the functional ones.")
    header = ["level", "class", "links", "with shift buffers", "shared", "none", "shift buffers", "area (um2)"]
    rows = []
    totals = defaultdict(lambda: defaultdict(float))
    for level in LEVELS:
        for key, label in LINK_CLASSES:
            item = summaries[level][key]
            if not item["links"]:
                continue
            rows.append([SHORT[level], label, whole(item["links"]), whole(item["shift_links"]),
                         whole(item["shared_links"]), whole(item["bare_links"]), whole(item["buffers"]),
                         area(item["area"])])
            for field in ("links", "shift_links", "shared_links", "bare_links", "buffers", "area"):
                totals[key][field] += COPIES[level] * item[field]
    for key, label in LINK_CLASSES:
        item = totals[key]
        rows.append(["engine", label, whole(int(item["links"])), whole(int(item["shift_links"])),
                     whole(int(item["shared_links"])), whole(int(item["bare_links"])), whole(int(item["buffers"])),
                     area(item["area"])])
    lines += table(header, rows)

    lines += paragraph(
        "Skew is the capture register's clock arrival at FF less the launch register's, both as the timer "
        "gives them at the pins. The hold check sees more than that: the late derate on the capture side beyond "
        "the common point, which reconvergence pessimism removal gives back only on the shared part of the "
        "tree, so the check's own skew (capture arrival with the derate, less the credit, less the launch "
        "arrival) is given by its median. Both are taken over the links that carry any hold buffer.")
    header = ["level", "class", "skew least", "p10", "median", "p90", "largest", "check's skew, median"]
    rows = []
    for level in LEVELS:
        for key, label in LINK_CLASSES[:3]:
            group = [link for link in summaries[level][key]["group"] if link["buffers"]]
            if not group:
                continue
            skews = [link["skew"] for link in group if link["skew"] is not None]
            checks = [link["check_skew"] for link in group if link["check_skew"] is not None]
            rows.append([SHORT[level], label] + spread(skews) + [ps(percentile(checks, 0.5))])
    lines += table(header, rows)

    target = targets.get("scan links")
    lines += paragraph(
        "The hold slack before repair is the slack at FF on sign-off's extraction less the delay of the link's "
        "hold buffers on its worst path (first buffer's input to last buffer's output). The wires stay as "
        "routed, so this reads a little high where the chain lengthened the wire, and it is a reading of the "
        "final placement, not a new layout. "
        + (f"The column at or over target counts the links that would need no buffer at the class target of "
           f"{target:.1f} ps "
           f"(the floor of +{FLOOR_PS:.0f} ps plus the scan links' largest 99th percentile of estimate error "
           "at global route, below). " if target else "")
        + "Links without any buffer are given with their slack now, for comparison.")
    header = ["level", "class", "buffered", "before least", "p10", "median", "p90", "largest",
              f"under +{FLOOR_PS:.0f}", "at or over target", "no buffer", "their median slack"]
    rows = []
    for level in LEVELS:
        for key, label in LINK_CLASSES:
            group = summaries[level][key]["group"]
            buffered = [link for link in group if link["buffers"] and link["before"] is not None]
            bare = [link["slack"] for link in group if not link["buffers"] and link["slack"] is not None]
            if not group:
                continue
            before = [link["before"] for link in buffered]
            under = sum(1 for value in before if value < FLOOR_PS)
            over = sum(1 for value in before if target and value >= target)
            rows.append([SHORT[level], label, whole(len(buffered))] + spread(before)
                        + [whole(under), whole(over) if target else "", whole(len(bare)), ps(percentile(bare, 0.5))])
    lines += table(header, rows)
    if target:
        engine = defaultdict(int)
        for level in LEVELS:
            for key, _ in LINK_CLASSES:
                for link in summaries[level][key]["group"]:
                    if link["buffers"] and link["before"] is not None:
                        engine["buffered"] += COPIES[level]
                        engine["over"] += COPIES[level] * (link["before"] >= target)
                        engine["under"] += COPIES[level] * (link["before"] < FLOOR_PS)
        lines += paragraph(
            f"Over the engine, {whole(engine['over'])} of the {whole(engine['buffered'])} buffered links start at "
            f"or over the class target and would need no buffer at it, and {whole(engine['under'])} start under "
            "the floor and need one whatever the target.")
    return lines, totals


def functional_section(functional):
    lines = heading("Functional hold buffers", "-")
    lines += paragraph(
        "Every other hold buffer is put with the worst hold path at FF through the head of its chain that "
        "passes it, and that path is sorted into release 1.4's path classes (``flow/timing/path_classes.py``) "
        "and by the kind of its endpoint. A chain that ends on a register's D and on the next register's SI "
        "may have its worst path into the SI.")
    for title, field in (("By path class", "class"), ("By endpoint", "end")):
        counts = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
        for level in LEVELS:
            for row in functional[level]:
                counts[row[field]][level][0] += 1
                counts[row[field]][level][1] += row["area"]
        order = sorted(counts, key=lambda key: -sum(COPIES[level] * counts[key][level][1] for level in LEVELS))
        rows = []
        for key in order:
            cells = [key]
            for level in LEVELS:
                count, size = counts[key].get(level, [0, 0.0])
                cells += [whole(count) if count else "", area(size) if count else ""]
            cells.append(area(sum(COPIES[level] * counts[key][level][1] for level in LEVELS)))
            rows.append(cells)
        header = ["class" if field == "class" else "endpoint"]
        for level in LEVELS:
            header += [f"{SHORT[level]}", "um2"]
        header.append("engine um2")
        lines += [f"{title}:", ""] + table(header, rows)
    found = {row["end"] for level in LEVELS for row in functional[level]}
    missing = [kind for kind in ("output port", "partition pin", "clock gate enable") if kind not in found]
    names = {"output port": "an output port", "partition pin": "a partition pin of the top",
             "clock gate enable": "a clock gate's enable"}
    if missing:
        listed = [names[kind] for kind in missing]
        text = listed[0] if len(listed) == 1 else ", ".join(listed[:-1]) + " or " + listed[-1]
        lines += paragraph(f"No functional hold buffer ends at {text}.")
    return lines


def same_lists(folder, first, second):
    paths = [folder / f"{name}.txt" for name in (first, second)]
    return all(path.exists() for path in paths) and paths[0].read_bytes() == paths[1].read_bytes()


def stage_section(hold_rows, first_stages, functional_kinds):
    lines = heading("Hold buffers by stage", "-")
    lines += paragraph(
        "Each hold buffer goes to the stage whose database first holds it: the repair after the clock tree, "
        "the repair on the global routes, or the level's ECO on the extracted wires.")
    rows = []
    eco = Counter()
    for level in LEVELS:
        counts = Counter()
        for row in hold_rows[level]:
            stage = first_stages[level].get(row["buffer"], "eco")
            counts[row["kind"], stage] += 1
            if stage == "eco":
                eco[functional_kinds[level].get(row["buffer"], "shift")] += COPIES[level]
        for kind in ("shift", "functional"):
            rows.append([SHORT[level], kind] + [whole(counts[kind, stage]) for stage in STAGES[1:]]
                        + [whole(sum(counts[kind, stage] for stage in STAGES))])
    lines += table(["level", "kind"] + [STAGE_NAMES[stage] for stage in STAGES[1:]] + ["final"], rows)
    total = sum(eco.values())
    lines += paragraph(
        f"Over the engine the ECOs added {whole(total)} hold buffers, {whole(eco['shift'])} of them on shift "
        f"links, {whole(eco['register D'])} before register D pins and {whole(eco['macro pin'])} before macro "
        "pins, so the extracted wires put paths of every kind back under the margin, not only the macros' as "
        "the ECO scripts expect.")
    return lines


def error_section(est):
    lines = heading("Estimate error", "-")
    lines += paragraph(
        "The flow's hold slack at FF at each stage's estimate against sign-off's on the same final netlist, "
        "for the endpoints within 40 ps of the +15 ps floor at sign-off (``flow/timing/hold_error.py`` on the "
        "lists of ``flow/timing/hold_estimate.tcl``). A positive error is an estimate that reads more slack "
        "than sign-off finds."
        + (" The router's extraction read once for both corners gave the same lists as read a corner each."
           if all(same_lists(est / level, "router_once", "router") for level in LEVELS) else ""))
    tables = {}
    for level in LEVELS:
        folder = est / level
        result = subprocess.run([sys.executable, str(Path(__file__).resolve().parent / "hold_error.py"), str(folder)],
                                capture_output=True, text=True)
        if result.returncode:
            raise Failure(f"hold_error.py {folder}: {result.stderr.strip() or 'failed'}")
        output = result.stdout.rstrip("\n").splitlines()
        tables[level] = output
        lines += [f"{SHORT[level]}:", ""] + literal(output)
    worst = defaultdict(dict)
    for level, output in tables.items():
        for line in output[1:]:
            words = line.split()
            stage, p99 = words[-6], float(words[-3])
            group = " ".join(words[:-6])
            worst[group][stage] = max(worst[group].get(stage, p99), p99)
    rows = []
    targets = {}
    for group in sorted(worst):
        cells = [group]
        for stage in ("placement", "groute", "router"):
            error = worst[group].get(stage)
            cells.append("" if error is None else f"{FLOOR_PS + max(0.0, error):.1f}")
        targets[group] = FLOOR_PS + max(0.0, worst[group].get("groute", 0.0))
        rows.append(cells)
    lines += paragraph(
        f"A class's target is the floor of +{FLOOR_PS:.0f} ps plus the largest 99th percentile of its error over "
        "the three levels, for the estimate of the stage where the repair runs:")
    lines += table(["class", "at placement (ps)", "at global route", "on the router's extraction"], rows)
    return lines, targets


def repair_section(build, folder, first_stage):
    lines = heading("Repair buffers of the top", "-")
    rows = [row for row in read_tsv(folder / "repair.tsv")]
    for row in rows:
        row["kind"] = REPAIR.match(row["buffer"]).group(1)
        row["stage"] = first_stage.get(row["buffer"], "eco")
        row["net"] = net_class(row)
        row["area"] = float(row["area"])
    kinds = [prefix for prefix in cell_split.REPAIR_PREFIXES if any(row["kind"] == prefix for row in rows)]

    by_stage = Counter((row["kind"], row["stage"]) for row in rows)
    table_rows = []
    for kind in kinds:
        table_rows.append([kind] + [whole(by_stage[kind, stage]) if by_stage[kind, stage] else "" for stage in STAGES]
                          + [whole(sum(by_stage[kind, stage] for stage in STAGES)),
                             area(sum(row["area"] for row in rows if row["kind"] == kind))])
    table_rows.append(["all"] + [whole(sum(by_stage[kind, stage] for kind in kinds)) for stage in STAGES]
                      + [whole(len(rows)), area(sum(row["area"] for row in rows))])
    lines += paragraph(
        "The top's repair buffers in its final database, by name and by the stage whose database first holds "
        "them. Buffers that a later stage removed are not counted.")
    lines += table(["kind"] + [STAGE_NAMES[stage] for stage in STAGES] + ["final", "um2"], table_rows)

    counts = read_log_counts(build / "sge_top")
    log_rows = []
    for code, label in LOG_COUNTS:
        values = [counts.get((stage, code)) for stage in STAGES]
        if any(value for value in values):
            log_rows.append([label] + [whole(value) if value else "" for value in values])
    lines += paragraph("What the top's stage logs report of the repairs (each stage's total):")
    lines += table(["count of"] + [STAGE_NAMES[stage] for stage in STAGES], log_rows)

    by_net = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for row in rows:
        by_net[row["net"]][row["kind"]][0] += 1
        by_net[row["net"]][row["kind"]][1] += row["area"]
    net_rows = []
    for net in NET_CLASS_ORDER:
        if net not in by_net:
            continue
        items = by_net[net]
        net_rows.append([net] + [whole(items[kind][0]) if items[kind][0] else "" for kind in kinds]
                        + [whole(sum(item[0] for item in items.values())),
                           area(sum(item[1] for item in items.values()))])
    lines += paragraph(
        "Each buffer's net is followed back through the flow's buffers to its source and forward to its leaf "
        "pins, and sorted by those ends in this order: scan_en and scan_mode, resets, scan chains, the "
        "partitions' bus pins (``disp_``, ``drain_``, ``ret_`` and ``pair_``), the value macros, other "
        "partition pins, the stream ports, other ports, and logic of the top alone.")
    lines += table(["net"] + kinds + ["all", "um2"], net_rows)
    read = sum(1 for row in rows if row["net"] == "value macros' read data")
    into = sum(1 for row in rows if row["net"] == "value macros' address and write data")
    bus = [row for row in rows if row["net"] == "bus segments at partition pins"]
    drain = sum(1 for row in bus if row["source_kind"] == "partition" and "/drain_out" in row["source"])
    dispatch = sum(1 for row in bus if "/disp_in" in row["sink_pins"])
    lines += paragraph(
        f"The value macros' read data carries {whole(read)} of them and their address and write data "
        f"{whole(into)}. Of the {whole(len(bus))} on bus segments, {whole(drain)} sit on the drain bus out of "
        f"a tile and {whole(dispatch)} on the dispatch buses into the tiles.")
    return lines, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True, help="the build that was measured")
    parser.add_argument("--hold", type=Path, required=True, help="hold_breakdown.tcl's output, one folder a level")
    parser.add_argument("--est", type=Path, required=True, help="hold_estimate.tcl's endpoint lists, one folder a level")
    parser.add_argument("--kit", type=Path, help="the ASAP7 platform folder, by default FLOW_HOME's")
    parser.add_argument("--release", default="1.4")
    parser.add_argument("--commit", default="7348f79", help="the commit of the release build")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()
    args.kit = cell_split.kit_folder(args.kit)
    try:
        write_record(args)
    except (Failure, cell_split.Failure) as error:
        sys.exit(f"hold_breakdown: {error}")


def write_record(args):
    hold_rows = {}
    kinds = {}
    for level in LEVELS:
        hold_rows[level] = read_tsv(args.hold / level / "hold.tsv")
        kinds[level] = {row["buffer"]: (row["kind"], float(row["area"])) for row in hold_rows[level]}

    summaries = {level: link_summary(link_rows(args.hold / level, kinds[level])) for level in LEVELS}
    functional = {}
    functional_kinds = {level: {} for level in LEVELS}
    for level in LEVELS:
        functional[level] = []
        for row in hold_rows[level]:
            if row["kind"] == "shift":
                continue
            kind = end_kind(row)
            functional_kinds[level][row["buffer"]] = kind
            start, end = clean(row["startpoint"]), clean(row["endpoint"])
            functional[level].append({
                "area": float(row["area"]),
                "end": kind,
                "class": path_classes.classify(start, end, level) if end else "no hold path found",
                "summary": summary_class(row, kind),
            })

    title = f"Hold and repair buffers of release {args.release}"
    lines = [title, "=" * len(title), ""]
    cells, levels_split, engine = cell_section(args.build, args.kit)
    errors, targets = error_section(args.est)
    shift, link_totals = shift_section(summaries, targets)
    first_stages = {level: read_stage_lists(args.hold / level) for level in LEVELS}
    first_stage = first_stages["sge_top"]
    repair, repair_rows = repair_section(args.build, args.hold / "sge_top", first_stage)

    hold_engine = engine["kinds"]["hold"]
    lines += paragraph(
        f"Release {args.release} was laid out with one hold margin of {MARGIN_PS:.0f} ps at FF for every path, "
        "repaired after the clock tree, again on the global routes and once more in each level's ECO, and with "
        "the electrical repair at placement, after the clock tree and on the global routes (and in the top's "
        "ECO). Its engine carries "
        f"{whole(hold_engine['count'])} hold buffers ({area(hold_engine['area'])} um2) and "
        f"{whole(sum(item['count'] for kind, item in engine['kinds'].items() if kind.startswith('repair ')))} "
        "repair buffers, where sign-off asks for a hold slack of +15 ps at FF. We split them here by cause, so "
        "that release 1.5 can be laid out with far fewer of them, from the release build's final databases "
        "timed on sign-off's extraction.")
    lines += cells + shift
    lines += functional_section(functional)
    lines += stage_section(hold_rows, first_stages, functional_kinds)
    lines += errors
    lines += repair

    lines += causes(args.build, summaries, repair_rows)
    lines += summary(link_totals, functional, repair_rows, levels_split)
    lines += unchecked(levels_split)
    lines += heading("Making this record again", "-")
    record = f"runs/hold_{args.release.replace('.', '_')}.rst"
    lines += literal([f"make hold-breakdown THREADS=3 HOLD_BUILD=REL HOLD_DIR=OUT HOLD_RECORD={record}"])
    lines += paragraph(
        f"REL is a copy of release {args.release}'s release build (commit ``{args.commit}``) with its sign-off runs in "
        "REL/signoff, and OUT a folder outside it. The estimate lists are read from ``HOLD_EST``, by default "
        "the ``est`` folder of the working build, where ``flow/timing/hold_estimate.tcl`` wrote them for each "
        "level. The target runs ``flow/timing/hold_breakdown.tcl`` on every level's stage databases and on "
        "its final database, then ``flow/timing/hold_breakdown.py``, which writes this file. "
        "``make cell-split BUILD=REL CELLS_DIR=OUT`` writes the cell split alone.")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    while lines and lines[-1] == "":
        lines.pop()
    args.output.write_text("\n".join(lines) + "\n")
    print(f"wrote {args.output}")


def causes(build, summaries, repair_rows):
    lines = heading("Causes", "-")
    leaf = summaries["sge_tile"]["leaf"]
    before = [link["before"] for link in leaf["group"] if link["buffers"] and link["before"] is not None]
    bare = [link["slack"] for link in leaf["group"] if not link["buffers"] and link["slack"] is not None]
    single = [link["chain"] for level in LEVELS for link in summaries[level]["leaf"]["group"]
              if len(link["buffers"]) == 1 and link["chain"]]
    check = {key: percentile([link["check_skew"] for level in LEVELS for link in summaries[level][key]["group"]
                              if link["buffers"] and link["check_skew"] is not None], 0.5)
             for key in ("between", "gate")}
    lines += paragraph(
        "Shift links within one leaf have no skew to speak of, so their hold slack is the launch register's "
        "clock-to-QN delay and the short wire against the SI pin's hold time and the 8 ps of uncertainty. In "
        f"the tile that leaves a median of {ps(percentile(before, 0.5))} ps before repair, under the "
        f"{MARGIN_PS:.0f} ps margin, with {100 * sum(1 for value in before if value < FLOOR_PS) / len(before):.0f}% "
        "of the buffered links under the floor itself, and a single buffer (median "
        f"{ps(percentile(single, 0.5), False)} ps at FF on the links that have one) lifts most of them over "
        f"it. The links that need none have more delay of their own (median slack {ps(percentile(bare, 0.5))} ps). "
        "Links between leaves and across clock gates add the part of the tree that the check does not share. "
        "The reconvergence credit covers only the common path, so the late derate on the capture branch "
        f"reads as a median of {ps(check['between'])} ps of skew between leaves and {ps(check['gate'])} ps "
        "across a gate in the check, and these links take longer chains.")
    capped = [SHORT[level] for level in LEVELS if read_log_counts(build / level).get(("cts", "buffer_cap"))]
    where = "at every level" if len(capped) == len(LEVELS) else "in the " + " and ".join(capped)
    lines += paragraph(
        "Functional hold buffers gather at the macros' data pins (in the tile the accumulate pipeline's write "
        "data into the partial-sum macros), at the partitions' input registers, whose budgets give the inputs "
        "a minimum delay of zero at the mean clock arrival, and at the top's stream input registers, which are "
        "clocked early for setup. "
        + (f"The hold repair after the clock tree stopped at its buffer cap (20% by default) {where}, "
           "so the global-route repair carried on from there. " if capped else "")
        + "The ECOs added more on the extracted wires (above).")
    counts = read_log_counts(build / "sge_top")
    load_slew = [row for row in repair_rows if row["kind"] == "load_slew"]
    at_groute = sum(1 for row in load_slew if row["stage"] == "groute")
    narrow = counts.get(("groute", "near_limits"), 0)
    blocks = counts.get(("groute", "into_blocks"), 0)
    slew = counts.get(("groute", "slew"), 0)
    clean_checks = all((build / level / "final_electrical.rpt").exists()
                       and not (build / level / "final_electrical.rpt").read_text().strip() for level in LEVELS)
    lines += paragraph(
        f"The top's repair buffers are mostly ``load_slew`` buffers of the electrical repair on the global "
        f"routes ({whole(at_groute)} of {whole(len(load_slew))}). That repair reported {whole(slew)} slew "
        f"violations there, against {whole(narrow)} nets it judged too near their limits for what routing may "
        f"add and {whole(blocks)} nets into or over blocks that it gave sharper edges. Neither of the two is a "
        "limit of the library or the constraints. The layout tool's help counts resets, the inputs of blocks and "
        "the wires over hardened blocks among its cures of nets that switching neighbours disturb, which a "
        "setting of its own turns off"
        + (", and the final check of every level reports no slew, capacitance or fanout violation" if clean_checks
           else "")
        + ". The ``rebuffer`` buffers come from the setup repair at placement, ``fanout`` from the bound of 24 "
        "that placement sets for scan_en, the resets and other wide nets, and ``max_length`` and ``wire`` from "
        "long wires.")
    return lines


def summary(link_totals, functional, repair_rows, levels_split):
    lines = heading("Summary", "-")
    lines += paragraph("Counts and areas are the engine's (the tile four times).")
    rows = []

    def add(label, count, size, cause, fix):
        rows.append([label, whole(int(count)), area(size), cause, fix])

    leaf = link_totals["leaf"]
    add("shift links within one leaf", leaf["buffers"], leaf["area"],
        "no skew, clock-to-QN alone under the 25 ps margin",
        "hold target per path class (+15 ps at FF plus the class's error) and the kit's hold-buffer cells "
        "HB1xp67 to HB4xp67, once a trial routes them clean")
    between = link_totals["between"]
    gate = link_totals["gate"]
    add("shift links between leaves or across a clock gate", between["buffers"] + gate["buffers"],
        between["area"] + gate["area"], "skew of unshared clock branches",
        "chains stitched again after the clock tree, by clock leaf and placement, so such links come once a leaf")
    port = link_totals["port"]
    add("shift links from scan inputs", port["buffers"], port["area"], "scan input budgets",
        "none planned, and at the top they are port paths that keep 25 ps")
    groups = defaultdict(lambda: [0, 0.0])
    for level in LEVELS:
        for row in functional[level]:
            key = (row["summary"], level == "sge_top")
            groups[key][0] += COPIES[level]
            groups[key][1] += COPIES[level] * row["area"]
    functional_count = sum(groups[key][0] for key in groups if key[0] in ("functional", "partition")) \
        + groups[("port", False)][0]
    functional_area = sum(groups[key][1] for key in groups if key[0] in ("functional", "partition")) \
        + groups[("port", False)][1]
    add("functional paths (register pins, and the partitions' port paths)", functional_count, functional_area,
        "one 25 ps margin over each stage's estimate, repaired three times",
        "the per-class target, and hold repair on the routed database as the last change to the netlist")
    macro = [groups[("macro", False)][0] + groups[("macro", True)][0],
             groups[("macro", False)][1] + groups[("macro", True)][1]]
    add("macro pins", macro[0], macro[1], "macro clock pins later when extracted, against early registers",
        "as functional paths")
    top_port = groups[("port", True)]
    add("the top's port paths", top_port[0], top_port[1], "stream input registers clocked early for setup",
        "25 ps kept (the boundary to the chip)")
    noise = [row for row in repair_rows if row["kind"] == "load_slew"]
    add("the top's load_slew buffers", len(noise), sum(row["area"] for row in noise),
        "guard band against routing and cures for switching neighbours at block pins and over blocks",
        "the router's noise cures off, since no library or constraint limit asks for them, repairs held to the "
        "library's and the constraints' limits, and wide nets buffered once")
    other = [row for row in repair_rows if row["kind"] != "load_slew"]
    add("the top's other repair buffers", len(other), sum(row["area"] for row in other),
        "setup repair at placement, fanout bound, long wires",
        "wide nets (scan_en, resets) buffered once, and the setup repair's buffers are not in the plan")
    partition = [0, 0.0]
    for level in cell_split.PARTITIONS:
        for kind, item in levels_split[level]["kinds"].items():
            if kind.startswith("repair "):
                partition[0] += COPIES[level] * item["count"]
                partition[1] += COPIES[level] * item["area"]
    add("the partitions' repair buffers", partition[0], partition[1], "setup repair at placement, fanout bound",
        "as the top's other repair buffers")
    lines += list_table(["Class", "Count", "Area (um2)", "Cause", "Planned fix"], rows)
    return lines


def unchecked(levels_split):
    lines = heading("Unchecked", "-")
    partition_repair = {level: sum(item["count"] for kind, item in levels_split[level]["kinds"].items()
                                   if kind.startswith("repair ")) for level in cell_split.PARTITIONS}
    for item in (
            "The slack before repair is the slack now less the chain's delay, with the wires as routed. No copy "
            "of a level was timed with its chains taken out.",
            "The stage at which a buffer came is the first stage database that holds it by name. A buffer that "
            "a later repair removed and another made under the same name would count at the earlier stage.",
            "Each repair buffer's cause is read from its net and the stage logs' counts. The log does not name "
            "the reason of each buffer, and the split of the global-route buffers between the guard band and "
            "the block edges is not known buffer by buffer. No layout was made with the noise cures off or the "
            "repairs held to the limits, so what the planned fixes save is not measured.",
            f"The partitions' repair buffers ({whole(partition_repair['sge_tile'])} in the tile and "
            f"{whole(partition_repair['sge_merge'])} in the merge partition) are counted but not broken down.",
            "``hold_error.py`` was run without ``--port-registers``, so registers fed by input ports count as "
            "functional there, and no partition pin of the top lies within 40 ps of the floor, so that class "
            "has no row."):
        lines += paragraph("- " + item, "  ")[:-1]
    return lines + [""]


if __name__ == "__main__":
    main()
