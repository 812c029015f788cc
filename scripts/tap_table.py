#!/usr/bin/env python3
"""Tap currents of several check_em runs as one reStructuredText list-table."""

import argparse
import math
import re
import sys
from pathlib import Path

from check_em import CheckError, read_lef

NUMBER = r"-?\d+(?:\.\d+)?"
SETTINGS = re.compile(r"^\d+ resistors of (\S+), currents times (\S+); derated limit (\d+)% of the LEF's "
                      r"DCCURRENTDENSITY, target (\d+)% of it$")
HEADER = re.compile(r"^tap\s+(\w+) x, y\s+mA\s+x(\S+)\s+(\w+) x, y\s+mA\s+x(\S+)((?:\s+\w+ (?:cuts|um))+)$")
ROW = re.compile(rf"^((?:north|south) \d+)\s+({NUMBER}),\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})"
                 rf"\s+({NUMBER}),\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})((?:\s+{NUMBER})+)$")
SUM = re.compile(rf"^sum\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$")

# printed to two decimals
ROUNDING = 0.005


def read_table(path):
    """Settings and tap rows of one em.txt: the table runs from its header to the sum line."""
    lines = Path(path).read_text().splitlines()
    settings = [SETTINGS.match(line) for line in lines]
    settings = [match for match in settings if match]
    if len(settings) != 1:
        raise CheckError(f"{path}: {len(settings)} lines name the currents' scale and the derating, not one")
    scale = float(settings[0].group(2))
    derating = int(settings[0].group(3)) / 100
    target = int(settings[0].group(4)) / 100

    starts = [number for number, line in enumerate(lines) if line.startswith("tap ")]
    if len(starts) != 1:
        raise CheckError(f"{path}: {len(starts)} tap table headers, not one")
    header = HEADER.match(lines[starts[0]])
    if not header:
        raise CheckError(f"{path}:{starts[0] + 1}: unparsed line: {lines[starts[0]]}")
    nets = (header.group(1), header.group(3))
    if {float(header.group(2)), float(header.group(4))} != {scale}:
        raise CheckError(f"{path}: the tap table's scale differs from the currents' {scale:g}")
    layers = [tuple(pair.split()) for pair in re.findall(r"\w+ (?:cuts|um)", header.group(5))]

    taps = []
    for number in range(starts[0] + 1, len(lines)):
        line = lines[number]
        total = SUM.match(line)
        if total:
            break
        row = ROW.match(line)
        extra = row.group(10).split() if row else []
        if not row or len(extra) != len(layers):
            raise CheckError(f"{path}:{number + 1}: unparsed line: {line}")
        values = [float(value) for value in row.groups()[1:9]]
        taps.append({"name": row.group(1),
                     "points": {nets[0]: (values[0], values[1]), nets[1]: (values[4], values[5])},
                     "current": {nets[0]: values[2], nets[1]: values[6]},
                     "scaled": {nets[0]: values[3], nets[1]: values[7]},
                     "need": {layer: float(value) for (layer, _), value in zip(layers, extra)}})
    else:
        raise CheckError(f"{path}: the tap table has no sum line")
    if not taps:
        raise CheckError(f"{path}: the tap table has no tap")
    for tap in taps:
        for net in nets:
            if abs(tap["scaled"][net] - tap["current"][net] * scale) > ROUNDING * (scale + 1):
                raise CheckError(f"{path}: tap {tap['name']}: {net} {tap['scaled'][net]:.2f} mA is not "
                                 f"{scale:g} times {tap['current'][net]:.2f} mA")
    for index, net in enumerate(nets):
        listed = float(total.group(1 + 2 * index))
        if abs(listed - sum(tap["current"][net] for tap in taps)) > ROUNDING * (len(taps) + 1):
            raise CheckError(f"{path}: the {net} taps do not add up to the sum line's {listed:.2f} mA")
    return {"scale": scale, "derating": derating, "target": target, "nets": nets, "layers": layers, "taps": taps}


def need(current, limit, derating, target, unit):
    value = current / (derating * target * limit)
    return math.ceil(value - 1e-9) if unit == "cuts" else value


