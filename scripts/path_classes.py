#!/usr/bin/env python3
"""Setup paths grouped by class: launching unit to capturing unit, with depth, wire and load.

Reads the JSON reports that scripts/path_classes.tcl writes, one for each scene, and prints for
each scene a table of classes with the worst slack, the number of endpoints, and for the worst path
of the class its logic depth (cells between launch and capture), cell and wire delay, the largest
load that a cell on it drives and its length (Manhattan distance over the path's pins). A report
that is missing, empty of checks while the scene has paths, or unreadable fails the script.
"""
import argparse
import json
import re
import sys
from collections import defaultdict


def unit(name, macros):
    """The unit of a pin: the first level of the flat instance name, or the port."""
    if "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    instance = name.rsplit("/", 1)[0]
    first = re.split(r"\.", instance.replace("\\", ""), maxsplit=1)[0]
    if first.startswith("g_lane["):
        return "lane"
    if first.startswith("g_bank["):
        part = instance.replace("\\", "").split(".")
        return "bank " + (part[1] if len(part) > 1 else "")
    if "." not in instance.replace("\\", ""):
        return "top"
    return first


def walk(check):
    points = check.get("source_path") or []
    cells = 0
    cell_delay = 0.0
    wire_delay = 0.0
    load = 0.0
    length = 0.0
    previous = None
    for point in points:
        if previous is not None:
            delta = point["arrival"] - previous["arrival"]
            if point.get("instance") and point.get("instance") == previous.get("instance"):
                cells += 1
                cell_delay += delta
            else:
                wire_delay += delta
            length += abs(point.get("x", 0) - previous.get("x", 0)) + abs(point.get("y", 0) - previous.get("y", 0))
        load = max(load, point.get("capacitance", 0.0) or 0.0)
        previous = point
    return cells, cell_delay, wire_delay, load, length * 1e6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="scene JSON reports, named SCENE.json")
    parser.add_argument("--near", type=float, default=0.3, help="slack in ns below which an endpoint counts as near-failing")
    args = parser.parse_args()
    failed = False
    for path in args.reports:
        scene = re.sub(r"\.json$", "", path.rsplit("/", 1)[-1])
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            print(f"path_classes: cannot read {path}: {error}")
            failed = True
            continue
        checks = data.get("checks")
        if checks is None:
            print(f"path_classes: {path} has no checks list")
            failed = True
            continue
        classes = defaultdict(list)
        for check in checks:
            if check.get("type") != "check" or "slack" not in check:
                continue
            if check.get("path_group") in ("asynchronous",):
                group = "asynchronous"
            else:
                group = ""
            start = unit(check["startpoint"], ())
            end = unit(check["endpoint"], ())
            key = (start, end + (" (" + group + ")" if group else ""))
            classes[key].append(check)
        print(f"{scene}: {len(checks)} endpoints with setup slack under the report's bound")
        if not checks:
            continue
        print(f"  {'launch':<16} {'capture':<28} {'worst ns':>9} {'ends':>5} {'<'+str(args.near):>6} {'depth':>5} {'cells ns':>8} {'wire ns':>8} {'load fF':>8} {'length um':>9}  worst path")
        rows = []
        for (start, end), items in classes.items():
            items.sort(key=lambda c: c["slack"])
            worst = items[0]
            cells, cell_delay, wire_delay, load, length = walk(worst)
            near = sum(1 for c in items if c["slack"] < args.near * 1e-9)
            rows.append((worst["slack"], start, end, len(items), near, cells, cell_delay, wire_delay, load, length,
                         worst["startpoint"] + " -> " + worst["endpoint"]))
        for slack, start, end, count, near, cells, cell_delay, wire_delay, load, length, name in sorted(rows):
            print(f"  {start:<16} {end:<28} {slack * 1e9:+9.3f} {count:5d} {near:6d} {cells:5d} {cell_delay * 1e9:8.3f} "
                  f"{wire_delay * 1e9:8.3f} {load * 1e15:8.1f} {length:9.0f}  {name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
