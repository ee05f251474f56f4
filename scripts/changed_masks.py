#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
LISTED_CELLS = 4


class InputError(Exception):
    pass


# LAYER NAMES
class LayerNames:
    def __init__(self, technology_path, extra):
        self.sources = [technology_path]
        self.names = {}
        self.masks = {}
        technology = db.Technology()
        try:
            technology.load(technology_path)
        except RuntimeError as error:
            raise InputError(f"technology {technology_path}: {error}")

        # The LEF/DEF map numbers the routing, so its names come first.
        options = technology.load_layout_options
        config = options.lefdef_config
        layer_map = config.layer_map
        for line in layer_map.to_string().splitlines():
            match = re.fullmatch(r"\s*'?([^:']+?)\s*:\s*(\d+)/(\d+)'?\s*", line)
            if match:
                key = (int(match.group(2)), int(match.group(3)))
                self.names.setdefault(key, match.group(1))
        for (layer, datatype), name in self.names.items():
            if datatype == 0 and "." not in name:
                self.masks[layer] = name

        # The layer properties name the cells' own layers.
        properties_file = technology.layer_properties_file
        if properties_file:
            path = os.path.join(os.path.dirname(technology_path), properties_file)
            self.sources.append(path)
            self.read_properties(path)

        for text in extra:
            match = re.fullmatch(r"([A-Za-z_][\w.]*)=(\d+)/(\d+)", text)
            if not match:
                raise InputError(f"--layer {text}: expected NAME=LAYER/DATATYPE")
            key = (int(match.group(2)), int(match.group(3)))
            self.names[key] = match.group(1)
            self.masks.setdefault(key[0], match.group(1).split(".")[0])

    def read_properties(self, path):
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise InputError(f"layer properties {path}: {error}")
        stems = {}
        for node in root.iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
            # Names here repeat the numbers first, as in "19 / 0 M1 drawing".
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "")
            words = label.split()
            if not source or not words:
                continue
            key = (int(source.group(1)), int(source.group(2)))
            purpose = words[-1].lower() if len(words) > 1 and words[-1].lower() in PURPOSES else None
            stem = "_".join(words[:-1] if purpose else words)
            if key[1] == 0 or key[0] not in stems:
                stems[key[0]] = stem
            if key not in self.names:
                self.names[key] = stem if purpose in (None, "drawing") else f"{stem}.{purpose}"
        for layer, stem in stems.items():
            self.masks.setdefault(layer, stem)

    def mask(self, key):
        return self.masks.get(key[0])

    def ordered(self, masks):
        numbers = {name: layer for layer, name in self.masks.items()}
        return sorted(masks, key=lambda name: (numbers.get(name, -1), name))

    def name(self, key):
        if key in self.names:
            return self.names[key]
        if key[0] in self.masks:
            return f"{self.masks[key[0]]}.{key[1]}"
        return None


# READING
def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path}: {error}")
    return layout


def layers_in_use(layout, top):
    keys = {}
    for index in layout.layer_indexes():
        if not top.bbox(index).empty():
            info = layout.get_info(index)
            keys[(info.layer, info.datatype)] = index
    return keys


def hierarchy(top):
    layout = top.layout()
    return [top] + [layout.cell(index) for index in top.called_cells()]


