#!/usr/bin/env python3
"""DC electromigration, tap currents and static drop of the power grid from sign-off's ir folder."""

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
TOLERANCE = 0.005
GRID = 20.0

# The tap currents add up to the power over the supply voltage. A larger gap means that a
# tap box missed some of its nodes, or that the folder and the report are from different runs.
TAP_SUM_TOLERANCE = 0.01


class CheckError(Exception):
    pass


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", Path(path).read_text(), re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", match.group(2), re.M)
            if size and re.search(r"^\s*CLASS BLOCK", match.group(2), re.M):
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_lef(path):
    """Routing and cut layers in order, with their type and DCCURRENTDENSITY."""
    layers = {}
    order = []
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layers[name] = {"type": None, "limit": None}
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            if layers[name]["type"] in ("ROUTING", "CUT"):
                order.append(name)
            name = None
        elif name and words[0] == "TYPE":
            layers[name]["type"] = words[1]
        elif name and words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE":
                raise CheckError(f"{path}: layer {name}: DCCURRENTDENSITY in a form not read here: {line.strip()}")
            layers[name]["limit"] = float(words[2])
    for layer in order:
        if layers[layer]["limit"] is None and re.fullmatch(r"(Metal\d|TopMetal1|Via\d|TopVia1)", layer):
            raise CheckError(f"{path}: layer {layer} has no DCCURRENTDENSITY")
    return {layer: layers[layer] for layer in order}, order


def read_def(path, nets, sizes):
    """Special wires, vias, supply pins and macro outlines of the given nets, in um."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS line")
    dbu = float(units.group(1))

    # via definitions: layers, cut count and half size
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        values = " ".join(words)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", values)
        size = re.search(r"\+ CUTSIZE (\d+) (\d+)", values)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", values)
        enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", values)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", values)
        if not (layers and size and spacing and enclosure):
            raise CheckError(f"{path}: via {name} is not a generated via array")
        rows, columns = map(int, rowcol.groups()) if rowcol else (1, 1)
        width = columns * int(size.group(1)) + (columns - 1) * int(spacing.group(1))
        height = rows * int(size.group(2)) + (rows - 1) * int(spacing.group(2))
        enclose_x = max(int(enclosure.group(1)), int(enclosure.group(3)))
        enclose_y = max(int(enclosure.group(2)), int(enclosure.group(4)))
        vias[name] = {"bottom": layers.group(1), "cut": layers.group(2), "top": layers.group(3),
                      "cuts": rows * columns, "rows": min(rows, columns),
                      "half_width": (width / 2 + enclose_x) / dbu,
                      "half_height": (height / 2 + enclose_y) / dbu}

    # wires and placed vias
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no SPECIALNETS section")
    rects = defaultdict(lambda: defaultdict(list))
    placed = defaultdict(list)
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 2 < len(words) \
                    and re.fullmatch(r"\d+", words[index + 2]):
                index = read_path(words, index + 1, net, dbu, vias, rects, placed, path)
            else:
                index += 1

    # supply pins: the taps
    taps = defaultdict(list)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if len(words) < 5 or words[0] != "-" or "NET" not in words:
            continue
        net = words[words.index("NET") + 1]
        if net not in nets:
            continue
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                                r"\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", statement):
            layer = port.group(1)
            x0, y0, x1, y1, x, y = (int(value) / dbu for value in port.groups()[1:])
            taps[net].append({"layer": layer, "box": (x + x0, y + y0, x + x1, y + y1)})
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise CheckError(f"{path}: no DIEAREA line")
    die = tuple(int(value) / dbu for value in die.groups())
    for net in nets:
        if not taps[net]:
            raise CheckError(f"{path}: net {net} has no supply pin")
        if any(pin["box"][3] != die[3] and pin["box"][1] != die[1] for pin in taps[net]):
            raise CheckError(f"{path}: net {net} has a supply pin off the north and south edges")
        name_taps(taps[net], die)

    # macro outlines
    macros = []
    for match in re.finditer(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if match.group(1) not in sizes:
            continue
        width, height = sizes[match.group(1)]
        if match.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(2)) / dbu, int(match.group(3)) / dbu
        macros.append((x, y, x + width, y + height))

    # rail lines of the cell rows: both edges of every row, since a row under a band that macros block
    # all across has no row above it (the square outline's row under the logger columns' top banks)
    rows = [(int(match.group(1)) / dbu, int(match.group(2)) / dbu, int(match.group(3)), int(match.group(4)) / dbu)
            for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    heights = sorted({row[1] for row in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:]) if b > a), default=0.0)
    rails = set(heights) | {height + pitch for height in heights}
    span = (min(row[0] for row in rows), max(row[0] + row[2] * row[3] for row in rows)) if rows else (0.0, 0.0)
    return {"rects": rects, "placed": placed, "vias": vias, "macros": macros, "taps": taps, "die": die,
            "rails": (sorted(rails), span)}


def name_taps(pins, die):
    """Taps are named by edge and counted from the west, so a rail's VDD and VSS taps pair up."""
    for edge, on_edge in (("north", lambda box: box[3] == die[3]), ("south", lambda box: box[1] == die[1])):
        row = sorted((pin for pin in pins if on_edge(pin["box"])), key=lambda pin: pin["box"][0])
        for number, pin in enumerate(row, 1):
            pin["name"] = f"{edge} {number}"
            pin["x"] = (pin["box"][0] + pin["box"][2]) / 2
            pin["y"] = (pin["box"][1] + pin["box"][3]) / 2
            pin["current"] = 0.0
            pin["nodes"] = set()