def check_sizing(path, table, limits):
    """The file's own cuts and widths must follow from its currents, so its limits are ours."""
    for tap in table["taps"]:
        largest = max(tap["current"].values())
        for layer, unit in table["layers"]:
            low, high = ((largest + step) * table["scale"] for step in (-ROUNDING, ROUNDING))
            bounds = [need(current, limits[layer], table["derating"], table["target"], unit) for current in (low, high)]
            printed = tap["need"][layer]
            margin = 0 if unit == "cuts" else ROUNDING
            if not bounds[0] - margin <= printed <= bounds[1] + margin:
                raise CheckError(f"{path}: tap {tap['name']}: {printed:g} {layer} {unit} do not follow from "
                                 f"{largest:.2f} mA at x{table['scale']:g} and the LEF's limit")


def rst_table(title, labels, tables, limits, scale):
    first = tables[0]
    names = [tap["name"] for tap in first["taps"]]
    nets = first["nets"]
    layers = first["layers"]
    for label, table in zip(labels, tables):
        if table["nets"] != nets or table["layers"] != layers:
            raise CheckError(f"run {label} has other nets or layers than run {labels[0]}")
        if [tap["name"] for tap in table["taps"]] != names:
            raise CheckError(f"run {label} has other taps than run {labels[0]}")
        for tap, reference in zip(table["taps"], first["taps"]):
            if tap["points"] != reference["points"]:
                raise CheckError(f"run {label}: tap {tap['name']} is not where run {labels[0]} has it")

    header = ["Tap", f"{nets[0]}, {nets[1]} x (um)", "y (um)"]
    for label in labels:
        header.append(f"{label} mA")
        header += [f"{label} {layer} {unit}" for layer, unit in layers]
    rows = [header]
    for index, name in enumerate(names):
        points = first["taps"][index]["points"]
        row = [name, f"{points[nets[0]][0]:.2f}, {points[nets[1]][0]:.2f}", f"{points[nets[0]][1]:.2f}"]
        for table in tables:
            tap = table["taps"][index]
            row.append(" / ".join(f"{tap['current'][net]:.2f}" for net in nets))
            largest = max(tap["current"].values()) * scale
            for layer, unit in layers:
                value = need(largest, limits[layer], table["derating"], table["target"], unit)
                row.append(f"{value:d}" if unit == "cuts" else f"{value:.2f}")
        rows.append(row)

    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="LABEL=EM_TXT", help="a run's label and its check_em output")
    parser.add_argument("--lef", required=True, help="technology LEF, for the limits of the layers above the taps")
    parser.add_argument("--scale", type=float, default=1.25, help="current scale that the cuts and widths are for")
    parser.add_argument("--title", help="the table's title")
    args = parser.parse_args()

    try:
        lef, _ = read_lef(args.lef)
        labels, tables = [], []
        for run in args.runs:
            label, separator, path = run.partition("=")
            if not separator or not label or not path:
                raise CheckError(f"{run}: not LABEL=PATH")
            table = read_table(path)
            limits = {}
            for layer, _ in table["layers"]:
                if lef.get(layer, {}).get("limit") is None:
                    raise CheckError(f"{args.lef}: layer {layer} has no DCCURRENTDENSITY")
                limits[layer] = lef[layer]["limit"]
            check_sizing(path, table, limits)
            labels.append(label)
            tables.append(table)
        if len({(table["derating"], table["target"]) for table in tables}) != 1:
            raise CheckError("the runs were judged at different deratings or targets")
        layer_names = " and ".join(f"{layer} {'cuts' if unit == 'cuts' else 'width'}"
                                   for layer, unit in tables[0]["layers"])
        nets = " / ".join(tables[0]["nets"])
        title = args.title or f"Tap currents at own power ({nets}), and the {layer_names} for {args.scale:g} times them"
        print(rst_table(title, labels, tables, limits, args.scale))
    except (CheckError, OSError) as error:
        print(f"tap_table: FAIL: cannot run: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
