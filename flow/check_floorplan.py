#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib
from collections import Counter

from outline import check_outline

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
FLOW = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FLOW)

# PIN SIDES
# Glob patterns per level and edge; a port that matches none may sit nowhere.
SIDES = {
    "sge_tile": {
        "west": ["disp_in_*", "drain_out_*", "ret_out*"],
        "east": ["disp_out_*", "drain_in_*", "ret_in*"],
        "south": ["clk", "rst_n", "tile_id*", "scan_*"],
        "north": [],
    },
    "sge_merge": {
        "west": ["wr_*", "win_*", "a_rows*"],
        "east": [],
        "south": ["clk", "rst_n", "scan_*"],
        "north": ["pair_*", "busy"],
    },
    "sge_top": {"west": ["*"], "east": [], "south": [], "north": []},
}

# Feedthrough pairs that must leave at the height where they enter
FEEDTHROUGHS = {"sge_tile": [("disp_in_", "disp_out_"), ("drain_out_", "drain_in_"), ("ret_out", "ret_in")]}

ORIENTATIONS = {"N", "FN", "S", "FS"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
MAX_CHANNEL = 12.0
LEAST_ROW = 14.0

# SPARE CELLS
# Instances named spare_<group>_<kind>_<index>; a group holds these kinds,
# LVT at the sizes given, and one or more tie cells.
SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)")
SPARE_GROUP = {"inv": ("INVx1", 2), "nand2": ("NAND2x1", 2), "nor2": ("NOR2x1", 2), "aoi22": ("AOI22x1", 1),
               "oai21": ("OAI21x1", 1), "buf": ("BUFx2", 1), "flop": ("SDFHx1", 1)}
