#!/usr/bin/env python3
"""Map the cells of a change list onto the free spare cells of a layout."""

import argparse
import re
import sys
from collections import defaultdict

# Where a type runs out, these stand in for it, tried in order. A cell with more inputs than
# needed gets an input doubled, which leaves its function that of the smaller gate.
SUBSTITUTES = {
    "and2": [["and3"], ["and4"], ["nand2", "inv"]],
    "and3": [["and4"]],
    "nor2": [["nor3"], ["nor4"]],
    "nor3": [["nor4"]],
    "or2": [["nor2", "inv"]],
    "or4": [["nor2", "nor2", "nand2"]],
    "inv": [["nand2"], ["nor2"]],
    "buf": [["inv", "inv"]],
}


def generic(master):
    name = master.removeprefix("sg13g2_")
    if re.match(r"s?df", name):
        return "flop"
    if name.startswith("buf_"):
        return "buf"
    if name.startswith("dlygate"):
        return "dlygate"
    return re.sub(r"_\d+$", "", name)


def read_spares(path):
    spares = []
    units = {}
    section = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if not fields[0] or fields[0].startswith("#"):
                continue
            if fields[0] in ("instance", "unit"):
                section = fields[0]
                continue
            if section == "instance":
                instance, cluster, master, x, y, free = fields
                spares.append({"instance": instance, "cluster": cluster, "master": master,
                               "type": generic(master), "x": float(x), "y": float(y), "free": free == "1"})
            elif section == "unit":
                units[fields[0]] = (float(fields[1]), float(fields[2]))
    return spares, units


def read_changes(path):
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: expected a type and a name, got '{line}'")
            cells.append(tuple(fields))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True, help="listing written by spare_report.tcl")
    parser.add_argument("--changes", required=True, help="change list, one 'type name' line a cell")
    parser.add_argument("--anchor", default="regs", help="control unit of the listing, or x,y in um")
    parser.add_argument("--reach", type=float, default=300.0, help="largest distance from the anchor, um")
    args = parser.parse_args()

    try:
        spares, units = read_spares(args.spares)
    except OSError as error:
        sys.exit(f"FAIL spare_mapping could not read the listing ({error}); make spare_report writes it")
    cells = read_changes(args.changes)
    if not spares:
        sys.exit(f"FAIL spare_mapping: {args.spares} lists no spare cell")
    if not cells:
        sys.exit(f"FAIL spare_mapping: {args.changes} lists no cell")

    # anchor
    if re.fullmatch(r"[-\d.]+,[-\d.]+", args.anchor):
        anchor = tuple(float(value) for value in args.anchor.split(","))
        anchor_name = "given"
    elif args.anchor in units:
        anchor = units[args.anchor]
        anchor_name = f"centroid of {args.anchor}"
    else:
        sys.exit(f"FAIL spare_mapping: anchor {args.anchor} is neither x,y nor a unit of {args.spares}")

    # free spares within reach, nearest first
    pools = defaultdict(list)
    beyond = defaultdict(list)
    for spare in spares:
        if not spare["free"] or spare["type"].startswith("tie"):
            continue
        spare["distance"] = abs(spare["x"] - anchor[0]) + abs(spare["y"] - anchor[1])
        (pools if spare["distance"] <= args.reach else beyond)[spare["type"]].append(spare)
    for pool in list(pools.values()) + list(beyond.values()):
        pool.sort(key=lambda spare: spare["distance"])

    # direct matches first, so that a substitute never takes a cell that a direct match needs
    mapping = {}
    for index, (kind, name) in enumerate(cells):
        if pools[kind]:
            mapping[index] = (kind, [pools[kind].pop(0)])
    for index, (kind, name) in enumerate(cells):
        if index in mapping:
            continue
        for alternative in SUBSTITUTES.get(kind, []):
            needed = defaultdict(int)
            for part in alternative:
                needed[part] += 1
            if all(len(pools[part]) >= count for part, count in needed.items()):
                mapping[index] = (" + ".join(alternative), [pools[part].pop(0) for part in alternative])
                break

    # table
    print(f"{args.changes}: {len(cells)} cells, anchor {anchor_name} at ({anchor[0]:.1f}, {anchor[1]:.1f}) um, "
          f"reach {args.reach:.0f} um")
    print(f"{'type':6} {'name':26} {'used as':22} {'spare':32} {'cluster':8} {'um':>6}")
    missing = []
    worst = 0.0
    for index, (kind, name) in enumerate(cells):
        if index not in mapping:
            missing.append((kind, name))
            print(f"{kind:6} {name:26} {'-':22} {'none free within reach':32} {'-':8} {'-':>6}")
            continue
        used_as, chosen = mapping[index]
        for number, spare in enumerate(chosen):
            first = number == 0
            print(f"{kind if first else '':6} {name if first else '':26} {used_as if first else '':22} "
                  f"{spare['instance']:32} {spare['cluster']:8} {spare['distance']:6.1f}")
            worst = max(worst, spare["distance"])

    # summary
    substituted = sum(1 for index, (used_as, chosen) in mapping.items() if used_as != cells[index][0])
    clusters = sorted({spare["cluster"] for used_as, chosen in mapping.values() for spare in chosen})
    print(f"mapped {len(mapping)} of {len(cells)} ({substituted} by substitution) onto "
          f"{sum(len(chosen) for used_as, chosen in mapping.values())} spares in {', '.join(clusters) or 'no cluster'}, "
          f"worst distance {worst:.1f} um")
    if missing:
        for kind, name in missing:
            nearest = beyond[kind][0] if beyond[kind] else None
            detail = (f"nearest free {kind} is {nearest['instance']} at {nearest['distance']:.1f} um"
                      if nearest else f"no other free {kind} in the layout")
            print(f"FAIL {kind} {name}: none within {args.reach:.0f} um, {detail}")
        return 1
    print(f"PASS every cell of {args.changes} has a free spare within {args.reach:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
