#!/usr/bin/env python3
# Mask layers of two GDS files
# Compare:  gds_layers.py BASE.gds ECO.gds --top CELL --report OUT.txt
#           [--layer 31/0=PLACEMENT_BLK:base ...] [--as-base V0 ...]
#           [--platform DIR]
# Bad copy: gds_layers.py --make-bad moved|resized|metal|copy IN.gds OUT.gds --top CELL
#
# Runs under klayout's Python module. The last line of the report and of
# the output is 'masks: PASS ...' or 'masks: FAIL ...'; the exit status is
# 0 only on PASS.

import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ET
from collections import Counter
from pathlib import Path

try:
    import klayout.db as db
except ImportError as error:
    print(f"masks: FAIL cannot import klayout.db under {sys.executable}: {error}")
    sys.exit(1)

METAL_NAME = re.compile(r"^[MV]\d+$")
LYP_NAME = re.compile(r"^\s*\d+\s*/\s*\d+\s*(.*)$")
LYT_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")
LAYER_OPTION = re.compile(r"^(\d+)/(\d+)=([^:]+):(base|metal)$")
SITE_UM = 0.054
STD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
NOT_LOGIC = re.compile(r"^(DECAP|FILLER|TAPCELL)")
# Verbose: without it the diff reports no single instance or shape
DIFF_FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoLayerNames
              | db.LayoutDiff.NoProperties)


class Failure(Exception):
    pass


def peak_mb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024


# Layer map

def read_layer_map(platform, extra, as_base):
    # Name and class of each layer/datatype from the platform's KLayout
    # layer properties (.lyp) and technology (.lyt, its DEF layer map)
    lyp = platform / "KLayout" / "asap7.lyp"
    lyt = platform / "KLayout" / "asap7.lyt"
    names = {}
    try:
        root = ET.parse(lyp).getroot()
        for prop in root.iter("properties"):
            source = re.search(r"(\d+)/(\d+)", prop.findtext("source") or "")
            name = LYP_NAME.match(prop.findtext("name") or "")
            if source and name and name.group(1).strip():
                key = (int(source.group(1)), int(source.group(2)))
                names.setdefault(key, []).append(name.group(1).strip())
        root = ET.parse(lyt).getroot()
        for layer_map in root.iter("layer-map"):
            for name, layer, datatype in LYT_ENTRY.findall(layer_map.text or ""):
                names.setdefault((int(layer), int(datatype)), []).append(name)
    except (OSError, ET.ParseError) as error:
        raise Failure(f"cannot read the platform's layer map: {error}")
    if not names:
        raise Failure(f"no layers found in {lyp} and {lyt}")
    layers = {}
    for key, found in names.items():
        classes = {layer_class(name, as_base) for name in found}
        if len(classes) != 1:
            raise Failure(f"layer {key[0]}/{key[1]} is both metal and base in the map: {', '.join(found)}")
        layers[key] = (found[0], classes.pop())
    for option in extra:
        match = LAYER_OPTION.match(option)
        if not match:
            raise Failure(f"--layer {option}: expected L/D=NAME:base or L/D=NAME:metal")
        key = (int(match.group(1)), int(match.group(2)))
        if key in layers:
            raise Failure(f"--layer {option}: {key[0]}/{key[1]} is already {layers[key][0]} in the platform's map")
        layers[key] = (match.group(3), match.group(4))
    return layers, f"{lyp} and {lyt}"


def layer_class(name, as_base):
    token = re.split(r"[\s.]", name)[0]
    return "metal" if METAL_NAME.match(token) and token not in as_base else "base"


# Reading