SPARE_TIES = {"tielo": "TIELOx1", "tiehi": "TIEHIx1"}
SPARE_REACH = 60.0
REGISTER = re.compile(r"(DFF|SDF)")


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    """Plain 'set NAME VALUE' lines of a Tcl settings file; a braced value may span lines."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        start = match.end()
        if text[start] != "{":
            settings[match.group(1)] = text[start:].split("\n", 1)[0].strip()
            continue
        depth = 0
        for end in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        settings[match.group(1)] = text[start + 1:end].strip()
    return settings


def chain_ports(text):
    """The scan_chains dict: clock -> list of scan_in ports."""
    chains = {}
    for clock, ports in re.findall(r"(\w+)\s*\{([^{}]*)\}", text):
        chains[clock] = ports.split()
    return chains


def read_lef_sizes(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "inputs": set()}
                pin = None
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[:1] == ["DIRECTION"] and words[1] == "INPUT":
                masters[name]["inputs"].add(pin)
            elif name and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                masters[name]["inputs"].discard(pin)
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "straps": [], "supply_vias": []}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())
    design["units"] = units

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "x": int(x) / units, "y": int(y) / units, "orient": orient, "status": status}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match and place:
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            rect = [int(v) / units for v in layer.groups()[1:]] if layer else [0, 0, 0, 0]
            design["pins"][unescape(match.group(1))] = {
                "x": x, "y": y, "layer": layer.group(1) if layer else "", "special": "+ SPECIAL" in entry,
                "box": (x + rect[0], y + rect[1], x + rect[2], y + rect[3])}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        connections = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry.split("+")[0])
        design["nets"][unescape(match.group(1))] = [(unescape(a), unescape(b)) for a, b in connections]

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))
        design["straps"] = []
        stripe = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
        for line in section.group(1).splitlines():
            found = stripe.search(line)
            if not found:
                continue
            layer, width, x0, y0, x1, y1 = found.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) / 2
            if y0 == y1:
                rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            design["straps"].append((layer, tuple(v / units for v in rect)))
        design["supply_vias"] = [(int(x) / units, int(y) / units, name) for x, y, name in
                                 re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section.group(1))]
    return design


class Report:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def check(self, name, ok, detail):
        if ok:
            self.passed += 1
        else:
            self.failures.append(name)
            print(f"FAIL {name}: {detail}")


def side_of(pin, die, tolerance=0.3):
    x0, y0, x1, y1 = die
    if abs(pin["x"] - x0) <= tolerance:
        return "west"
    if abs(pin["x"] - x1) <= tolerance:
        return "east"
    if abs(pin["y"] - y0) <= tolerance:
        return "south"
    if abs(pin["y"] - y1) <= tolerance:
        return "north"
    return "inside"


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_level(level, def_path, settings, platform, limits, masters, report, used_spares=None, routed=False):
    design = read_def(def_path)
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    components = design["components"]
    for name, component in components.items():
        if component["master"] not in masters:
            report.check("views", False, f"{name} uses {component['master']}, which no LEF describes")
            return
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"].startswith("BLOCK")}
    cells = {name: c for name, c in components.items() if name not in macros}

    # UTILIZATION
    if level != "sge_top":
        used = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in components.values())
        target = float(settings["utilization"])
        report.check("utilization", abs(used / die_area - target) <= 0.03,
                     f"{100 * used / die_area:.1f}% against {100 * target:.0f}% (3 points allowed)")

    # KEEP-OUTS
    halo_x = float(settings["row_halo_x"])
    halo_y = float(settings["row_halo_y"])
    zones = [(name, (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y))
             for name, b in ((n, box(c, masters)) for n, c in macros.items())]
    intruders = [(cell, zone) for cell, c in cells.items() for zone, z in zones if overlap(box(c, masters), z)]
    report.check("keep-outs", not intruders,
                 f"{len(intruders)} cells inside a macro's keep-out, such as {intruders[:3]}")
    inside = [n for n, c in components.items()
              if not (die[0] - 1e-6 <= box(c, masters)[0] and box(c, masters)[2] <= die[2] + 1e-6 and
                      die[1] - 1e-6 <= box(c, masters)[1] and box(c, masters)[3] <= die[3] + 1e-6)]
    report.check("inside the die", not inside, f"{inside[:5]}")

    # MACRO ORIENTATION
    # The kit's macros have their pins on the west edge in R0: that edge, as
    # placed, must face at least 14 um of rows inside the die.
    for name, component in macros.items():
        master = component["master"]
        if not master.startswith("fakeram"):
            continue
        orient = component["orient"]
        report.check("macro orientation", orient in ORIENTATIONS, f"{name} is {orient}")
        b = box(component, masters)
        if orient in ("N", "FS"):
            face = (b[0] - LEAST_ROW, b[1], b[0], b[3])
        elif orient in ("FN", "S"):
            face = (b[2], b[1], b[2] + LEAST_ROW, b[3])
        else:
            continue
        blocked = [other for other, c in macros.items() if other != name and overlap(face, box(c, masters))]
        outside = face[0] < die[0] - 1e-6 or face[2] > die[2] + 1e-6
        report.check("macro pins face logic", not blocked and not outside,
                     f"{name} ({orient}) has its pins against {'the die edge' if outside else blocked}")

    # MACRO SUPPLY
    # The kit's macros have their supply pins on M4, so the grid reaches them
    # only through V4 cuts inside their outline.
    for name, component in macros.items():
        if not component["master"].startswith("fakeram"):
            continue
        b = box(component, masters)
        cuts = sum(1 for x, y, via in design["supply_vias"]
                   if via.upper().startswith("VIA45") and b[0] <= x <= b[2] and b[1] <= y <= b[3])
        report.check("macro supply", cuts > 0, f"no V4 cut of the grid lands on {name}")

    # PARTITIONS AT THE TOP
    if level == "sge_top":
        spine = float(platform["spine_height"])
        pitch = float(platform["placement_pitch"])
        report.check("die height", abs((die[3] - die[1]) - float(settings["die_height"])) < 1e-6,
                     f"{die[3] - die[1]:.3f} um")
        tiles = sorted((c["x"], n, c) for n, c in macros.items() if c["master"] == "sge_tile")
        merges = [(n, c) for n, c in macros.items() if c["master"] == "sge_merge"]
        report.check("tiles", len(tiles) == 4 and len(merges) == 1, f"{len(tiles)} tiles, {len(merges)} merge")
        report.check("tile order", [n for _, n, _ in tiles] == sorted(n for _, n, _ in tiles),
                     "tiles are not in name order from west to east")
        for _, name, c in tiles + [(0, n, c) for n, c in merges]:
            report.check("partition orientation", c["orient"] == "N", f"{name} is {c['orient']}")
            report.check("partition on the spine", abs(c["y"] - spine) < 1e-6, f"{name} at y {c['y']}")
            report.check("partition on the pitch",
                         abs(c["x"] / pitch - round(c["x"] / pitch)) < 1e-6, f"{name} at x {c['x']}")
        ends = [box(c, masters)[2] for n, c in merges] + [box(c, masters)[2] for _, _, c in tiles[:-1]]
        starts = [box(c, masters)[0] for _, _, c in tiles]
        for west, east in zip(sorted(ends)[-len(starts):], starts):
            report.check("channel", 0 <= east - west <= MAX_CHANNEL, f"{east - west:.3f} um between {west} and {east}")
        values = [box(c, masters) for c in macros.values() if c["master"].startswith("fakeram")]
        for name, c in merges:
            b = box(c, masters)
            report.check("merge under the value macros", all(b[3] <= v[1] + 1e-6 for v in values), f"top at {b[3]}")
        report.check("spine", spine <= MAX_CHANNEL, f"{spine} um")

    # PIN SIDES
    sides = SIDES[level]
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        side = side_of(pin, die)
        allowed = [edge for edge, patterns in sides.items()
                   if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        report.check("pin side", side in allowed, f"{name} is on the {side} edge, allowed {allowed or 'none'}")
    # Signal pins keep the layer's spacing (0.04 um) from supply straps
    shorts = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        # A pin must also have room to leave along its track
        b = pin["box"]
        along_x = 0.5 if pin["layer"] in ("M2", "M4", "M6", "M8") else 0.039
        along_y = 0.5 if along_x == 0.039 else 0.039
        grown = (b[0] - along_x, b[1] - along_y, b[2] + along_x, b[3] + along_y)
        for layer, strap in design["straps"]:
            if layer == pin["layer"] and overlap(grown, strap):
                shorts.append(name)
                break
    report.check("pins clear of straps", not shorts, f"{len(shorts)} pins touch a strap, such as {shorts[:4]}")

    for west, east in FEEDTHROUGHS.get(level, []):
        for name, pin in design["pins"].items():
            if name.startswith(west):
                partner = design["pins"].get(east + name[len(west):])
                report.check("feedthrough height", partner is not None and abs(partner["y"] - pin["y"]) < 1e-6,
                             f"{name} has no partner at y {pin['y']}")

    # ROUTING LAYERS
    top_layer = settings["signal_layers"].split("-")[1]
    report.check("signal layers", top_layer == limits["routing"]["top_layer"],
                 f"the flow routes up to {top_layer}, the limit is {limits['routing']['top_layer']}")
    rank = LAYER_ORDER.index
    high_pins = [n for n, p in design["pins"].items() if not p["special"] and p["layer"]
                 and rank(p["layer"]) > rank(top_layer)]
    report.check("pin layers", not high_pins, f"{high_pins[:5]} above {top_layer}")
    grid_top = max(design["special_layers"], key=rank, default="")
    report.check("grid layers", grid_top == limits["routing"]["top_supply_layer"],
                 f"the grid ends on {grid_top or 'nothing'}, the limit is {limits['routing']['top_supply_layer']}")

    # SCAN AND SPARE CELLS
    tied = check_spare(design, masters, report, used_spares)
    check_scan(design, settings, components, report, tied, routed)
    return tied


def check_setup_report(path, tied, report):
    """The timer's check_setup report is empty but for tied spare flops.

    The report lists a warning line and its pins indented below it. A warning
    drops out only when every pin it lists is on a spare cell whose inputs are
    confirmed tied."""
    if not os.path.exists(path):
        report.check("input", False, f"{path} is missing")
        return
    blocks = []
    for line in open(path):
        if not line.strip():
            continue
        if line[0].isspace() and blocks:
            blocks[-1][1].append(line.strip())
        else:
            blocks.append((line.strip(), []))
    left = []
    for heading, items in blocks:
        spare = [item for item in items if item.split("/")[0] in tied]
        if not items or len(spare) < len(items):
            left.append(f"{heading} {[item for item in items if item not in spare][:3]}")
    report.check("constraints complete", not left, "; ".join(left[:2]))


def check_constraints(folder, tied, report, logs=None):
    """The stage's check_setup report is empty, and no constraint matched nothing."""
    check_setup_report(os.path.join(folder, "check_setup.rpt"), tied, report)
    unmatched = []
    for path in logs or [os.path.join(folder, log) for log in ("floorplan.log", "place.log")]:
        if not os.path.exists(path):
            unmatched.append(f"{os.path.basename(path)} is missing")
            continue
        unmatched += [line.strip() for line in open(path)
                      if re.match(r"\[WARNING STA-\d+\]", line) and ("not found" in line or "does nothing" in line)]
    report.check("constraints match", not unmatched, "; ".join(unmatched[:3]))


