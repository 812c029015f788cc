#!/usr/bin/env python3
"""Compare two GDS files layer by layer and list the layers whose merged shapes differ."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TILE_UM = 200.0
WINDOW_SHARE = 0.2


def fail(message):
    sys.exit(f"gds_mask_diff: {message}")


def parse_arguments():
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the earlier layout")
    parser.add_argument("--after", required=True, help="GDS of the later layout")
    parser.add_argument("--top", help="top cell to compare in both files (default: the single top cell of each)")
    parser.add_argument("--out", help="text file for the table, which is also printed")
    parser.add_argument("--map", default=flow_home and f"{flow_home}/platforms/ihp-sg13g2/sg13g2.map",
                        help="the kit's LEF/DEF layer map, for the layer names")
    parser.add_argument("--properties",
                        default=pdk_root and f"{pdk_root}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp",
                        help="the kit's KLayout layer properties, for layers the map leaves out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--may-differ", nargs="*",
                        help="layer names (as in the table) that may differ; any other that differs fails")
    parser.add_argument("--full", action="store_true",
                        help="XOR every layer over the whole layout instead of around the changed elements")
    return parser.parse_args()


# layer names

def map_names(path):
    """Names from the LEF/DEF layer map, where a drawing purpose wins over pin, fill and blockage."""
    purposes = {"FILL": "fill", "LEFOBS": "blockage"}
    candidates = collections.defaultdict(list)
    for line in open(path):
        words = line.split()
        if len(words) < 4 or words[0].startswith("#"):
            continue
        name, purpose = words[0], words[1]
        try:
            key = (int(words[2]), int(words[3]))
        except ValueError:
            continue
        # COMP, DIEAREA and the component names are DEF objects, not layers of the kit
        if name in ("COMP", "DIEAREA") or purpose == "COMP":
            continue
        if name == "NAME":
            candidates[key].append((2, f"{purpose.split('/')[0]}.label"))
            continue
        kinds = set(purpose.split(","))
        if kinds & {"NET", "SPNET", "VIA"}:
            candidates[key].append((0, f"{name}.drawing"))
        elif kinds <= {"PIN", "LEFPIN"}:
            candidates[key].append((1, f"{name}.pin"))
        else:
            candidates[key].append((2, f"{name}.{purposes.get(purpose, purpose.lower())}"))
    return {key: min(names)[1] for key, names in candidates.items()}


def property_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if match and entry.findtext("name"):
            names.setdefault((int(match.group(1)), int(match.group(2))), entry.findtext("name").strip())
    return names


def layer_names(map_path, properties_path):
    if not map_path:
        fail("no layer map: give --map or set FLOW_HOME")
    try:
        names = map_names(map_path)
    except OSError as error:
        fail(f"cannot read the layer map {map_path}: {error}")
    if properties_path:
        try:
            for key, name in property_names(properties_path).items():
                names.setdefault(key, name)
        except (OSError, ElementTree.ParseError) as error:
            fail(f"cannot read the layer properties {properties_path}: {error}")
    return names


# layouts

def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops) or 'none'}), "
                 "name one with --top")
        top = tops[0]
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return layout, top, indexes


def instance_key(instance):
    key = (instance.cell.name, str(instance.cplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def flat_counts(layout, top, indexes):
    """Shapes on each layer as if the top cell were flattened, from each cell's own shapes and placements."""
    placements = collections.defaultdict(int)
    placements[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += count * instance.size()
    counts = {}
    for key, layer in indexes.items():
        counts[key] = sum(count * layout.cell(index).shapes(layer).size() for index, count in placements.items())
    return counts


def own_content(layout, cell, indexes):
    """A cell's own polygons per layer, its texts and its placements, for comparing cells by name."""
    polygons = {}
    texts = collections.Counter()
    for key, layer in indexes.items():
        shapes = cell.shapes(layer)
        if shapes.is_empty():
            continue
        polygons[key] = db.Region(shapes)
        for shape in shapes.each(db.Shapes.STexts):
            texts[(key, shape.text_string, str(shape.text_trans))] += 1
    placements = collections.Counter(instance_key(instance) for instance in cell.each_inst())
    return polygons, texts, placements


def changed_cells(before, after):
    """Names of the cells below the tops that both files hold but whose own shapes or placements differ."""
    layout_before, top_before, indexes_before = before
    layout_after, top_after, indexes_after = after
    changed = set()
    tops = (top_before.name, top_after.name)
    for cell_before in layout_before.each_cell():
        if cell_before.name in tops:
            continue
        cell_after = layout_after.cell(cell_before.name)
        if cell_after is None:
            continue
        polygons_before, texts_before, placements_before = own_content(layout_before, cell_before, indexes_before)
        polygons_after, texts_after, placements_after = own_content(layout_after, cell_after, indexes_after)
        if texts_before != texts_after or placements_before != placements_after \
                or set(polygons_before) != set(polygons_after) \
                or any(not (polygons_before[key] ^ polygons_after[key]).is_empty() for key in polygons_before):
            changed.add(cell_before.name)
    return changed


# comparison

def full_xor(before, after, key, threads):
    layout_before, top_before, indexes_before = before
    layout_after, top_after, indexes_after = after
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout_before.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    for name, (layout, top, indexes) in (("a", before), ("b", after)):
        if key in indexes:
            processor.input(name, top.begin_shapes_rec(indexes[key]))
        else:
            processor.input(name, db.Region())
    result = db.Region()
    processor.output("xor", result)
    processor.queue("_output(xor, a ^ b)")
    processor.execute(f"XOR of {key[0]}/{key[1]}")
    return result.merged()


def own_windows(before, after, key):
    """Boxes around the shapes that the two top cells draw themselves and that differ."""
    own = []
    for layout, top, indexes in (before, after):
        own.append(db.Region(top.shapes(indexes[key])) if key in indexes else db.Region())
    boxes = db.Region()
    for polygon in (own[0] ^ own[1]).each():
        boxes.insert(polygon.bbox())
    return boxes


def placement_windows(before, after, key, changed_instances):
    """Boxes around the placements that only one file holds."""
    boxes = db.Region()
    for side, (layout, top, indexes) in enumerate((before, after)):
        if key not in indexes:
            continue
        for instance in changed_instances[side]:
            box = instance.bbox(indexes[key])
            # A cell with only a text on the layer has a point for its box, which a region drops.
            if not box.empty():
                boxes.insert(box.enlarged(1, 1))
    return boxes


def window_xor(before, after, key, area):
    flat = []
    for layout, top, indexes in (before, after):
        if key in indexes:
            iterator = db.RecursiveShapeIterator(layout, top, indexes[key], area, False)
            flat.append(db.Region(iterator))
        else:
            flat.append(db.Region())
    return ((flat[0] ^ flat[1]) & area).merged()


def flat_texts(layout, top, indexes, key, area=None):
    if key not in indexes:
        return collections.Counter()
    if area is None:
        iterator = top.begin_shapes_rec(indexes[key])
    else:
        iterator = db.RecursiveShapeIterator(layout, top, indexes[key], area, False)
    iterator.shape_flags = db.Shapes.STexts
    return collections.Counter((text.string, text.x, text.y) for text in db.Texts(iterator).each())


def own_texts(layout, top, indexes, key):
    if key not in indexes:
        return collections.Counter()
    return collections.Counter((shape.text_string, str(shape.text_trans))
                               for shape in top.shapes(indexes[key]).each(db.Shapes.STexts))


def main():
    args = parse_arguments()
    started = time.time()
    names = layer_names(args.map, args.properties)

    before = read_layout(args.before, args.top)
    after = read_layout(args.after, args.top)
    if abs(before[0].dbu - after[0].dbu) > 1e-12:
        fail(f"database units differ: {before[0].dbu} um in {args.before}, {after[0].dbu} um in {args.after}")
    dbu = before[0].dbu
    print(f"read {args.before} (top {before[1].name}) and {args.after} (top {after[1].name}) "
          f"in {time.time() - started:.1f} s")

    keys = sorted(set(before[2]) | set(after[2]))
    counts_before = flat_counts(*before)
    counts_after = flat_counts(*after)

    full = args.full
    if not full:
        changed = changed_cells(before, after)
        if changed:
            print(f"{len(changed)} cells differ inside ({', '.join(sorted(changed)[:5])}), so every layer "
                  "is compared in full")
            full = True
    if not full:
        placements = [collections.defaultdict(list), collections.defaultdict(list)]
        for side, (layout, top, indexes) in enumerate((before, after)):
            for instance in top.each_inst():
                placements[side][instance_key(instance)].append(instance)
        changed_instances = ([], [])
        for side in (0, 1):
            other = placements[1 - side]
            for key, instances in placements[side].items():
                surplus = len(instances) - len(other.get(key, ()))
                if surplus > 0:
                    changed_instances[side].extend(instances[:surplus])
        total = sum(len(instances) for instances in placements[0].values())
        print(f"{len(changed_instances[0])} of {total} placements only before, "
              f"{len(changed_instances[1])} only after")
        # Windows around most of the layout are slower than the tiled XOR of all of it.
        if len(changed_instances[0]) + len(changed_instances[1]) > WINDOW_SHARE * total:
            print("the placements differ too widely for windows, so every layer is compared in full")
            full = True
    extent = db.Region(before[1].bbox() + after[1].bbox())

    rows = []
    windowed = 0
    for key in keys:
        layer_started = time.time()
        area = None
        if not full:
            # Outside these boxes both files place the same cells at the same points and draw the
            # same shapes in the top cell, so the flattened layers can only differ inside them.
            placed = placement_windows(before, after, key, changed_instances).merged()
            area = (own_windows(before, after, key) + placed).merged()
            if area.area() > WINDOW_SHARE * extent.area():
                area = None
        if area is None:
            xor = full_xor(before, after, key, args.threads)
            texts_differ = flat_texts(*before, key) != flat_texts(*after, key)
        else:
            windowed += 1
            xor = window_xor(before, after, key, area) if not area.is_empty() else db.Region()
            texts_differ = own_texts(*before, key) != own_texts(*after, key) or (
                not placed.is_empty() and flat_texts(*before, key, placed) != flat_texts(*after, key, placed))
        xor_area = xor.area() * dbu * dbu
        only_one = bool(counts_before.get(key)) != bool(counts_after.get(key))
        differs = xor_area > 0 or texts_differ or only_one
        rows.append((f"{key[0]}/{key[1]}", names.get(key, "-"), counts_before.get(key, 0), counts_after.get(key, 0),
                     xor_area, "differs" if differs else "same", texts_differ))
        print(f"  {key[0]}/{key[1]}: {xor_area:.3f} um2 {'in full' if area is None else 'in windows'} "
              f"in {time.time() - layer_started:.1f} s", flush=True)

    header = ("layer", "name", "shapes before", "shapes after", "XOR area (um2)", "result")
    cells = [header] + [(row[0], row[1], str(row[2]), str(row[3]), f"{row[4]:.3f}", row[5]) for row in rows]
    widths = [max(len(cell[column]) for cell in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cell):
        return "  ".join(value.ljust(width) if column < 2 or column == 5 else value.rjust(width)
                         for column, (value, width) in enumerate(zip(cell, widths))).rstrip()

    differing = [f"{row[0]} {row[1]}" for row in rows if row[5] == "differs"]
    lines = [f"Before: {args.before} (top cell {before[1].name})",
             f"After: {args.after} (top cell {after[1].name})",
             "",
             rule, line(header), rule, *[line(cell) for cell in cells[1:]], rule,
             ""]
    for row in rows:
        if row[6]:
            lines.append(f"The texts on {row[0]} differ.")
    lines.append(f"Layers that differ ({len(differing)} of {len(rows)}): " + (", ".join(differing) or "none") + ".")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    print(text, end="")
    print(f"gds_mask_diff: {len(rows)} layers compared, {windowed} of them around the changes only, "
          f"in {time.time() - started:.1f} s")
    if args.may_differ is not None:
        outside = [f"{row[0]} {row[1]}" for row in rows if row[5] != "same" and row[1] not in args.may_differ]
        if outside:
            print("gds_mask_diff: layers outside " + ", ".join(args.may_differ) + " differ: " + ", ".join(outside))
            return 1
        print("gds_mask_diff: every layer that differs is among " + ", ".join(args.may_differ))
    return 0


if __name__ == "__main__":
    sys.exit(main())
