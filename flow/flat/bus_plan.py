#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import check_floorplan as floorplan  # noqa: E402

BUS_PORTS = [("disp_in_", "west"), ("disp_out_", "east"), ("drain_in_", "east"), ("drain_out_", "west"),
             ("ret_in", "east"), ("ret_out", "west")]


def wire_lengths(path, wanted):
    """Routed length by layer (um) of the named nets of a DEF."""
    lengths = {}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match or floorplan.unescape(match.group(1)) not in wanted:
            continue
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)((?:\s*\(\s*\S+\s+\S+(?:\s+\S+)?\s*\))+)", entry):
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", points):
                point = (float(x) if x != "*" else last[0], float(y) if y != "*" else last[1])
                if last is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                last = point
    return lengths


def shares(lengths):
    total = sum(lengths.values())
    if not total:
        return "no wires"
    ranked = sorted(lengths.items(), key=lambda item: -item[1])
    return " ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in ranked if length / total >= 0.05)


def read_segments(path):
    segments = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 7 or fields[2] == "none":
            continue
        entry = segments.setdefault(fields[0], {"starts": set(), "stops": set()})
        entry["starts"].update(fields[5].split())
        entry["stops"].update(fields[6].split())
    return segments


def main():
    parser = argparse.ArgumentParser(description="Stations, layers and feedthroughs of the buses for the bus plan.")
    parser.add_argument("--segments", required=True, help="segments file of the flat run's slow session")
    parser.add_argument("--worst", required=True, help="segments.tsv of the flat report")
    parser.add_argument("--inputs", required=True, help="inputs.txt of the flat run, whose netlists name the DEFs")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Each level's DEF is the one written with the netlist that was timed
    defs = {}
    for line in open(args.inputs):
        level, _, rest = line.partition(": ")
        if level.startswith("sge_"):
            defs[level] = os.path.splitext(rest.split()[0])[0] + ".def"
    top_def, tile_def = defs["sge_top"], defs["sge_tile"]
    top = floorplan.read_def(top_def)
    tile = floorplan.read_def(tile_def)
    merge = floorplan.read_def(defs["sge_merge"])
    partitions = {name: c for name, c in top["components"].items() if c["master"] in ("sge_tile", "sge_merge")}
    views = {"sge_tile": tile, "sge_merge": merge}

    # STATION LOCATIONS
    # Flops and macros only; clock gates and logic on the way are left out.
    def place(name):
        level, _, inner = name.partition("/")
        if inner and level in partitions:
            origin = partitions[level]
            component = views[origin["master"]]["components"].get(inner)
            if component is None:
                return None
            return origin["x"] + component["x"], origin["y"] + component["y"], component["master"]
        component = top["components"].get(name)
        return (component["x"], component["y"], component["master"]) if component else None

    def station(names):
        points = [p for p in map(place, names) if p and p[2].startswith(("SDF", "DFF", "fakeram"))]
        if not points:
            return None
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return {"x": sum(xs) / len(xs), "y": sum(ys) / len(ys), "x0": min(xs), "x1": max(xs),
                "y0": min(ys), "y1": max(ys), "count": len(points)}

    def owner(name):
        level, _, inner = name.partition("/")
        return level if inner and level in partitions else "top"

    segments = read_segments(args.segments)
    worst = {}
    for line in list(open(args.worst))[1:]:
        name, check, slack, run = line.split("\t")[:4]
        worst[(name, check)] = (slack, run)

    rows = []
    for name, entry in segments.items():
        bus, source, _, sink = name.split()[:4] if " to " in name else (name.split()[0], "values", "", "top")
        if name == "dispatch value read":
            source, sink = "value macros", "top"
            sending = station(n for n, c in top["components"].items() if c["master"].startswith("fakeram_256x128"))
        else:
            sending = station(n for n in entry["starts"] if owner(n) == source)
        receiving = station(n for n in entry["stops"] if owner(n) == sink)
        length = abs(sending["x"] - receiving["x"]) + abs(sending["y"] - receiving["y"]) \
            if sending and receiving else float("nan")
        rows.append((bus, source, sink, sending, receiving, length,
                     worst.get((name, "setup"), ("-", "-")), worst.get((name, "hold"), ("-", "-"))))

    # LAYERS
    # Wires of the nets inside a tile from its bus pins, and of the top's nets
    # that end on a partition's bus pin, once each level is routed.
    prefixes = {"dispatch": "disp_", "drain": "drain_", "return": "ret_"}
    inside = across = None
    if os.path.basename(tile_def) == "final.def":
        inside = {prefix: shares(wire_lengths(tile_def, {
            net for net, ends in tile["nets"].items() if any(c == "PIN" and p.startswith(prefix) for c, p in ends)}))
            for prefix in prefixes.values()}
    # A channel net joins two partitions' pins; any other net at a tile's bus
    # pin comes from the top's own registers or buffers.
    if os.path.basename(top_def) == "final.def":
        across = {}
        for prefix in prefixes.values():
            nets = {net: [c for c, p in ends if c in partitions and p.startswith(prefix)]
                    for net, ends in top["nets"].items()}
            across[prefix] = (shares(wire_lengths(top_def, {n for n, ends in nets.items() if len(ends) >= 2})),
                              shares(wire_lengths(top_def, {n for n, ends in nets.items() if len(ends) == 1})))

    # A segment with an end in the top runs on the top's layers up to the
    # tile's pin.
    def layers(bus, source, sink):
        prefix = prefixes.get(bus)
        in_top = "top" in (source, sink)
        if prefix is None or source == "value macros":
            return "top M2-M7 (planned)"
        tile_part = f"tiles {inside[prefix]}" if inside else "M6 in tiles (planned)"
        if across:
            top_part = f"top {across[prefix][1]}" if in_top else f"channel {across[prefix][0]}"
        else:
            top_part = "top M2-M7 to the tile pin (planned)" if in_top else "straight M6 across (planned)"
        return f"{tile_part}, {top_part}"

    out = []
    out.append(f"stations and segments, from {', '.join(defs[level] for level in sorted(defs))}")
    out.append("bus\tfrom\tto\tsending station x,y (um)\treceiving station x,y (um)\tlength (um)\tlayers\t"
               "setup slack (ps)\thold slack (ps)")
    for bus, source, sink, sending, receiving, length, setup, hold in rows:
        where = lambda s: f"{s['x']:.1f},{s['y']:.1f} ({s['count']})" if s else "-"  # noqa: E731
        out.append(f"{bus}\t{source}\t{sink}\t{where(sending)}\t{where(receiving)}\t{length:.1f}\t{layers(bus, source, sink)}\t"
                   f"{setup[0]} {setup[1]}\t{hold[0]} {hold[1]}")

    # FEEDTHROUGHS
    out.append("")
    out.append("tile feedthrough ports")
    out.append("ports\tedge\tbits\tlayers\ty range (um)")
    for prefix, edge in BUS_PORTS:
        pins = {n: p for n, p in tile["pins"].items() if n.startswith(prefix) and not p["special"]}
        if not pins:
            continue
        ys = [p["y"] for p in pins.values()]
        sides = {floorplan.side_of(p, tile["die"]) for p in pins.values()}
        out.append(f"{prefix}*\t{','.join(sorted(sides))} (planned {edge})\t{len(pins)}\t"
                   f"{','.join(sorted({p['layer'] for p in pins.values()}))}\t{min(ys):.2f}-{max(ys):.2f}")
    text = "\n".join(out) + "\n"
    open(args.output, "w").write(text)
    print(text)


if __name__ == "__main__":
    main()