def clock_source(design, net, drivers):
    for _ in range(32):
        if net is None:
            return None
        ports = [pin for comp, pin in design["nets"][net] if comp == "PIN"]
        if ports:
            return ports[0]
        driver = drivers.get(net)
        if driver is None:
            return None
        comp = design["components"][driver]
        net = design["inputs"].get((driver, "CLK")) or design["inputs"].get((driver, "A"))
    return None


def scan_loads(design, net, loads, drivers):
    """Ports and SI pins that a net reaches, through the buffers and inverters of repair."""
    ends, followers, todo = [], [], [net]
    while todo:
        net = todo.pop()
        ends += [pin for comp, pin in design["nets"][net] if comp == "PIN"]
        for comp, pin in loads.get(net, []):
            master = design["components"][comp]["master"]
            if pin == "SI":
                followers.append(comp)
            elif pin == "A" and master.startswith(("BUF", "INV", "HB")):
                todo += design["outputs"].get(comp, [])
    return ends, followers


def connections(design):
    """Each input pin's net, each net's driver and each driver's nets."""
    if "inputs" in design:
        return
    design["pin_net"] = {}
    design["drivers"] = {}
    design["inputs"] = {}
    for net, ends in design["nets"].items():
        for comp, pin in ends:
            if comp == "PIN":
                design["pin_net"][pin] = net
            elif pin in OUTPUT_PINS or pin in ("L", "H"):
                design["drivers"][net] = comp
            else:
                design["inputs"][(comp, pin)] = net
    design["outputs"] = {}
    for net, comp in design["drivers"].items():
        design["outputs"].setdefault(comp, []).append(net)