# COMPARISON
class Differences:
    def __init__(self, before, after):
        self.layouts = {"before": before, "after": after}
        self.shapes = defaultdict(lambda: {"before": 0, "after": 0})
        self.cells_per_layer = defaultdict(set)
        self.windows = defaultdict(list)
        self.labels = set()
        self.instances = defaultdict(lambda: {"before": 0, "after": 0})
        self.placed = defaultdict(set)
        self.cells_only = {"before": [], "after": []}
        self.layers_only = {"before": [], "after": []}
        self.dbu_differs = False
        self.cell = None
        self.layer = None
        self.drawn_cache = {}
        self.count_cache = {}

    def count_shapes(self, side, cell, key, count):
        if count:
            self.shapes[key][side] += count
            self.cells_per_layer[key].add(cell)

    def drawn(self, side, cell_index):
        if (side, cell_index) not in self.drawn_cache:
            layout = self.layouts[side]
            cell = layout.cell(cell_index)
            keys = set()
            for index in layout.layer_indexes():
                if not cell.bbox(index).empty():
                    info = layout.get_info(index)
                    keys.add((info.layer, info.datatype))
            self.drawn_cache[(side, cell_index)] = keys
        return self.drawn_cache[(side, cell_index)]

    def shape_count(self, side, cell, key):
        if (side, cell.cell_index(), key) not in self.count_cache:
            layout = self.layouts[side]
            shapes = db.RecursiveShapeIterator(layout, cell, layout.find_layer(*key))
            self.count_cache[(side, cell.cell_index(), key)] = sum(1 for _ in shapes.each())
        return self.count_cache[(side, cell.cell_index(), key)]

    def run(self, top_before, top_after):
        diff = db.LayoutDiff()

        def begin_cell(cell_before, cell_after):
            self.cell = (cell_before or cell_after).name

        def begin_layer(info, index_before, index_after):
            self.layer = (info.layer, info.datatype)

        def shape(side):
            def record(shape, properties):
                self.count_shapes(side, self.cell, self.layer, 1)
                self.windows[(self.cell, self.layer)].append(shape.bbox())
            return record

        def label(side):
            def record(text, properties):
                self.count_shapes(side, self.cell, self.layer, 1)
                self.labels.add(self.layer)
            return record

        def instance(side):
            def record(array, properties):
                layout = self.layouts[side]
                child = layout.cell(array.cell_index)
                self.instances[(self.cell, child.name)][side] += array.size()
                self.placed[(self.cell, child.name)].add((side, child.cell_index()))
                for key in self.drawn(side, child.cell_index()):
                    self.count_shapes(side, self.cell, key, array.size() * self.shape_count(side, child, key))
                    self.windows[(self.cell, key)].append(array.bbox(layout, layout.find_layer(*key)))
            return record

        def dbu_differs(dbu_before, dbu_after):
            self.dbu_differs = True

        diff.on_begin_cell = begin_cell
        diff.on_begin_layer = begin_layer
        diff.on_dbu_differs = dbu_differs
        for kind in ("polygon", "box", "path", "edge", "edge_pair"):
            setattr(diff, f"on_{kind}_in_a_only", shape("before"))
            setattr(diff, f"on_{kind}_in_b_only", shape("after"))
        diff.on_text_in_a_only = label("before")
        diff.on_text_in_b_only = label("after")
        diff.on_instance_in_a_only = instance("before")
        diff.on_instance_in_b_only = instance("after")
        diff.on_cell_in_a_only = lambda cell: self.cells_only["before"].append(cell.cell_index())
        diff.on_cell_in_b_only = lambda cell: self.cells_only["after"].append(cell.cell_index())
        diff.on_layer_in_a_only = lambda info: self.layers_only["before"].append((info.layer, info.datatype))
        diff.on_layer_in_b_only = lambda info: self.layers_only["after"].append((info.layer, info.datatype))

        # Verbose makes the comparison go on past the first difference and
        # report every shape and instance. Properties (instance and net names)
        # and array packing are left out, since they draw nothing.
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
                 | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties | db.LayoutDiff.FlattenArrayInsts)
        identical = diff.compare(top_before, top_after, flags, 0)

        # The comparison passes over layers that only one file has, so their
        # shapes are counted here. Shapes of cells that only one file has are
        # counted with the instances that place them.
        tops = {"before": top_before, "after": top_after}
        for side, keys in self.layers_only.items():
            layout = self.layouts[side]
            only = set(self.cells_only[side])
            for key in keys:
                index = layout.find_layer(*key)
                for cell in hierarchy(tops[side]):
                    if cell.cell_index() not in only and not cell.shapes(index).is_empty():
                        self.count_shapes(side, cell.name, key, cell.shapes(index).size())
                        self.windows[(cell.name, key)].append(cell.bbox(index))
        return identical

    # A mask is the merged geometry, so a cell's difference on a layer is
    # measured on everything drawn below that cell, inside the boxes of the
    # shapes and instances that differ. Outside those boxes both sides hold
    # the same objects. A split or duplicated wire then differs in records
    # but not in area.
    def changed_area(self, key):
        area = 0
        for (name, layer), boxes in self.windows.items():
            if layer != key:
                continue
            window = db.Region([box for box in boxes if not box.empty()])
            if window.is_empty():
                continue
            regions = []
            for layout in self.layouts.values():
                cell = layout.cell(name)
                index = layout.find_layer(*key)
                if cell is None or index is None:
                    regions.append(db.Region())
                else:
                    regions.append(db.Region(db.RecursiveShapeIterator(layout, cell, index, window, False)) & window)
            area += (regions[0] ^ regions[1]).area()
        dbu = self.layouts["before"].dbu
        return area * dbu * dbu


# REPORT
def join(items):
    return ", ".join(items) if items else "none"


