#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE_MW = 0.1
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
DATA_FIELDS = {"disp": ("op", "tile", "slot", "first", "a", "b"), "drain": ("data",)}


class Failure(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: not a number: {text!r}") from None


# INPUTS

def read_report(folder):
    figures = json.loads(need(folder / "report.json").read_text()).get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{folder / 'report.json'}: no figure {key}")
    return figures


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}:1: unexpected header")
    rows = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{line_number}: unparsed line {line!r}")
        name, cell = fields[:2]
        internal, switching, leakage, total = (number(text, f"{path}:{line_number}") for text in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise Failure(f"{path}:{line_number}: parts do not add up to the total")
        if name in rows:
            raise Failure(f"{path}:{line_number}: instance {name} listed twice")
        rows[name] = (cell, internal, switching, leakage)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_clocks_log(folder):
    path = need(folder / "power" / "clocks.log")
    groups, clocks = {}, {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("GROUP "):
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("sequential", "clock"):
                raise Failure(f"{path}:{line_number}: unparsed line {line!r}")
            # A clock group entry wins over a sequential one, as in the sign-off sum (ICG cells are both).
            if groups.get(fields[2]) != "clock":
                groups[fields[2]] = fields[1]
        elif line.startswith("CLOCK "):
            fields = line.split()
            if len(fields) != 4:
                raise Failure(f"{path}:{line_number}: unparsed line {line!r}")
            clocks[fields[1]] = number(fields[2], f"{path}:{line_number}")
    if not clocks or not groups:
        raise Failure(f"{path}: no CLOCK or GROUP lines")
    return groups, clocks


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    lines = path.read_text().splitlines()
    activity = {}
    for line_number, line in enumerate(lines, 1):
        match = ACTIVITY_LINE.match(line)
        if match:
            name = match[1].replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[name] = (number(match[2], f"{path}:{line_number}"), number(match[3], f"{path}:{line_number}"))
            continue
        if lines[line_number - 1:] == ACTIVITY_TAIL:
            break
        raise Failure(f"{path}:{line_number}: unparsed line {line!r}")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_macro_views(folder):
    """{cell: (clock pin, rise energy J, fall energy J)} from the macro views that the power run read."""
    views = {}
    paths = sorted((folder / "power").glob("macro*.lib"))
    if not paths:
        raise Failure(f"missing file {folder / 'power' / 'macro*.lib'}")
    for path in paths:
        text = path.read_text()
        cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        voltage = re.search(r'voltage_unit\s*:\s*"?([\d.]+)V"?', text)
        if not (cell and capacitance and voltage):
            raise Failure(f"{path}: no cell, capacitive_load_unit or voltage_unit")
        farads = {"ff": 1e-15, "pf": 1e-12}.get(capacitance[2].lower())
        if farads is None:
            raise Failure(f"{path}: unknown capacitance unit {capacitance[2]}")
        # The timer scales internal energy by the capacitance unit times the voltage unit squared (1 pF V^2 = 1 pJ).
        joules = float(capacitance[1]) * farads * float(voltage[1]) ** 2
        # A partition's timing view states no power, and counts with its macro_mw instead.
        if "internal_power" not in text:
            continue
        clock = re.search(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{((?:(?!\bpin\s*\().)*?clock\s*:\s*true.*?)\n    \}", text, re.S)
        if not clock:
            raise Failure(f"{path}: no clock pin in {cell[1]}")
        energies = {}
        for edge in ("rise", "fall"):
            table = re.search(edge + r"_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", clock[2], re.S)
            if not table:
                raise Failure(f"{path}: no {edge}_power on pin {clock[1]} of {cell[1]}")
            values = [number(value, str(path)) for value in table[1].split(",")]
            energies[edge] = sum(values) / len(values) * joules
        views[cell[1]] = (clock[1], energies["rise"], energies["fall"])
    return views


def read_allowances(paths):
    allowance = {}
    for path in paths:
        power = tomllib.loads(need(path).read_text()).get("power", {})
        for cell, milliwatts in power.get("macro_mw", {}).items():
            allowance[cell] = float(milliwatts)
    return allowance


NETLIST_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
NETLIST_PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def plain(name):
    return name.strip().lstrip("\\")


def netlist_instances(path):
    """(cell, instance, connections) for each instance of a flat netlist."""
    text = need(path).read_text()
    body = text.split(");", 1)[1] if ");" in text else ""
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire", "assign", "endmodule", "//")):
            continue
        match = NETLIST_INSTANCE.match(statement + ";")
        if not match:
            raise Failure(f"{path}: unparsed statement {statement[:80]!r}")
        yield match[1], plain(match[2]), match[3]


def read_netlist(folder):
    """{instance: {pin: net}} of the final netlist."""
    path = folder / "layout" / "final.v"
    pins = {}
    for _, instance, connections in netlist_instances(path):
        pins[instance] = {pin: plain(net) for pin, net in NETLIST_PIN.findall(connections) if net}
    if not pins:
        raise Failure(f"{path}: no instances")
    return pins


def read_netlist_cells(path):
    """{instance: cell} of a final netlist."""
    cells = {instance: cell for cell, instance, _ in netlist_instances(path)}
    if not cells:
        raise Failure(f"{path}: no instances")
    return cells


# CLASSIFICATION

def unit_of(name, groups, cell=""):
    head = name.split(".", 1)[0]
    if head.startswith("u_") and ("." in name or not STANDARD_CELL.search(cell)):
        return head
    return "(top-level clock tree)" if groups.get(name) == "clock" else "(top-level cells)"


def classify(rows, groups, views, allowance, activity=None):
    """Per instance: {group: W}. The clock share of a macro is an estimate from its view and clock pin rate.

    Without activity (a run copied without it), a macro's internal and switching power stay together as sram_dynamic.
    """
    split, macros, partitions = {}, {}, {}
    for name, (cell, internal, switching, leakage) in rows.items():
        parts = defaultdict(float)
        if cell in views:
            if activity is None:
                parts["sram_dynamic"] = internal + switching
            else:
                clock, rise, fall = views[cell]
                rate = activity.get(f"{name}.{clock}")
                if rate is None:
                    raise Failure(f"no activity on {name}.{clock}")
                estimate = rate[0] / 2 * (rise + fall)
                if estimate > internal * 1.001:
                    raise Failure(f"{name}: clock estimate {estimate * 1e3:.4f} mW exceeds its internal power")
                parts["sram_clock"] = min(estimate, internal)
                parts["sram_other"] = internal - parts["sram_clock"] + switching
            if cell not in allowance:
                raise Failure(f"no macro_mw for {cell}")
            parts["sram_leakage"] = leakage
            parts["sram_allowance"] = allowance[cell] / 1e3
            macros[name] = cell
        elif not STANDARD_CELL.search(cell):
            if cell not in allowance or internal + switching + leakage:
                raise Failure(f"{name}: cell {cell} has no view and no macro_mw")
            parts["partitions"] = allowance[cell] / 1e3
            partitions[name] = cell
        else:
            kind = groups.get(name, "combinational")
            parts[{"clock": "clock_tree", "sequential": "registers"}.get(kind, "combinational")] = internal + switching
            parts["cell_leakage"] = leakage
        split[name] = parts
    return split, macros, partitions


GROUPS = [
    ("sram_clock", "SRAM clock energy (estimate)"),
    ("sram_leakage", "SRAM leakage"),
    ("sram_allowance", "SRAM allowance (macro_mw)"),
    ("sram_other", "SRAM other internal and output switching"),
    ("sram_dynamic", "SRAM internal and switching (clock included)"),
    ("clock_tree", "Clock tree (buffers, ICG cells, clock net switching)"),
    ("registers", "Registers"),
    ("combinational", "Combinational"),
    ("cell_leakage", "Standard-cell leakage"),
    ("partitions", "Partitions (own runs, as configured)"),
]


def check_sums(level, figures, split, rows, groups, views):
    total = figures["power_mw"]
    by_group = sum(sum(parts.values()) for parts in split.values()) * 1e3
    if abs(by_group - total) > TOLERANCE_MW:
        raise Failure(f"{level}: groups add up to {by_group:.4f} mW, report.json has {total:.4f} mW")
    by_unit = defaultdict(float)
    for name, parts in split.items():
        by_unit[unit_of(name, groups, rows[name][0])] += sum(parts.values()) * 1e3
    if abs(sum(by_unit.values()) - total) > TOLERANCE_MW:
        raise Failure(f"{level}: units add up to {sum(by_unit.values()):.4f} mW, report.json has {total:.4f} mW")

    # the report's own grouping includes leakage in each group
    report_groups = defaultdict(float)
    for name, parts in split.items():
        cell = rows[name][0]
        kind = "macro" if cell in views or not STANDARD_CELL.search(cell) else groups.get(name, "combinational")
        report_groups[kind] += sum(parts.values()) * 1e3
    for kind in ("clock", "sequential", "combinational", "macro"):
        if abs(report_groups[kind] - figures[f"{kind}_power_mw"]) > TOLERANCE_MW:
            raise Failure(f"{level}: {kind} adds up to {report_groups[kind]:.4f} mW, report.json has {figures[f'{kind}_power_mw']:.4f} mW")
    return by_unit


# CLOCK NETWORK

def trace_clocks(pins, rows, groups, clocks):
    """{register: gating ICG or None} and {leaf clock cell: [sinks]} by walking the clock nets from each clock source."""
    sinks = defaultdict(list)
    for instance, connections in pins.items():
        for pin, net in connections.items():
            sinks[net].append((instance, pin))
    gate_of, leaves = {}, defaultdict(list)
    for source in clocks:
        stack, seen = [(source, None)], set()
        while stack:
            net, gate = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in sinks.get(net, []):
                cell = rows.get(instance, ("",))[0]
                if groups.get(instance) == "clock" and pin in ("A", "CLK"):
                    inner = instance if cell.startswith("ICG") else gate
                    for output in ("Y", "GCLK"):
                        if output in pins[instance]:
                            stack.append((pins[instance][output], inner))
                elif groups.get(instance) == "sequential" or not STANDARD_CELL.search(cell):
                    gate_of.setdefault(instance, gate)
                    driver = next((other for other, other_pin in sinks[net]
                                   if pins[other].get("Y") == net or pins[other].get("GCLK") == net), None)
                    if driver:
                        leaves[driver].append(instance)
    return gate_of, leaves


def clock_only_power(rows, activity, registers, period):
    """Per register cell: W drawn with the clock running and Q still, from a line fitted to internal power against Q toggles."""
    samples = defaultdict(list)
    frequency = 1 / period
    for name in registers:
        cell, internal = rows[name][0], rows[name][1]
        clock = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
        if clock and output and clock[0] > 1.98 * frequency:
            samples[cell].append((output[0] / frequency, internal))
    fitted = {}
    for cell, points in samples.items():
        if len(points) < 8:
            continue
        mean_x = sum(x for x, _ in points) / len(points)
        mean_y = sum(y for _, y in points) / len(points)
        spread = sum((x - mean_x) ** 2 for x, _ in points)
        slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread if spread else 0.0
        fitted[cell] = max(mean_y - slope * mean_x, 0.0)
    if not fitted:
        raise Failure("no free-running register to fit the clock-only power of a register")
    return fitted


# TABLES

def table(title, header, body, note=None):
    widths = [max(len(str(row[index])) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "~" * len(title), ""]
    if note:
        lines += [note, ""]
    lines += [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return "\n".join(lines + [rule, ""])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def check_rows(level, instances, rows):
    # Every netlist instance must have its row, so a lost line fails even where its power is below the tolerance.
    lost = sorted(set(instances) - set(rows))
    if lost:
        raise Failure(f"{level}: {len(lost)} netlist instances have no row in instances.tsv, such as {lost[0]}")


def analyse(level, folder, allowance):
    figures = read_report(folder)
    rows = read_instances(folder)
    groups, clocks = read_clocks_log(folder)
    activity = read_activity(folder)
    views = read_macro_views(folder)
    pins = read_netlist(folder)
    check_rows(level, pins, rows)
    split, macros, partitions = classify(rows, groups, views, allowance, activity)
    by_unit = check_sums(level, figures, split, rows, groups, views)
    main_clock = max(clocks, key=lambda source: activity.get(source, (0, 0))[0])
    period = clocks[main_clock]
    frequency = 1 / period
    return dict(level=level, folder=folder, figures=figures, rows=rows, groups=groups, clocks=clocks, activity=activity,
                views=views, pins=pins, split=split, macros=macros, partitions=partitions, by_unit=by_unit,
                period=period, frequency=frequency)


def group_totals(data):
    totals = defaultdict(float)
    for parts in data["split"].values():
        for key, watts in parts.items():
            totals[key] += watts
    return totals


def unit_table(data):
    rows, split = data["rows"], data["split"]
    units = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name, parts in split.items():
        _, internal, switching, leakage = rows[name]
        unit = units[unit_of(name, data["groups"], rows[name][0])]
        unit[0] += internal
        unit[1] += switching
        unit[2] += leakage
        unit[3] += parts.get("sram_allowance", 0.0) + parts.get("partitions", 0.0)
    body = [[unit] + [mw(value) for value in values] + [mw(sum(values))]
            for unit, values in sorted(units.items(), key=lambda item: -sum(item[1]))]
    total = [sum(values[index] for values in units.values()) for index in range(4)]
    body.append(["total"] + [mw(value) for value in total] + [mw(sum(total))])
    return table(f"{data['level']}: power by unit (mW)", ["unit", "internal", "switching", "leakage", "added", "total"], body,
                 "The added column holds the SRAM allowance and, at the top, each partition's own run.")


def group_table(data, partition_data):
    totals = group_totals(data)
    header = ["group", data["level"]]
    columns = [totals]
    configured = 0.0
    if partition_data:
        counts = defaultdict(int)
        for cell in data["partitions"].values():
            counts[cell] += 1
        engine = defaultdict(float, {key: value for key, value in totals.items() if key != "partitions"})
        for cell, count in sorted(counts.items(), key=lambda item: -item[1]):
            if cell not in partition_data:
                raise Failure(f"no run folder given for partition {cell}")
            part = group_totals(partition_data[cell])
            header.append(f"{count} x {cell}")
            columns.append(defaultdict(float, {key: value * count for key, value in part.items()}))
            for key, value in part.items():
                engine[key] += value * count
            configured += count * (data["allowance"][cell] / 1e3 - partition_data[cell]["figures"]["power_mw"] / 1e3)
        if abs(configured) > 1e-6:
            engine["rounding"] = configured
        header.append("engine")
        columns.append(engine)
    keys = [key for key, _ in GROUPS if any(column.get(key) for column in columns)]
    labels = dict(GROUPS) | {"rounding": "Partition macro_mw less own run"}
    if any(column.get("rounding") for column in columns):
        keys.append("rounding")
    body = [[labels[key]] + [mw(column.get(key, 0.0)) for column in columns] for key in keys]
    body.append(["total"] + [mw(sum(column.values())) for column in columns])
    body.append(["report.json power_mw", f"{data['figures']['power_mw']:.3f}"] + [""] * (len(columns) - 1))
    return table(f"{data['level']}: power by group (mW)", header, body)


def sram_table(data):
    body, items = [], defaultdict(float)
    frequency = data["frequency"]
    for name, cell in sorted(data["macros"].items()):
        clock_pin = data["views"][cell][0]
        clock = data["activity"][f"{name}.{clock_pin}"]
        enable = data["activity"].get(f"{name}.ce_in")
        write = data["activity"].get(f"{name}.we_in")
        if enable is None or write is None:
            raise Failure(f"no activity on {name}.ce_in or {name}.we_in")
        clock_watts = data["split"][name]["sram_clock"]
        # A macro behind its own clock gate already sees only its access edges
        edges = clock[0] / 2 / frequency
        saving = clock_watts * max(0.0, 1 - enable[1] / edges) if edges else 0.0
        items[cell] += saving
        body.append([name, cell, f"{clock[0] / 2 / frequency:.3f}", f"{enable[1]:.3f}", f"{enable[0] / frequency:.3f}",
                     f"{write[1]:.3f}", mw(clock_watts), mw(saving)])
    body.append(["total", "", "", "", "", "", mw(sum(data["split"][name]["sram_clock"] for name in data["macros"])),
                 mw(sum(items.values()))])
    text = table(f"{data['level']}: SRAM accesses", ["macro", "cell", "clock edges/cycle", "ce_in duty", "ce_in toggles/cycle",
                                                     "we_in duty", "clock mW", "gated mW saved"], body)
    return text, [(f"{cell} clocks gated to their accesses", watts, "estimate") for cell, watts in items.items()]


def register_group(name):
    parts = []
    for part in name.split(".")[:-1]:
        if not part.startswith(("u_", "g_")) or len(parts) == 2:
            break
        parts.append(part)
    return ".".join(parts) or "(top-level cells)"


def gate_tables(data):
    rows, activity, frequency = data["rows"], data["activity"], data["frequency"]
    gate_of, leaves = trace_clocks(data["pins"], rows, data["groups"], data["clocks"])
    # Spare flops have their clock pins tied and belong to no group
    registers = [name for name, kind in data["groups"].items()
                 if kind == "sequential" and name in rows and STANDARD_CELL.search(rows[name][0])
                 and not name.startswith("spare_")]
    missing = [name for name in registers if name not in gate_of]
    if missing:
        raise Failure(f"{len(missing)} registers not reached from a clock source, such as {missing[0]}")
    fitted = clock_only_power(rows, activity, registers, data["period"])
    fallback = min(fitted.values())

    def cycles(name):
        clock = activity.get(f"{name}.CLK")
        if clock is None:
            raise Failure(f"no activity on {name}.CLK")
        return clock[0] / 2

    # Clock-only power scales with the register's own clock, so the pclk side counts at its rate.
    def clock_share(name):
        return fitted.get(rows[name][0], fallback) * cycles(name) / frequency

    def loads(name):
        output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
        if output is None:
            raise Failure(f"no activity on the output of {name}")
        return min(output[0] / cycles(name), 1.0) if cycles(name) else 1.0

    gated = defaultdict(list)
    ungated = defaultdict(list)
    for name in registers:
        gate = gate_of[name]
        if gate:
            gated[gate].append(name)
        else:
            ungated[register_group(name)].append(name)

    body = []
    for gate in sorted(name for name, (cell, *_) in rows.items() if cell.startswith("ICG")):
        enable, clock, gclk = (activity.get(f"{gate}.{pin}") for pin in ("ENA", "CLK", "GCLK"))
        if not (enable and clock and gclk):
            raise Failure(f"no activity on the pins of {gate}")
        members = gated.get(gate, [])
        watts = sum(rows[name][1] + rows[name][2] for name in members)
        body.append([gate.removesuffix(".u_icg"), len(members), f"{enable[1]:.3f}", f"{gclk[0] / clock[0]:.3f}", mw(watts)])
    icg = table(f"{data['level']}: clock-gated register groups", ["group (ICG instance)", "registers", "ENA duty",
                                                                     "GCLK/CLK pulses", "registers mW"], body) if body else ""

    body, items = [], []
    for group, members in sorted(ungated.items(), key=lambda item: -len(item[1])):
        watts = sum(rows[name][1] + rows[name][2] for name in members)
        share = sum(clock_share(name) for name in members)
        saving = sum(clock_share(name) * (1 - loads(name)) for name in members)
        mean = sum(loads(name) for name in members) / len(members)
        items.append((f"{group} registers given a clock gate", saving, "upper bound"))
        body.append([group, len(members), f"{mean:.3f}", mw(watts), mw(share), mw(saving)])
    text = table(f"{data['level']}: ungated registers", ["group", "registers", "Q toggles/own cycle", "registers mW",
                                                         "clock-only mW (estimate)", "gated mW saved (estimate)"], body)
    total = sum(rows[name][1] + rows[name][2] for members in ungated.values() for name in members)
    share = sum(clock_share(name) for members in ungated.values() for name in members)
    ungated_text = text + f"\nUngated: {sum(map(len, ungated.values()))} of {len(registers)} registers, {total * 1e3:.3f} mW, " \
        f"of which {share * 1e3:.3f} mW is clock-only power.\n"

    # leaf buffers that feed ungated registers or macros
    members_of = {name for names in ungated.values() for name in names}
    leaf_saving = 0.0
    for leaf, sinks in leaves.items():
        if rows[leaf][0].startswith("ICG"):
            continue
        free = [name for name in sinks if name in members_of or name in data["macros"]]
        if not free:
            continue
        idle = [1 - activity[f"{name}.ce_in"][1] if name in data["macros"] else 1 - loads(name) for name in free]
        leaf_saving += (rows[leaf][1] + rows[leaf][2]) * len(free) / len(sinks) * sum(idle) / len(idle)
    items.append(("clock tree leaves feeding those registers and SRAMs", leaf_saving, "estimate"))
    return icg, ungated_text, items


BUS_PIN = re.compile(r"^(?:(\w+)\.)?(disp|drain)_(in|out)_(\w+?)(?:\[(\d+)\])?$")


def bus_table(data):
    buses = defaultdict(lambda: {"valid": None, "bits": []})
    for name, (rate, duty) in data["activity"].items():
        match = BUS_PIN.match(name)
        if not match or (match[1] and match[1] not in data["partitions"]):
            continue
        owner, bus, way, field = match[1] or "(ports)", match[2], match[3], match[4]
        key = (owner, f"{bus}_{way}")
        if field == "valid":
            buses[key]["valid"] = (rate, duty)
        elif field in DATA_FIELDS[bus]:
            buses[key]["bits"].append(rate)
    body, excess = [], False
    frequency = data["frequency"]
    for (owner, bus), entry in sorted(buses.items()):
        if entry["valid"] is None or not entry["bits"]:
            raise Failure(f"bus {owner} {bus}: no valid or no data activity")
        beats = entry["valid"][1]
        per_bit = sum(entry["bits"]) / len(entry["bits"]) / frequency
        per_beat = f"{per_bit / beats:.3f}" if beats else "no beats"
        excess |= per_bit > beats
        body.append([owner, bus, len(entry["bits"]), f"{beats:.3f}", f"{entry['valid'][0] / frequency:.3f}",
                     f"{per_bit:.3f}", per_beat, "yes" if per_bit > beats else "not seen"])
    if not body:
        return "", excess
    return table(f"{data['level']}: dispatch and drain buses", ["at", "bus", "data bits", "valid duty (beats/cycle)",
                 "valid toggles/cycle", "data toggles/bit/cycle", "toggles/bit/beat", "data moves without valid"], body), excess


def movable_table(title, items, note=None):
    body = [[label, f"{count} x" if count > 1 else "", mw(watts * count), basis]
            for label, count, watts, basis in sorted(items, key=lambda item: -item[2] * item[1])]
    body.append(["total", "", mw(sum(watts * count for _, count, watts, _ in items)), ""])
    return table(title, ["item", "copies", "mW", "basis"], body, note)


def report(data, partition_data):
    sections = [group_table(data, partition_data), unit_table(data)]
    items = []
    if data["macros"]:
        text, sram_items = sram_table(data)
        sections.append(text)
        items += sram_items
    icg, ungated, register_items = gate_tables(data)
    bus, excess = bus_table(data)
    sections += [section for section in (icg, ungated, bus) if section]
    items += register_items
    slvt = sum(leakage for cell, _, _, leakage in data["rows"].values() if cell.endswith("_75t_SL"))
    items.append(("SLVT cells swapped to LVT where slack allows", slvt, "upper bound (their whole leakage), slack not checked"))
    # The counts give no per-cycle match of data and valid, so only an excess over the beats is proof.
    if bus and excess:
        raise Failure(f"{data['level']}: bus data toggles more often than valid beats, which this breakdown does not size")
    if bus:
        items.append(("bus data toggling without valid", 0.0, "not seen: at most one data toggle per bit and valid beat"))
    # keep the table to the items that matter and lump the rest
    large = [item for item in items if item[1] >= 0.01e-3 or item[0].startswith("bus")]
    small = sum(item[1] for item in items if item not in large)
    items = [(label, 1, watts, basis) for label, watts, basis in large]
    if small:
        items.append(("smaller items", 1, small, "estimate"))
    sections.append(movable_table(f"{data['level']}: movable items", items))
    return sections, items


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off run.")
    parser.add_argument("level")
    parser.add_argument("folder", type=Path, help="sign-off run folder")
    parser.add_argument("--config", action="append", default=[], required=True,
                        help="TOML file with [power] macro_mw (limits file, level configuration)")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=FOLDER",
                        help="a partition's own sign-off run, to split the engine total")
    parser.add_argument("--partition-config", action="append", default=[], metavar="CELL=TOML")
    parser.add_argument("--output", type=Path, help="write the tables as reStructuredText")
    options = parser.parse_args()
    try:
        allowance = read_allowances(options.config)
        data = analyse(options.level, options.folder, allowance)
        data["allowance"] = allowance
        configs = defaultdict(list)
        for entry in options.partition_config:
            cell, _, path = entry.partition("=")
            configs[cell].append(path)
        partition_data = {}
        for entry in options.partition:
            cell, _, folder = entry.partition("=")
            if not folder:
                raise Failure(f"--partition {entry}: expected CELL=FOLDER")
            if cell not in configs:
                raise Failure(f"--partition {cell}: no --partition-config {cell}=TOML")
            partition_data[cell] = analyse(cell, Path(folder), read_allowances(configs[cell]))
        sections, items = report(data, partition_data)
        if partition_data:
            counts = defaultdict(int)
            for cell in data["partitions"].values():
                counts[cell] += 1
            engine = [(f"{data['level']}: {label}", count, watts, basis) for label, count, watts, basis in items]
            for cell, count in sorted(counts.items()):
                _, part_items = report(partition_data[cell], {})
                engine += [(f"{cell}: {label}", count, watts, basis) for label, _, watts, basis in part_items]
            note = "A partition's items count once for each of its instances, so the tile's own workload counts four times."
            sections.append(movable_table("engine: movable items, ranked", engine, note))
    except Failure as error:
        print(f"breakdown: {error}", file=sys.stderr)
        return 1
    text = "\n".join(sections)
    print(text)
    if options.output:
        options.output.parent.mkdir(parents=True, exist_ok=True)
        options.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