def read_used_spares(path):
    """An ECO's list of the spare cells it put to use: instance, cell, x and y (um), function."""
    used = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split(None, 4)
        if len(fields) < 5 or not SPARE.fullmatch(fields[0]):
            raise ValueError(f"{path}:{number}: expected 'instance cell x y function', got '{line.strip()}'")
        used[fields[0]] = {"master": fields[1], "x": float(fields[2]), "y": float(fields[3])}
    if not used:
        raise ValueError(f"{path} names no spare cell")
    return used


def check_used_spares(design, masters, used, report):
    """Each listed spare stands where the list says and works as logic.

    Its inputs are not all tied, and its output drives a load. Any other
    spare is still judged as a spare."""
    components = design["components"]
    wrong = []
    for name, entry in sorted(used.items()):
        component = components.get(name)
        if component is None:
            wrong.append(f"{name} is not in the DEF")
            continue
        place = (component["master"], round(component["x"], 3), round(component["y"], 3), component["status"])
        if place != (entry["master"], round(entry["x"], 3), round(entry["y"], 3), "FIXED"):
            wrong.append(f"{name} is {' '.join(map(str, place))}, listed {entry['master']} {entry['x']} {entry['y']}")
            continue
        inputs = [design["inputs"].get((name, pin)) for pin in sorted(masters[component["master"]]["inputs"])]
        if all(components.get(design["drivers"].get(net), {}).get("master", "").startswith(("TIELO", "TIEHI"))
               for net in inputs):
            wrong.append(f"{name} has every input tied")
        loads = [end for net in design["outputs"].get(name, []) for end in design["nets"][net] if end[0] != name]
        if not loads:
            wrong.append(f"{name} drives nothing")
    report.check("used spares", not wrong, "; ".join(wrong[:3]))