def read_gds(path, top):
    if not Path(path).is_file():
        raise Failure(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise Failure(f"cannot read {path}: {error}")
    if not layout.has_cell(top):
        raise Failure(f"{path} has no cell {top} (top cells: "
                      f"{', '.join(cell.name for cell in layout.top_cells()) or 'none'})")
    return layout


def layer_keys(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def flat_counts(layout, top, layers=None):
    # Shapes (boxes, polygons, paths) and texts of each layer in the top
    # cell and below it, each cell counted as often as it is placed; a
    # layer may be the sum of several layers of the layout
    times = Counter({layout.cell(top).cell_index(): 1})
    for index in layout.each_cell_top_down():
        if times[index]:
            for inst in layout.cell(index).each_inst():
                times[inst.cell_index] += times[index] * inst.size()
    if layers is None:
        layers = {key: [layer] for key, layer in layer_keys(layout).items()}
    counts = {}
    for key, parts in layers.items():
        shapes = texts = 0
        for index, count in times.items():
            for layer in parts:
                found = layout.cell(index).shapes(layer)
                if not count or found.is_empty():
                    continue
                labels = sum(1 for _ in found.each(db.Shapes.STexts))
                others = sum(1 for _ in found.each(db.Shapes.SEdges | db.Shapes.SEdgePairs | db.Shapes.SPoints
                                                   | db.Shapes.SUserObjects))
                shapes += count * (found.size() - labels - others)
                texts += count * labels
        if shapes or texts:
            counts[key] = (shapes, texts)
    return counts


# Split into common part and differences

class Split:
    # The base layout, cut down to what both files have (C), and a small
    # layout of the differences, with each file's shapes on a layer of its
    # own (A and B)

    def __init__(self, base, eco, top):
        self.a, self.b, self.top = base, eco, top
        self.a_keys, self.b_keys = layer_keys(base), layer_keys(eco)
        self.d = db.Layout()
        self.d.dbu = base.dbu
        keys = sorted(set(self.a_keys) | set(self.b_keys))
        self.only = {side: {key: self.d.layer(db.LayerInfo(f"{side}:{key[0]}/{key[1]}")) for key in keys}
                     for side in "ab"}
        self.d_cells = {}
        self.stats = Counter()
        # Cells without any shape (abstract macros) that one file places
        # where the other does not: the GDS shows no layer of them
        self.empty = set()

    def diff(self):
        # Cells of the same name that differ locally, and each one's
        # instances found in one file only
        local = set()
        inst_only = {"a": {}, "b": {}}
        current = [None]
        differ = db.LayoutDiff()

        def begin(cell_a, cell_b):
            current[0] = cell_a.name if cell_a is not None else cell_b.name

        def mark(*args):
            local.add(current[0])

        def inst(side):
            def record(array, prop_id):
                local.add(current[0])
                inst_only[side].setdefault(current[0], Counter())[array.dup()] += 1
            return record

        differ.on_begin_cell(begin)
        for event in dir(db.LayoutDiff):
            if not event.startswith("on_") or event in ("on_begin_cell", "on_end_cell"):
                continue
            if event.startswith(("on_cell_in_", "on_layer_in_", "on_begin_layer", "on_end_layer",
                                 "on_dbu", "on_layout_meta", "on_layer_name", "on_instance_in_")):
                continue
            if event.endswith(("_only", "_differs", "_differences")):
                getattr(differ, event)(mark)
        differ.on_instance_in_a_only(inst("a"))
        differ.on_instance_in_b_only(inst("b"))
        differ.compare(self.a, self.b, DIFF_FLAGS)
        # A cell with shapes on a layer that one file lacks differs too,
        # whatever the diff says
        for layout, keys, other in ((self.a, self.a_keys, self.b_keys), (self.b, self.b_keys, self.a_keys)):
            for key in set(keys) - set(other):
                for cell in layout.each_cell():
                    if not cell.shapes(keys[key]).is_empty():
                        local.add(cell.name)
        return local, inst_only

    def build(self):
        local, inst_only = self.diff()
        a_tree = {self.a.cell(i).name for i in self.a.cell(self.top).called_cells()} | {self.top}
        b_tree = {self.b.cell(i).name for i in self.b.cell(self.top).called_cells()} | {self.top}
        # A cell in both files is the same only if it and every cell below
        # it is locally the same
        same = {}

        def is_same(name):
            if name not in same:
                same[name] = (self.b.cell(name) is not None and name not in local
                              and all(is_same(self.a.cell(i).name) for i in self.a.cell(name).each_child_cell()))
            return same[name]

        order = [self.a.cell(i).name for i in self.a.each_cell_bottom_up()]
        merged = [name for name in order if name in a_tree and name in b_tree and not is_same(name)]
        self.stats["same"] = sum(1 for name in a_tree if is_same(name))
        # The differences first, from the untouched base; then the base
        # loses them
        drop = {}
        for name in merged:
            drop[name] = self.difference(name, set(merged), inst_only["a"].get(name, Counter()),
                                         inst_only["b"].get(name, Counter()))
        for name in merged:
            cell = self.a.cell(name)
            for index in self.a_keys.values():
                cell.clear(index)
            for inst in drop[name]:
                inst.delete()
        self.d_top = (self.d_cells[("m", self.top)] if self.top in merged
                      else self.d.create_cell(self.top).cell_index())
        self.a.update()
        self.d.update()
        return merged

    def variant(self, side, name):
        # A copy of a cell and all below it, as one file has it, on that
        # file's layers of the differences
        if (side, name) in self.d_cells:
            return self.d_cells[(side, name)]
        layout, keys = (self.a, self.a_keys) if side == "a" else (self.b, self.b_keys)
        source = layout.cell(name)
        children = {i: self.variant(side, layout.cell(i).name) for i in source.each_child_cell()}
        target = self.d.create_cell(f"{name}$masks_{side}")
        for key, index in keys.items():
            if not source.shapes(index).is_empty():
                target.shapes(self.only[side][key]).insert(source.shapes(index))
        for inst in source.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = children[array.cell_index]
            target.insert(array)
        self.d_cells[(side, name)] = target.cell_index()
        return target.cell_index()

    def difference(self, name, merged, a_only, b_only):
        # A cell that differs: its own shapes as each file has them, its
        # instances in one file only, and its instances of other cells that
        # differ. Returns the base's instances that are not common.
        source, eco = self.a.cell(name), self.b.cell(name)
        target = self.d.create_cell(f"{name}$masks_m")
        self.d_cells[("m", name)] = target.cell_index()
        for side, cell, keys in (("a", source, self.a_keys), ("b", eco, self.b_keys)):
            for key, index in keys.items():
                if not cell.shapes(index).is_empty():
                    target.shapes(self.only[side][key]).insert(cell.shapes(index))
        pending = Counter(a_only)
        drop = []
        for inst in source.each_inst():
            array = inst.cell_inst
            child = self.a.cell(array.cell_index).name
            if pending.get(array, 0) > 0:
                pending[array] -= 1
                drop.append(inst)
                index = self.variant("a", child)
                if self.a.cell(child).bbox().empty():
                    self.empty.add(child)
            elif child in merged:
                index = self.d_cells[("m", child)]
            else:
                continue
            copy = array.dup()
            copy.cell_index = index
            target.insert(copy)
        if sum(pending.values()):
            raise Failure(f"{sum(pending.values())} base-only instances in {name} not found again")
        for array, count in b_only.items():
            child = self.b.cell(array.cell_index)
            if child.bbox().empty():
                self.empty.add(child.name)
            for _ in range(count):
                copy = array.dup()
                copy.cell_index = self.variant("b", child.name)
                target.insert(copy)
        self.stats["base only"] += len(drop)
        self.stats["ECO only"] += sum(b_only.values())
        return drop

    def check(self, counts):
        # The common part and the differences together must hold every
        # shape and text of each file, as often as the file has it
        common = flat_counts(self.a, self.top)
        for side, label in (("a", "base"), ("b", "ECO")):
            extra = flat_counts(self.d, self.d_top, {key: [layer] for key, layer in self.only[side].items()})
            total = {key: tuple(common.get(key, (0, 0))[i] + extra.get(key, (0, 0))[i] for i in range(2))
                     for key in set(common) | set(extra)}
            total = {key: value for key, value in total.items() if value != (0, 0)}
            if total != counts[side]:
                wrong = sorted(key for key in set(total) | set(counts[side])
                               if total.get(key) != counts[side].get(key))
                raise Failure(f"internal check: the split does not hold the {label} file's shapes on "
                              f"{', '.join('%d/%d' % key for key in wrong)}")


# Comparison

POLYGONS = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths


def shapes_of(cell, layer, flags, region=None):
    found = cell.begin_shapes_rec(layer)
    found.shape_flags = flags
    if region is not None:
        found.region = region
    return found


def text_set(cell, layer, region=None):
    found = set()
    shapes = shapes_of(cell, layer, db.Shapes.STexts, region)
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def compare_layer(split, key):
    # XOR of one layer: base XOR ECO = (A XOR B) - C, where C is needed only
    # where A XOR B is
    diff_top = split.d.cell(split.d_top)
    common_top = split.a.cell(split.top)
    common = split.a_keys.get(key)
    a_layer, b_layer = split.only["a"][key], split.only["b"][key]
    text_diff = 0
    xor = db.Region(shapes_of(diff_top, a_layer, POLYGONS)) ^ db.Region(shapes_of(diff_top, b_layer, POLYGONS))
    if not xor.is_empty() and common is not None:
        xor -= db.Region(shapes_of(common_top, common, POLYGONS, xor))
    area, count = xor.area() * split.a.dbu ** 2, xor.count()
    # Texts compare by string and place, as sets: a text differs if the
    # other file has none of that string there
    texts = {side: text_set(diff_top, layer) for side, layer in (("a", a_layer), ("b", b_layer))}
    if texts["a"] != texts["b"]:
        near = set()
        if common is not None:
            places = db.Region([db.Box(x - 1, y - 1, x + 1, y + 1) for _, x, y in texts["a"] ^ texts["b"]])
            near = text_set(common_top, common, places)
        text_diff = len(texts["a"] - texts["b"] - near) + len(texts["b"] - texts["a"] - near)
    return {"xor_area": area, "xor_count": count, "text_diff": text_diff,
            "differs": count > 0 or text_diff > 0}


def compare(args):
    times = {}
    start = time.time()
    layers, map_source = read_layer_map(Path(args.platform), args.layer, set(args.as_base))
    base = read_gds(args.base, args.top)
    eco = read_gds(args.eco, args.top)
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise Failure(f"database units differ: {base.dbu} um in {args.base}, {eco.dbu} um in {args.eco}")
    times["read"] = time.time() - start
    start = time.time()
    counts = {"a": flat_counts(base, args.top), "b": flat_counts(eco, args.top)}
    times["count"] = time.time() - start

    start = time.time()
    split = Split(base, eco, args.top)
    merged_cells = split.build()
    split.check(counts)
    times["split"] = time.time() - start

    start = time.time()
    rows = []
    for key in sorted(set(counts["a"]) | set(counts["b"])):
        row = compare_layer(split, key)
        name, kind = layers.get(key, ("?", "unknown"))
        row.update(key=key, name=name, kind=kind,
                   shapes={side: counts[side].get(key, (0, 0))[0] for side in "ab"},
                   texts={side: counts[side].get(key, (0, 0))[1] for side in "ab"})
        rows.append(row)
    times["layers"] = time.time() - start
    return rows, map_source, split, merged_cells, counts, times


def verdict(rows, top, empty):
    unknown = [row for row in rows if row["kind"] == "unknown"]
    base_diff = [row for row in rows if row["kind"] == "base" and row["differs"]]
    metal_diff = [row for row in rows if row["kind"] == "metal" and row["differs"]]
    base_rows = [row for row in rows if row["kind"] == "base"]

    def names(found):
        return ", ".join(f"{r['key'][0]}/{r['key'][1]} {r['name']}" for r in found)

    reasons = []
    if unknown:
        reasons.append(f"layers not in the platform's layer map, so not classified: "
                       f"{', '.join('%d/%d' % r['key'] for r in unknown)}")
    if base_diff:
        reasons.append(f"{len(base_diff)} of {len(base_rows)} base layers differ: {names(base_diff)}")
    if empty:
        reasons.append(f"cells without shapes, whose layers the GDS does not show, are placed differently: "
                       f"{', '.join(sorted(empty))}")
    if reasons:
        return False, f"{top}: {'; '.join(reasons)}"
    return True, (f"{top}: all {len(base_rows)} base layers identical; {len(metal_diff)} metal/via layers "
                  f"differ{': ' + names(metal_diff) if metal_diff else ''}")


def report_lines(args, rows, map_source, split, merged_cells, counts, times):
    lines = [f"Mask layers of {args.top}: base {args.base}",
             f"  against ECO {args.eco}",
             f"Layer map: {map_source}" + (f"; by option: {', '.join(args.layer)}" if args.layer else "")
             + (f"; taken as base: {', '.join(args.as_base)}" if args.as_base else ""),
             f"Cells: {split.stats['same']} the same in both files, {len(merged_cells)} differ"
             + (f" ({', '.join(merged_cells[:8])}{' ...' if len(merged_cells) > 8 else ''})" if merged_cells else "")
             + f"; instances in the base only {split.stats['base only']}, in the ECO only {split.stats['ECO only']}",
             ""]
    header = ("layer", "name", "class", "shapes_base", "shapes_eco", "texts_base", "texts_eco",
              "xor_area_um2", "xor_polygons", "text_diffs", "result")
    table = [header]
    for row in rows:
        if not row["differs"]:
            result = "same"
            if row["shapes"]["a"] != row["shapes"]["b"] or row["texts"]["a"] != row["texts"]["b"]:
                result = "same-geometry-other-count"
        else:
            result = {"base": "DIFFERS-BASE", "metal": "differs-metal", "unknown": "DIFFERS-UNKNOWN"}[row["kind"]]
        if row["kind"] == "unknown" and not row["differs"]:
            result = "UNKNOWN"
        table.append(("%d/%d" % row["key"], row["name"].replace(" ", "."), row["kind"],
                      str(row["shapes"]["a"]), str(row["shapes"]["b"]), str(row["texts"]["a"]),
                      str(row["texts"]["b"]), "%.6f" % row["xor_area"], str(row["xor_count"]),
                      str(row["text_diff"]), result))
    widths = [max(len(line[i]) for line in table) for i in range(len(header))]
    lines += ["  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip() for line in table]
    lines.append("")
    if split.empty:
        lines.append(f"Cells without shapes placed differently: {', '.join(sorted(split.empty))}")
    for side, label in (("a", "base"), ("b", "ECO")):
        missing = sorted((set(counts["a"]) | set(counts["b"])) - set(counts[side]))
        if missing:
            lines.append(f"Layers absent from the {label} file: {', '.join('%d/%d' % key for key in missing)}")
    lines.append(f"Time: read {times['read']:.1f} s, count {times['count']:.1f} s, split {times['split']:.1f} s, "
                 f"layers {times['layers']:.1f} s, "
                 f"total {sum(times.values()):.1f} s; peak memory {peak_mb()} MB")
    return lines


# Bad inputs

def make_bad(args):
    # A copy of a GDS with one standard cell instance of the top cell moved
    # by a placement site, or given a cell of another width, or unchanged;
    # 'metal' moves a via instance instead, a change of metal and via only
    layout = read_gds(args.base, args.top)
    top = layout.cell(args.top)
    centre = top.bbox().center()
    candidates = []
    for inst in top.each_inst():
        cell = inst.cell
        if args.make_bad == "metal":
            wanted = cell.name.startswith("VIA_")
        else:
            wanted = STD_CELL.search(cell.name) and not NOT_LOGIC.match(cell.name)
        if wanted and not inst.is_regular_array():
            box = inst.bbox()
            candidates.append(((box.center() - centre).length(), box.left, box.bottom, cell.name, inst))
    if not candidates:
        raise Failure(f"{args.base}: no {'via' if args.make_bad == 'metal' else 'standard cell'} "
                      f"instance in {args.top}")
    candidates.sort(key=lambda found: found[:4])
    _, _, _, name, inst = candidates[0]
    place = inst.dcell_inst.trans.disp
    if args.make_bad in ("moved", "metal"):
        array = inst.cell_inst.dup()
        array.trans = db.Trans(db.Vector(int(round(SITE_UM / layout.dbu)), 0)) * array.trans
        top.replace(inst, array)
        done = f"moved {name} at ({place.x:.3f}, {place.y:.3f}) by {SITE_UM} um in x"
    elif args.make_bad == "resized":
        width = layout.cell(inst.cell_index).bbox().width()
        family = re.sub(r"x[0-9p]+[a-z]*_", "x*_", name)
        others = sorted(cell.name for cell in layout.each_cell()
                        if STD_CELL.search(cell.name) and not NOT_LOGIC.match(cell.name)
                        and cell.bbox().width() != width)
        like = [other for other in others if re.sub(r"x[0-9p]+[a-z]*_", "x*_", other) == family]
        if not (like or others):
            raise Failure(f"{args.base}: no standard cell of another width than {name}")
        other = (like or others)[0]
        array = inst.cell_inst.dup()
        array.cell_index = layout.cell(other).cell_index()
        top.replace(inst, array)
        done = (f"resized {name} at ({place.x:.3f}, {place.y:.3f}) to {other} "
                f"({width * layout.dbu:.3f} to {layout.cell(other).bbox().width() * layout.dbu:.3f} um wide)")
    else:
        done = "copied unchanged"
    try:
        layout.write(args.eco)
    except Exception as error:
        raise Failure(f"cannot write {args.eco}: {error}")
    print(f"masks bad input: {args.eco}: {done}")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer; only metal and via "
                                     "layers may differ")
    parser.add_argument("base", help="base GDS (with --make-bad: the input)")
    parser.add_argument("eco", help="ECO GDS (with --make-bad: the output)")
    parser.add_argument("--top", required=True, help="top cell compared")
    parser.add_argument("--report", help="report file; the output holds the same lines")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME") or "/opt/orfs/flow",
                                                           "platforms", "asap7"),
                        help="ASAP7 platform folder with KLayout/asap7.lyp and asap7.lyt")
    parser.add_argument("--layer", action="append", default=[], metavar="L/D=NAME:base|metal",
                        help="class of a layer that the platform's map does not name")
    parser.add_argument("--as-base", action="append", default=[], metavar="NAME",
                        help="take a metal or via layer of the map (e.g. V0) as a base layer")
    parser.add_argument("--make-bad", choices=["moved", "resized", "metal", "copy"],
                        help="write a bad copy of BASE to ECO instead of comparing")
    def usage_error(message):
        parser.print_usage(sys.stderr)
        print(f"masks: FAIL usage: {message}")
        sys.exit(2)

    parser.error = usage_error
    args = parser.parse_args()
    lines = []
    try:
        if args.make_bad:
            make_bad(args)
            return 0
        rows, map_source, split, merged_cells, counts, times = compare(args)
        lines = report_lines(args, rows, map_source, split, merged_cells, counts, times)
        passed, reason = verdict(rows, args.top, split.empty)
    except Failure as error:
        passed, reason = False, str(error)
    except Exception as error:
        passed, reason = False, f"{type(error).__name__}: {error}"
    if args.make_bad:
        print(f"masks: FAIL cannot make the bad input: {reason}")
        return 1
    lines.append(f"masks: {'PASS' if passed else 'FAIL'} {reason}")
    text = "\n".join(lines) + "\n"
    if args.report:
        try:
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text(text)
        except OSError as error:
            passed = False
            text += f"masks: FAIL cannot write {args.report}: {error.strerror}\n"
    sys.stdout.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