def read_path(words, index, net, dbu, vias, rects, placed, path):
    layer = words[index]
    width = int(words[index + 1]) / dbu
    index += 2
    while index < len(words) and words[index] == "+":
        index += 3 if words[index + 1] in ("SHAPE", "STYLE", "MASK") else 2
    points = []
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        values = words[index + 1:end]
        x = points[-1][0] if values[0] == "*" else int(values[0]) / dbu
        y = points[-1][1] if values[1] == "*" else int(values[1]) / dbu
        points.append((x, y))
        index = end + 1
    if index < len(words) and words[index] not in ("NEW", "+") and words[index] in vias:
        via = vias[words[index]]
        x, y = points[-1]
        placed[(net, via["bottom"], via["top"])].append((x, y, words[index]))
        index += 1
    elif index < len(words) and words[index] not in ("NEW", "+"):
        raise CheckError(f"{path}: net {net}: via {words[index]} has no definition in the DEF")
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        half = width / 2
        rects[net][layer].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return index


def grid_index(items, box):
    index = defaultdict(list)
    for item in items:
        x0, y0, x1, y1 = box(item)
        for gx in range(math.floor(x0 / GRID), math.floor(x1 / GRID) + 1):
            for gy in range(math.floor(y0 / GRID), math.floor(y1 / GRID) + 1):
                index[(gx, gy)].append(item)
    return index


def inside(rect, x, y):
    return rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE


def pin_metal(layer, x0, y0, x1, y1, rails, macro_index):
    """Where a resistor off the special wires lies: a macro's pins, the cells' supply pins, or neither."""
    cell = (math.floor(x0 / GRID), math.floor(y0 / GRID))
    if any(inside(box, x0, y0) and inside(box, x1, y1) for box in macro_index.get(cell, [])):
        return f"macro pin metal on {layer}"

    # A cell's supply pin runs along its row edge and reaches about 1 um into the cell.
    lines, (left, right) = rails
    reach = 1.5
    if layer == "Metal1" and all(left - TOLERANCE <= x <= right + TOLERANCE for x in (x0, x1)):
        if any(abs(y0 - line) <= reach and abs(y1 - line) <= reach for line in lines):
            return "cell supply pins on Metal1"
    return None


def via_kind(via, x, y, macro_index):
    """A cut layer is reported by the role of its arrays: rail stacks, strap crossings, or over macros."""
    cell = (math.floor(x / GRID), math.floor(y / GRID))
    if any(inside(box, x, y) for box in macro_index.get(cell, [])):
        return f"{via['cut']} over macros"
    if via["rows"] == 1:
        return f"{via['cut']} rail stacks"
    return f"{via['cut']} strap crossings"


def nearest_tap(taps, x, y):
    return min(taps, key=lambda tap: (tap["x"] - x) ** 2 + (tap["y"] - y) ** 2)["name"]