def check_spare(design, masters, report, used=None):
    """Spare groups: complete, fixed, inputs tied, and near every register.

    Returns the spare cells whose every input is on a net driven by a tie
    cell. Only these are exempt from the scan and constraint checks. The reach
    is measured from a register's centre to the centre of the box around its
    nearest group. Spares that an ECO used (used, from its list) are left out
    of the tie check and are judged as logic."""
    connections(design)
    components = design["components"]
    groups = {}
    for name, component in components.items():
        found = SPARE.fullmatch(name)
        if found:
            groups.setdefault(int(found.group(1)), []).append((found.group(2), name))

    tied, untied = set(), []
    for members in groups.values():
        for kind, name in members:
            if used is not None and name in used:
                continue
            inputs = masters[components[name]["master"]]["inputs"]
            loose = []
            for pin in sorted(inputs):
                net = design["inputs"].get((name, pin))
                driver = design["drivers"].get(net)
                if driver is None or not components[driver]["master"].startswith(("TIELO", "TIEHI")):
                    loose.append(pin)
            if loose:
                untied.append(f"{name} {'/'.join(loose)}")
            else:
                tied.add(name)
    report.check("spare cells tied", not untied, f"{len(untied)} spare cells with inputs not tied, such as {untied[:3]}")
    if used is not None:
        check_used_spares(design, masters, used, report)

    loose = [name for members in groups.values() for _, name in members if components[name]["status"] != "FIXED"]
    report.check("spare cells fixed", not loose, f"{len(loose)} not FIXED, such as {loose[:3]}")
    wrong = []
    for group, members in sorted(groups.items()):
        kinds = {}
        for kind, name in members:
            kinds.setdefault(kind, []).append(components[name]["master"])
        for kind, (cell, count) in SPARE_GROUP.items():
            if kinds.get(kind, []) != [f"{cell}_ASAP7_75t_L"] * count:
                wrong.append(f"group {group} {kind}: {kinds.get(kind, [])}")
        for kind, cells in kinds.items():
            if kind in SPARE_TIES and cells != [f"{SPARE_TIES[kind]}_ASAP7_75t_L"] * len(cells):
                wrong.append(f"group {group} {kind}: {cells}")
            elif kind not in SPARE_TIES and kind not in SPARE_GROUP:
                wrong.append(f"group {group} has cells of kind {kind}")
        if not any(kind in SPARE_TIES for kind in kinds):
            wrong.append(f"group {group} has no tie cell")
    report.check("spare groups", not wrong, "; ".join(wrong[:3]))

    def centre(name):
        width, height = masters[components[name]["master"]]["size"]
        return components[name]["x"] + width / 2, components[name]["y"] + height / 2

    centres = []
    for members in groups.values():
        boxes = [box(components[name], masters) for _, name in members]
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    registers = [name for name, c in components.items() if REGISTER.match(c["master"]) and not SPARE.fullmatch(name)]
    worst, far = 0.0, []
    for name in registers:
        x, y = centre(name)
        distance = min((abs(x - gx) + abs(y - gy) for gx, gy in centres), default=float("inf"))
        worst = max(worst, distance)
        if distance > SPARE_REACH:
            far.append(f"{name} {distance:.1f} um")
    report.check("spare coverage", not far,
                 f"{len(far)} of {len(registers)} registers more than {SPARE_REACH:.0f} um from a spare group, "
                 f"such as {far[:3]}")
    cells = sum(len(members) for members in groups.values())
    print(f"spare: {len(groups)} groups, {cells} cells, {len(registers)} registers, farthest {worst:.1f} um from a group")
    if used is not None:
        print(f"spare: {len(used)} used by the ECO, {len(tied)} tied")
    return tied


