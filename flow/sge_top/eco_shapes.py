#!/usr/bin/env python3
"""Layers and DRC windows that a metal-only ECO of the top changed."""
import argparse
import math
import os
import re
import sys
from collections import defaultdict

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "drc"))
from windows import OUTLINE_LAYER, WINDOW_UM  # noqa: E402

# The DEF reader makes a cell of each via that the router used, named after
# the via with this prefix. Only these may come or go in the top.
VIA_PREFIX = "VIA_"


def layer_names(lyt):
    if not lyt:
        return {}
    with open(lyt) as handle:
        text = handle.read()
    return {(int(layer), int(datatype)): name
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


class Differences:
    """Every difference that LayoutDiff reports, sorted into the top's own and the rest."""

    def __init__(self, start, eco):
        self.start = start
        self.eco = eco
        self.top = eco.top_cell().name
        self.cell = None
        self.layer = None
        self.removed = defaultdict(list)    # layer -> polygons and texts of the start only
        self.added = defaultdict(list)
        self.vias = {"removed": defaultdict(int), "added": defaultdict(int)}
        self.faults = []
        self.cells_changed = set()

    def attach(self, diff):
        diff.on_dbu_differs = lambda a, b: self.fault(f"database units differ: {a} and {b}")
        diff.on_cell_in_a_only = lambda cell: self.lone_cell(cell, "start")
        diff.on_cell_in_b_only = lambda cell: self.lone_cell(cell, "ECO")
        diff.on_cell_name_differs = lambda a, b: self.fault(f"cell names differ: {a.name} and {b.name}")
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_bbox_differs = lambda a, b: self.shape_fault(f"extent {a} became {b}")
        diff.on_per_layer_bbox_differs = lambda a, b: self.shape_fault(f"extent on {self.layer} {a} became {b}")
        for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
            setattr(diff, f"on_{kind}_in_a_only", self.shape_handler(self.removed))
            setattr(diff, f"on_{kind}_in_b_only", self.shape_handler(self.added))
        diff.on_instance_in_a_only = lambda array, prop: self.instance(array, self.start, "removed")
        diff.on_instance_in_b_only = lambda array, prop: self.instance(array, self.eco, "added")

    def fault(self, text):
        self.faults.append(text)

    def lone_cell(self, cell, side):
        # A via that only one layout uses is counted where it is placed.
        if not cell.name.startswith(VIA_PREFIX):
            self.fault(f"cell {cell.name} is in the {side} only")

    def begin_cell(self, cell_a, cell_b):
        self.cell = cell_b.name if cell_b else cell_a.name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape_fault(self, text):
        self.cells_changed.add(self.cell)
        if self.cell != self.top:
            self.faults.append(f"cell {self.cell}: {text}")

    def shape_handler(self, store):
        def handler(shape, prop_id):
            self.cells_changed.add(self.cell)
            if self.cell != self.top:
                self.faults.append(f"cell {self.cell}: shape on {self.layer[0]}/{self.layer[1]} changed: {shape}")
                return
            if isinstance(shape, db.Text):
                store[self.layer].append(shape)
            elif isinstance(shape, (db.Edge, db.EdgePair)):
                self.faults.append(f"edge shapes in the top on {self.layer}: {shape}")
            else:
                store[self.layer].append(shape if isinstance(shape, db.Polygon) else shape.polygon()
                                         if isinstance(shape, db.Path) else db.Polygon(shape))
        return handler

    def instance(self, array, layout, side):
        self.cells_changed.add(self.cell)
        child = layout.cell(array.cell_index)
        if self.cell != self.top or not child.name.startswith(VIA_PREFIX):
            self.faults.append(f"cell {self.cell}: instance of {child.name} {side} at {array.trans}")
            return
        store = self.removed if side == "removed" else self.added
        for trans in array.each_cplx_trans():
            self.vias[side][child.name] += 1
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                for shape in child.shapes(index).each():
                    if shape.is_text():
                        store[(info.layer, info.datatype)].append(shape.text.transformed(trans))
                    elif shape.polygon is not None:
                        store[(info.layer, info.datatype)].append(shape.polygon.transformed(trans))
            if not child.is_leaf():
                self.faults.append(f"via cell {child.name} holds instances")


def outline_of(layout):
    index = layout.find_layer(*OUTLINE_LAYER)
    boxes = [shape.bbox() for shape in layout.top_cell().shapes(index).each()] if index is not None else []
    if not boxes:
        raise SystemExit("no outline in the top cell")
    return max(boxes, key=lambda box: box.area())


def changed_area(start, eco, layer, shapes):
    """Area in um2 where the drawn layer differs, every level of the hierarchy included."""
    where = db.Region([shape for shape in shapes if isinstance(shape, db.Polygon)])
    if where.is_empty():
        return 0.0
    masks = []
    for layout in (start, eco):
        index = layout.find_layer(*layer)
        if index is None:
            masks.append(db.Region())
            continue
        found = db.RecursiveShapeIterator(layout, layout.top_cell(), index, where, False)
        masks.append(db.Region(found) & where)
    return (masks[0] ^ masks[1]).area() * start.dbu * start.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS of the signed-off top")
    parser.add_argument("--eco", required=True, help="GDS of the ECO")
    parser.add_argument("--lyt", help="the kit's technology file, for layer names")
    parser.add_argument("--layers", help="output: changed layers")
    parser.add_argument("--windows", help="output: changed DRC windows")
    parser.add_argument("--damage", action="store_true",
                        help="move a cell of the ECO's top and add a shape to a partition before comparing")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if both faults are found")
    args = parser.parse_args()

    start = db.Layout()
    start.read(args.start)
    eco = db.Layout()
    eco.read(args.eco)
    if start.top_cell().name != eco.top_cell().name:
        sys.exit(f"top cells differ: {start.top_cell().name} and {eco.top_cell().name}")
    top = eco.top_cell()

    # DAMAGED COPY
    if args.damage:
        for instance in top.each_inst():
            if not instance.cell.name.startswith(VIA_PREFIX) and instance.cell.is_leaf():
                moved = instance.cell.name
                instance.transform(db.Trans(db.Vector(0, 216)))
                break
        partition = eco.cell("sge_merge")
        partition.shapes(eco.layer(30, 0)).insert(db.Box(4000, 4000, 4288, 4072))
        print(f"damage: {moved} moved by 0.054 um in the top, an M3 box added in sge_merge")

    # CELL BY CELL
    differences = Differences(start, eco)
    diff = db.LayoutDiff()
    differences.attach(diff)
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.FlattenArrayInsts \
        | db.LayoutDiff.DontSummarizeMissingLayers
    diff.compare(start, eco, flags)
    if outline_of(start) != outline_of(eco):
        differences.fault(f"outline {outline_of(start)} became {outline_of(eco)}")

    if args.expect_fail:
        print("\n".join(differences.faults) or "no fault found")
        placed = any("instance of" in fault for fault in differences.faults)
        partition = any(fault.startswith("cell sge_merge") for fault in differences.faults)
        if placed and partition:
            print("the damaged ECO is refused, as it must be")
            return 0
        print("the damaged ECO was not refused for both faults")
        return 1

    # GRID
    # windows.py places every window from the origin, so an outline elsewhere
    # would put these windows off its grid.
    outline = outline_of(eco).to_dtype(eco.dbu)
    if outline.left != 0 or outline.bottom != 0:
        sys.exit(f"outline {outline} does not start at the origin")
    columns = math.ceil(outline.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(outline.height() / WINDOW_UM - 1e-6)
    pitch_x = outline.width() / columns
    pitch_y = outline.height() / rows

    def column_of(x):
        return min(max(int(x / pitch_x), 0), columns - 1)

    def row_of(y):
        return min(max(int(y / pitch_y), 0), rows - 1)

    # LAYERS
    names = layer_names(args.lyt)
    layers = sorted(set(differences.removed) | set(differences.added))
    table = []
    masks = []
    windows = defaultdict(lambda: {"shapes": 0, "layers": set()})
    for layer in layers:
        removed, added = differences.removed[layer], differences.added[layer]
        area = changed_area(start, eco, layer, removed + added)
        label = names.get(layer, f"{layer[0]}/{layer[1]}")
        if area > 0:
            masks.append(label)
        table.append(f"{layer[0]}/{layer[1]:<4d} {names.get(layer, '-'):10s} {len(removed):8d} {len(added):8d} {area:12.4f}")
        for shape in removed + added:
            box = (shape.bbox() if isinstance(shape, db.Polygon) else db.Box(shape.position(), shape.position()))
            box = box.to_dtype(eco.dbu)
            for column in range(column_of(box.left), column_of(box.right) + 1):
                for row in range(row_of(box.bottom), row_of(box.top) + 1):
                    windows[(column, row)]["shapes"] += 1
                    windows[(column, row)]["layers"].add(label)

    vias = differences.vias
    header = [
        f"# Generated by flow/sge_top/eco_shapes.py from {args.start} (start) and {args.eco} (ECO). Do not edit.",
        f"# cells compared: {start.cells()}, with a difference: {', '.join(sorted(differences.cells_changed)) or 'none'}",
        f"# router vias in the top: {sum(vias['removed'].values())} removed, {sum(vias['added'].values())} added",
    ]
    if differences.faults:
        header.append(f"# FAULTS: {len(differences.faults)}, a metal-only change must have none")
        header += [f"#   {fault}" for fault in differences.faults[:50]]

    if args.layers:
        with open(args.layers, "w") as handle:
            handle.write("\n".join(header + [
                "# shapes of each layer in the start only (removed) and in the ECO only (added), the top's own",
                "# and its router vias', and the area in um2 where the drawn layer differs",
                f"# masks that change: {' '.join(masks) or 'none'}",
                f"{'layer':8s} {'name':10s} {'removed':>8s} {'added':>8s} {'area_um2':>12s}",
            ] + table) + "\n")
    if args.windows:
        lines = [
            f"# Generated by flow/sge_top/eco_shapes.py from {args.start} (start) and {args.eco} (ECO). Do not edit.",
            f"# grid of flow/drc/windows.py: {columns} x {rows} = {columns * rows} windows of "
            f"{pitch_x:.3f} x {pitch_y:.3f} um over the outline {outline.width():.3f} x {outline.height():.3f} um",
            "# windows that a changed shape touches; shapes counts each shape once in every window it touches",
            f"{'column':>6s} {'row':>4s} {'x_low':>8s} {'y_low':>8s} {'x_high':>8s} {'y_high':>8s} {'shapes':>6s}  layers",
        ]
        for (column, row), window in sorted(windows.items()):
            lines.append(f"{column:6d} {row:4d} {column * pitch_x:8.3f} {row * pitch_y:8.3f} "
                         f"{(column + 1) * pitch_x:8.3f} {(row + 1) * pitch_y:8.3f} {window['shapes']:6d}  "
                         f"{','.join(sorted(window['layers']))}")
        with open(args.windows, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    print("\n".join(header[1:]))
    print(f"{len(layers)} layers changed: {' '.join(names.get(layer, f'{layer[0]}/{layer[1]}') for layer in layers)}")
    print(f"{len(masks)} masks change: {' '.join(masks)}")
    print(f"{len(windows)} of {columns * rows} DRC windows touched")
    if differences.faults:
        print(f"the ECO changed more than the top's wiring: {len(differences.faults)} faults")
        return 1
    if not layers:
        print("the ECO's layout equals the start's")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