def analyse(ir, layout, layers, order, nets, scale, derating, keep_elements=False):
    """Judges every wire and via resistor of each net, and sums the current that leaves each tap."""
    rects, placed, vias, taps = layout["rects"], layout["placed"], layout["vias"], layout["taps"]
    macro_index = grid_index(layout["macros"], lambda box: box)
    worst = defaultdict(dict)
    unmatched = defaultdict(lambda: [0, 0.0])
    elements = []
    total_rows = 0

    for net in nets:
        path = Path(ir) / f"{net}.current.csv"
        wire_index = {layer: grid_index(boxes, lambda box: box) for layer, boxes in rects[net].items()}
        via_index = {key: grid_index(items, lambda item: (
                         item[0] - vias[item[2]]["half_width"], item[1] - vias[item[2]]["half_height"],
                         item[0] + vias[item[2]]["half_width"], item[1] + vias[item[2]]["half_height"]))
                     for key, items in placed.items() if key[0] == net}
        via_current = defaultdict(float)
        tap_links = []

        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != HEADER:
                raise CheckError(f"{path}: header {header}, expected {HEADER}")
            for number, row in enumerate(reader, 2):
                if len(row) != 7:
                    raise CheckError(f"{path}:{number}: unparsed line: {','.join(row)}")
                try:
                    x0, y0, x1, y1, current = (float(row[i]) for i in (1, 2, 4, 5, 6))
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed line: {','.join(row)}")
                low, high = row[0], row[3]
                if low not in layers or high not in layers:
                    raise CheckError(f"{path}:{number}: layer {low} or {high} not in the LEF")
                total_rows += 1
                current = abs(current) * 1000.0
                tap_links.append((low, x0, y0, high, x1, y1, current))
                current *= scale

                # wire segment
                if low == high:
                    cell = (math.floor(x0 / GRID), math.floor(y0 / GRID))
                    widths = [min(rect[2] - rect[0], rect[3] - rect[1])
                              for rect in wire_index.get(low, {}).get(cell, [])
                              if inside(rect, x0, y0) and inside(rect, x1, y1)]
                    if not widths:
                        kind = pin_metal(low, x0, y0, x1, y1, layout["rails"], macro_index)
                        if kind is None:
                            raise CheckError(f"{path}:{number}: a {low} resistor at ({x0}, {y0}) lies on "
                                             f"no special wire of {net}, no macro and no cell pin")
                        unmatched[(net, kind)][0] += 1
                        unmatched[(net, kind)][1] = max(unmatched[(net, kind)][1], current)
                        continue
                    width = max(widths)
                    density = current / width
                    share = density / (derating * layers[low]["limit"])
                    record(worst[net], low, share, density, (x0 + x1) / 2, (y0 + y1) / 2,
                           f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {width:.2f} um")
                    if keep_elements:
                        elements.append((net, low, x0, y0, x1, y1, share))
                    continue

                # via: the current of every resistor of one via array adds up
                # The simulator ties a via array to the nearest node of each layer, so only
                # one end of its resistor need lie on the array.
                if order.index(low) > order.index(high):
                    low, high = high, low
                candidates = set()
                for x, y in ((x0, y0), (x1, y1)):
                    cell = (math.floor(x / GRID), math.floor(y / GRID))
                    candidates.update(item for item in via_index.get((net, low, high), {}).get(cell, [])
                                      if abs(item[0] - x) <= vias[item[2]]["half_width"] + TOLERANCE
                                      and abs(item[1] - y) <= vias[item[2]]["half_height"] + TOLERANCE)
                if not candidates:
                    raise CheckError(f"{path}:{number}: a {low} to {high} resistor at ({x0}, {y0}) "
                                     f"meets no via of {net} in the DEF")
                nearest = min(candidates, key=lambda item: (min((item[0] - x0) ** 2 + (item[1] - y0) ** 2,
                                                                (item[0] - x1) ** 2 + (item[1] - y1) ** 2), item))
                via_current[(low, high, nearest)] += current

        for (low, high, (x, y, name)), current in via_current.items():
            via = vias[name]
            cut = via["cut"]
            if layers.get(cut, {}).get("limit") is None:
                raise CheckError(f"technology LEF: cut layer {cut} has no DCCURRENTDENSITY")
            per_cut = current / via["cuts"]
            share = per_cut / (derating * layers[cut]["limit"])
            record(worst[net], via_kind(via, x, y, macro_index), share, per_cut, x, y,
                   f"({x:.2f}, {y:.2f}), {via['cuts']} cuts")
            if keep_elements:
                elements.append((net, cut, x, y, x, y, share))

        tap_current(net, taps[net], tap_links, path)

    return {"worst": worst, "unmatched": unmatched, "elements": elements, "rows": total_rows}


def tap_current(net, taps, links, path):
    """A tap's nodes are held at the supply, so its current is what flows between them and the rest."""
    def tap_of(layer, x, y):
        for tap in taps:
            if layer == tap["layer"] and inside(tap["box"], x, y):
                return tap
        return None

    for low, x0, y0, high, x1, y1, current in links:
        first, second = tap_of(low, x0, y0), tap_of(high, x1, y1)
        if first is second:
            continue
        for tap in (first, second):
            if tap is not None:
                tap["current"] += current
    for tap in taps:
        if tap["current"] <= 0.0:
            raise CheckError(f"{path}: no current leaves the {net} tap {tap['name']} "
                             f"at ({tap['x']:.2f}, {tap['y']:.2f}) on {tap['layer']}")


def read_drop(ir, net):
    """The worst static drop of a net and where it is: a cell pin's distance from the supply."""
    log = Path(ir) / f"{net}.log"
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", log.read_text(), re.M)
    if not supply:
        raise CheckError(f"{log}: no supply voltage line")
    supply = float(supply.group(1))
    path = Path(ir) / f"{net}.voltage.csv"
    worst = None
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise CheckError(f"{path}: header {header}, expected {VOLTAGE_HEADER}")
        for number, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: unparsed line: {','.join(row)}")
            drop = abs(supply - volts)

            # Fillers and tap cells share the node of their neighbours, so a real cell is named.
            filler = row[0].startswith(("FILLER", "TAP", "ANTENNA"))
            key = (round(drop, 7), not filler)
            if worst is None or key > worst[0]:
                worst = (key, drop, row[0], x, y)
    if worst is None:
        raise CheckError(f"{path}: no cell pin")
    return {"supply": supply, "drop": worst[1], "instance": worst[2], "x": worst[3], "y": worst[4]}


def record(worst, kind, share, value, x, y, where):
    if kind not in worst or share > worst[kind][0]:
        worst[kind] = (share, value, x, y, where)


def kind_order(order):
    """Wires by layer, then each cut layer's rail stacks, strap crossings and arrays over macros."""
    def key(kind):
        layer = kind.split()[0]
        roles = ["", "rail", "strap", "over"]
        role = kind.split()[1] if " " in kind else ""
        return order.index(layer), roles.index(role)
    return key


def print_report(args, layers, order, layout, result, drops, power_mw):
    nets = args.nets.split(",")
    target = args.target
    print(f"{result['rows']} resistors of {args.nets}, currents times {args.scale:g}; derated limit "
          f"{args.derating:.0%} of the LEF's DCCURRENTDENSITY, target {target:.0%} of it")
    failed = False
    for net in nets:
        print()
        print(f"{net:<25} {'derated':>13} {'worst':>13} {'share':>6}  {'tap':<8} where")
        for kind in sorted(result["worst"][net], key=kind_order(order)):
            share, value, x, y, where = result["worst"][net][kind]
            layer = kind.split()[0]
            unit = "mA/um" if layers[layer]["type"] == "ROUTING" else "mA/cut"
            limit = args.derating * layers[layer]["limit"]
            print(f"{kind:<25} {limit:>6.3f} {unit:<6} {value:>6.3f} {unit:<6} {100 * share * target:>5.1f}%  "
                  f"{nearest_tap(layout['taps'][net], x, y):<8} {where}{', over the target' if share > 1.0 else ''}")
            failed |= share > 1.0
        for (unmatched_net, kind), (count, current) in sorted(result["unmatched"].items()):
            if unmatched_net == net:
                print(f"not judged: {count} resistors in {kind}, up to {current:.4f} mA")

    # taps, with the least metal and cuts above them that carry the scaled current of either rail
    # under the same derating and target
    tap_layer = layout["taps"][nets[0]][0]["layer"]
    above = order[order.index(tap_layer) + 1:order.index(tap_layer) + 3]
    above = [layer for layer in above if layers[layer]["limit"] is not None]
    print()
    print(f"{'tap':<8} " + " ".join(f"{net + ' x, y':>18} {'mA':>7} {'x' + format(args.scale, 'g'):>7}"
                                    for net in nets)
          + "".join(f" {layer + (' um' if layers[layer]['type'] == 'ROUTING' else ' cuts'):>14}" for layer in above))
    names = [tap["name"] for tap in layout["taps"][nets[0]]]
    if any(len(layout["taps"][net]) != len(names) for net in nets):
        raise CheckError("the rails have different numbers of taps")
    for name in names:
        fields = []
        largest = 0.0
        for net in nets:
            tap = next((tap for tap in layout["taps"][net] if tap["name"] == name), None)
            if tap is None:
                raise CheckError(f"net {net} has no tap {name}")
            fields.append(f"{tap['x']:>8.2f}, {tap['y']:>7.2f} {tap['current']:>7.2f} "
                          f"{tap['current'] * args.scale:>7.2f}")
            largest = max(largest, tap["current"] * args.scale)
        for layer in above:
            need = largest / (args.derating * args.target * layers[layer]["limit"])
            fields.append(f"{need:>14.2f}" if layers[layer]["type"] == "ROUTING" else f"{math.ceil(need):>14d}")
        print(f"{name:<8} " + " ".join(fields))
    sums = {net: sum(tap["current"] for tap in layout["taps"][net]) for net in nets}
    print(f"{'sum':<8} " + " ".join(f"{'':>18} {sums[net]:>7.2f} {sums[net] * args.scale:>7.2f}" for net in nets))
    supply = max(drop["supply"] for drop in drops.values())
    if power_mw is not None:
        expected = power_mw / supply
        print(f"power {power_mw:.2f} mW at {supply:.2f} V draws {expected:.2f} mA")
        for net in nets:
            gap = (sums[net] - expected) / expected
            print(f"{net} taps {sums[net]:.2f} mA, {100 * gap:+.2f}% from it (at most {TAP_SUM_TOLERANCE:.0%})")
        for net in nets:
            if abs(sums[net] - expected) > TAP_SUM_TOLERANCE * expected:
                raise CheckError(f"the {net} taps carry {sums[net]:.2f} mA, not the {expected:.2f} mA "
                                 f"of {power_mw:.2f} mW at {supply:.2f} V")

    # static drop
    print()
    print(f"{'drop':<8} {'mV':>7} {'%':>6} {'mV x' + format(args.scale, 'g'):>9} {'%':>6}  worst cell")
    for net in nets:
        drop = drops[net]["drop"] * 1000.0
        print(f"{net:<8} {drop:>7.2f} {100 * drop / 1000.0 / supply:>6.3f} {drop * args.scale:>9.2f} "
              f"{100 * drop * args.scale / 1000.0 / supply:>6.3f}  {drops[net]['instance']} "
              f"({drops[net]['x']:.2f}, {drops[net]['y']:.2f}), "
              f"{nearest_tap(layout['taps'][net], drops[net]['x'], drops[net]['y'])} tap nearest")
    return failed


def load(args, keep_elements=False):
    layers, order = read_lef(args.lef)
    nets = args.nets.split(",")
    layout = read_def(args.def_file, nets, read_macro_sizes(args.macro_lef))
    result = analyse(args.ir, layout, layers, order, nets, args.scale, args.derating * args.target, keep_elements)
    drops = {net: read_drop(args.ir, net) for net in nets}
    return layers, order, layout, result, drops


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder with NET.current.csv, .voltage.csv, .log")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that sign-off judged")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro; may be repeated")
    parser.add_argument("--report", help="sign-off's report.json of the same run, for the power")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--scale", type=float, default=1.25, help="current scale")
    parser.add_argument("--derating", type=float, default=0.6, help="derated limit as a share of the LEF's")
    parser.add_argument("--target", type=float, default=0.7, help="share of the derated limit allowed")
    return parser


def main():
    args = arguments(__doc__).parse_args()
    try:
        power_mw = None
        if args.report:
            power_mw = json.loads(Path(args.report).read_text()).get("figures", {}).get("power_mw")
            if power_mw is None:
                raise CheckError(f"{args.report} has no power_mw figure, so its power check did not finish")
        layers, order, layout, result, drops = load(args)
        if not result["worst"]:
            raise CheckError("no wire or via was judged")
        failed = print_report(args, layers, order, layout, result, drops, power_mw)
    except (CheckError, OSError, StopIteration, KeyError, ValueError) as error:
        print(f"check_em: FAIL: cannot run: {error}")
        return 2
    print(f"check_em: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