def reaches(design, loads, net, target, depth=4):
    """Whether net reaches target through at most depth cells, each entered at its A pin."""
    todo = [(net, 0)]
    while todo:
        net, steps = todo.pop()
        if net == target:
            return True
        if steps < depth:
            todo += [(out, steps + 1) for comp, pin in loads.get(net, []) if pin == "A"
                     for out in design["outputs"].get(comp, [])]
    return False


def check_scan(design, settings, components, report, tied, routed=False):
    """Chains from scan_in to scan_out, their clocks, synchronizers and cover.

    Returns each scan_in port's chain as traced (None where the trace breaks)
    and the clock port of every scan flop."""
    chains = chain_ports(settings["scan_chains"])
    connections(design)
    pin_net = design["pin_net"]
    drivers = design["drivers"]
    # Spare flops are off the chains, but only once their pins are tied
    flops = {n for n, c in components.items() if c["master"].startswith("SDFH") and n not in tied}
    plain = [n for n, c in components.items() if c["master"].startswith("DFFHQN")]
    report.check("scan swap", not plain, f"{len(plain)} plain flops left, such as {plain[:3]}")

    loads = {}
    for (comp, pin), net in design["inputs"].items():
        loads.setdefault(net, []).append((comp, pin))
    output_of = {comp: net for net, comp in drivers.items()
                 if comp in flops and (comp, "QN") in [(c, p) for c, p in design["nets"][net]]}

    # TRACE
    traced = {}
    for inputs in chains.values():
        for scan_in in inputs:
            scan_out = scan_in.replace("scan_in", "scan_out")
            net = pin_net.get(scan_in)
            order = []
            while net is not None:
                ends, followers = scan_loads(design, net, loads, drivers)
                if scan_out in ends:
                    break
                if len(followers) != 1 or followers[0] in order:
                    order = None
                    break
                order.append(followers[0])
                net = output_of.get(followers[0])
            report.check("chain", order is not None and net is not None,
                         f"{scan_in} does not reach {scan_out} through one SI at each step")
            traced[scan_in] = order if net is not None else None
    members = [flop for order in traced.values() if order for flop in order]
    clocks = {flop: clock_source(design, design["inputs"].get((flop, "CLK")), drivers)
              for flop in flops.union(members)}

    # CLOCKS AND SYNCHRONIZERS
    for clock, inputs in chains.items():
        for scan_in in inputs:
            order = traced[scan_in]
            if not order:
                continue
            domains = {clocks[flop] for flop in order}
            report.check("chain clock", domains == {clock}, f"{scan_in} holds flops of {sorted(map(str, domains))}")
            for index, flop in enumerate(order):
                if not fnmatch.fnmatchcase(flop, "*.meta*"):
                    continue
                follower = order[index + 1] if index + 1 < len(order) else None
                metastable = output_of.get(flop)
                feeds = follower is not None and (
                    design["inputs"].get((follower, "D")) == metastable or
                    any(design["inputs"].get((c, "A")) == metastable and drivers.get(design["inputs"].get((follower, "D"))) == c
                        for c, _ in loads.get(metastable, [])))
                # A routed level has hold buffers between the two stages
                if routed and follower is not None and not feeds:
                    feeds = reaches(design, loads, metastable, design["inputs"].get((follower, "D")))
                report.check("synchronizer in chain", feeds,
                             f"{flop} is followed by {follower or scan_in.replace('scan_in', 'scan_out')}, "
                             "not by its own second stage")

    # COVER
    count = Counter(members)
    missing = sorted(flops - set(count))
    twice = sorted(flop for flop, times in count.items() if times > 1)
    wrong = ([f"{len(missing)} off chain, such as {missing[:3]}"] if missing else []) + \
        ([f"{len(twice)} on more than one chain, such as {twice[:3]}"] if twice else [])
    report.check("every scan flop on a chain", not wrong, "; ".join(wrong))
    return traced, clocks