def abbreviate(names):
    names = sorted(names)
    if len(names) > LISTED_CELLS:
        return ", ".join(names[:LISTED_CELLS]) + f" and {len(names) - LISTED_CELLS} more"
    return ", ".join(names)


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def compare(args, names, allowed):
    start = time.time()
    with ThreadPoolExecutor(2) as pool:
        before, after = pool.map(read_layout, [args.before, args.after])
    read_seconds = time.time() - start

    tops = []
    for path, layout in ((args.before, before), (args.after, after)):
        top = layout.cell(args.top)
        if top is None:
            raise InputError(f"{path} has no cell {args.top}")
        tops.append(top)
    top_before, top_after = tops

    keys = set(layers_in_use(before, top_before)) | set(layers_in_use(after, top_after))
    unnamed = sorted(f"{layer}/{datatype}" for layer, datatype in keys if names.mask((layer, datatype)) is None)
    if unnamed:
        raise InputError(f"layers without a name in {' or '.join(names.sources)}: {', '.join(unnamed)}")

    start = time.time()
    differences = Differences(before, after)
    identical = differences.run(top_before, top_after)
    compare_seconds = time.time() - start

    lines = [f"before: {args.before}",
             f"after: {args.after}",
             f"top cell: {args.top}, {len(hierarchy(top_before))} cells before, {len(hierarchy(top_after))} after",
             f"layer names: {', '.join(names.sources)}",
             f"allowed: {join(names.ordered(allowed))}",
             ""]

    problems = []
    if differences.dbu_differs:
        problems.append(f"database unit differs ({before.dbu} before, {after.dbu} after)")
    others = {"before": [cell.name for cell in before.top_cells() if cell.name != args.top],
              "after": [cell.name for cell in after.top_cells() if cell.name != args.top]}
    for side, cells in others.items():
        if cells:
            problems.append(f"the {side} file has top cells other than {args.top}: {abbreviate(cells)}")

    # Shapes by layer
    changed = set()
    layers_only = set(differences.layers_only["before"] + differences.layers_only["after"])
    touched = {key for _, key in differences.windows} | set(differences.shapes)
    rows = [("layer", "gds", "only before", "only after", "xor um2", "cells")]
    for key in sorted(keys | touched):
        counts = differences.shapes.get(key, {"before": 0, "after": 0})
        area = ""
        if key in touched:
            area = differences.changed_area(key)
            if area > 0 or key in differences.labels or key in layers_only:
                changed.add(names.mask(key))
            area = f"{area:.6f}"
        cells = abbreviate(differences.cells_per_layer[key])
        rows.append((names.name(key), f"{key[0]}/{key[1]}", counts["before"], counts["after"], area, cells))
    lines += table(rows)

    # Instances
    outside_instances = defaultdict(lambda: {"before": 0, "after": 0})
    if differences.instances:
        rows = [("cell", "placed cell", "only before", "only after", "masks drawn")]
        for (parent, child), counts in sorted(differences.instances.items()):
            masks = set()
            for side, cell_index in differences.placed[(parent, child)]:
                masks |= {names.mask(key) for key in differences.drawn(side, cell_index)}
            rows.append((parent, child, counts["before"], counts["after"], join(names.ordered(masks))))
            if masks & (changed - allowed):
                for side in counts:
                    outside_instances[parent][side] += counts[side]
        lines += ["", "instance changes"] + table(rows)
    for side, indexes in differences.cells_only.items():
        if indexes:
            layout = differences.layouts[side]
            lines.append(f"cells only {side}: {abbreviate(layout.cell(index).name for index in indexes)}")

    same = [names.name(key) for key, counts in sorted(differences.shapes.items())
            if names.mask(key) not in changed and (counts["before"] or counts["after"])]
    if same:
        lines += ["", f"shape records differ with the same merged geometry: {', '.join(same)}"]

    present = {names.mask(key) for key in keys}
    outside = names.ordered(changed - allowed)
    lines += ["",
              f"changed masks: {join(names.ordered(changed))}",
              f"unchanged masks: {join(names.ordered(present - changed))}"]
    if outside:
        problems.append(f"masks outside the allowed list changed: {', '.join(outside)}")
    if outside_instances:
        parts = [f"{parent} ({counts['before']} only before, {counts['after']} only after)"
                 for parent, counts in sorted(outside_instances.items())]
        problems.append(f"instances of cells drawing those masks changed in {', '.join(parts)}")
    # Anything that the comparison saw but no count above explains fails too.
    explained = (differences.shapes or differences.instances or differences.dbu_differs
                 or any(differences.cells_only.values()) or layers_only)
    if not identical and not explained:
        problems.append("the hierarchies differ in a way that no shape or instance count shows")
    if problems:
        lines.append("FAIL " + "; ".join(problems))
    else:
        lines.append("PASS changed masks within the allowed list")
    print(f"changed_masks: read {read_seconds:.1f} s, compared {compare_seconds:.1f} s")
    return lines, not problems


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files by mask, cell by cell.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", required=True, help="masks that may change, such as M4,V4,M5")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tech", help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--layer", action="append", default=[],
                        help="NAME=LAYER/DATATYPE for a layer that the technology does not name")
    args = parser.parse_args()

    # A report left from an earlier run must never stand as a pass.
    if os.path.exists(args.report):
        os.remove(args.report)
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    if not args.tech:
        candidates = ["build/platform/asap7/KLayout/asap7.lyt",
                      os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt")]
        args.tech = next((path for path in candidates if os.path.isfile(path)), candidates[0])

    status = 0
    try:
        names = LayerNames(args.tech, args.layer)
        allowed = {name.strip() for name in args.allowed.split(",") if name.strip()}
        unknown = sorted(allowed - set(names.masks.values()))
        if unknown:
            raise InputError(f"--allowed names masks that {' and '.join(names.sources)} do not: {', '.join(unknown)}")
        lines, passed = compare(args, names, allowed)
        status = 0 if passed else 1
    except InputError as error:
        lines = [f"FAIL {error}"]
        status = 2
    except Exception as error:
        lines = [f"FAIL comparison stopped: {type(error).__name__}: {error}"]
        status = 2

    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write(text)
    sys.stdout.write(text if status == 2 else lines[-1] + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