def lef_files(build, blocks):
    paths = [os.path.join(KIT, "asap7_tech_1x_201209.lef")]
    paths += sorted(glob.glob(os.path.join(KIT, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += sorted(glob.glob(os.path.join(KIT, "fakeram*.lef")))
    paths += [os.path.join(build, block, f"{block}.lef") for block in blocks]
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--case", help="a folder with case.toml, for a known bad input")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the case fails exactly the checks that case.toml expects")
    parser.add_argument("--def", dest="def_path", metavar="DEF",
                        help="a routed level's DEF in place of BUILD/LEVEL/placed.def, with check_setup.rpt beside it")
    parser.add_argument("--used-spares", help="an ECO's list of used spare cells, judged as logic (needs --def)")
    parser.add_argument("--log", action="append",
                        help="log of the session that read the constraints (default floorplan.log and place.log)")
    args = parser.parse_args()
    if args.used_spares and not args.def_path:
        parser.error("--used-spares needs --def")

    if args.case:
        case = tomllib.load(open(os.path.join(args.case, "case.toml"), "rb"))
        level = case["level"]
        def_path = os.path.join(args.case, case["def"])
        settings_path = os.path.join(args.case, case["setup"])
        lefs = lef_files(args.build, [])
    else:
        level = args.level
        def_path = args.def_path or os.path.join(args.build, level, "placed.def")
        settings_path = os.path.join(FLOW, level, "setup.tcl")
        lefs = lef_files(args.build, ["sge_tile", "sge_merge"] if level == "sge_top" else [])

    used_path = args.used_spares
    if args.case and "used_spares" in case:
        used_path = os.path.join(args.case, case["used_spares"])
    for path in [def_path, settings_path] + lefs + ([used_path] if used_path else []):
        if not os.path.exists(path):
            print(f"FAIL input: {path} is missing")
            return 1
    settings = read_settings(settings_path)
    platform = read_settings(os.path.join(FLOW, "common", "platform.tcl"))
    limits = tomllib.load(open(os.path.join(ROOT, "signoff", f"{level}.limits.toml"), "rb"))
    masters = read_lef_sizes(lefs)
    used = None
    if used_path:
        try:
            used = read_used_spares(used_path)
        except ValueError as error:
            print(f"FAIL input: {error}")
            return 1

    report = Report()
    if args.case and case.get("scope") == "spare":
        # An excerpt: only its spare cells, chains and check_setup report
        design = read_def(def_path)
        tied = check_spare(design, masters, report, used)
        check_scan(design, settings, design["components"], report, tied)
        if "check_setup" in case:
            check_setup_report(os.path.join(args.case, case["check_setup"]), tied, report)
    elif args.case and case.get("scope") == "outline":
        # An excerpt: only its outline, origins and pins
        tied = set()
        check_outline(level, read_def(def_path), report)
    else:
        tied = check_level(level, def_path, settings, platform, limits, masters, report, used, bool(args.def_path))
        check_outline(level, read_def(def_path), report)
    if not args.case:
        check_constraints(os.path.dirname(def_path), tied or set(), report, args.log)
    if args.expect_fail:
        expected = set(case["expect"])
        found = set(report.failures)
        for name in sorted(expected - found):
            print(f"MISSED {name}: the bad case should fail it")
        for name in sorted(found - expected):
            print(f"UNEXPECTED {name}")
        verdict = "refused as expected" if found == expected else "not refused as expected"
        print(f"FLOORPLAN CASE {verdict}")
        return 0 if found == expected else 1
    print(f"{level}: {report.passed} passed, {len(report.failures)} failed")
    print(f"FLOORPLAN {'FAIL' if report.failures else 'PASS'} {level}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
