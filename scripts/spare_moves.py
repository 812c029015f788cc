#!/usr/bin/env python3
"""Moves of an outline's spare clusters that bring the control registers of a new placement back
within reach, each move kept off the bins where a routed layout fills Metal3 to Metal5.

Reads the register dump of scripts/spare_places.tcl, the outline file's spare_clusters list and a
routed DEF. Each round moves the one cluster (of those not held) to the free place within --radius
of where it stands that most lowers the sum of squared excess reach over --aim, over every control
unit's worst register; the rounds stop at --moves or when no move helps. A place is free when it
keeps --margin from the core edge, macros and blockages, and no 50 um bin under the cluster holds
half or more of the tracks of any of Metal3, Metal4 and Metal5 in the routed DEF's signal wires.
Prints the new list in the outline's format, with each unit's worst reach and the Metal3-5 use at
every place.
"""
import argparse
import collections
import re
import sys

import numpy as np

import spare_places

BIN = 50.0
PITCH = {'Metal3': 0.42, 'Metal4': 0.48, 'Metal5': 0.42}
CLUSTER_HALF = (18.0, 22.0)   # half the size of a cluster's box, x and y (um)


def metal_use(path):
    """The largest share of any of Metal3-5's tracks that the signal wires of each 50 um bin take."""
    length = collections.defaultdict(float)
    dbu, in_nets, seen = None, False, 0
    point = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            dbu = float(line.split()[3])
        elif line.startswith('NETS '):
            in_nets = True
        elif line.startswith('END NETS'):
            break
        elif in_nets:
            found = re.search(r'(?:ROUTED|NEW)\s+(Metal[345])\b(.*)', line)
            if not found:
                continue
            layer, last = found.group(1), None
            for xs, ys in point.findall(found.group(2)):
                x = last[0] if xs == '*' else float(xs)
                y = last[1] if ys == '*' else float(ys)
                if last is not None:
                    steps = int(max(abs(x - last[0]), abs(y - last[1])) / dbu / 5.0) + 1
                    share = (abs(x - last[0]) + abs(y - last[1])) / dbu / steps
                    for k in range(steps):
                        xm = (last[0] + (x - last[0]) * (k + 0.5) / steps) / dbu
                        ym = (last[1] + (y - last[1]) * (k + 0.5) / steps) / dbu
                        length[(layer, int(xm // BIN), int(ym // BIN))] += share
                        seen += 1
                last = (x, y)
    if dbu is None or not seen:
        sys.exit(f'spare_moves: no units or no Metal3-5 routing in {path}')
    use = collections.defaultdict(float)
    for (layer, i, j), value in length.items():
        use[(i, j)] = max(use[(i, j)], value / (BIN / PITCH[layer] * BIN))
    return use


def bins_under(x, y):
    return {(int((x + dx) // BIN), int((y + dy) // BIN))
            for dx in (-CLUSTER_HALF[0], CLUSTER_HALF[0]) for dy in (-CLUSTER_HALF[1], CLUSTER_HALF[1])}


def read_clusters(path):
    text = open(path).read()
    if 'set spare_clusters {' not in text:
        sys.exit(f'spare_moves: no spare_clusters list in {path}')
    body = text.split('set spare_clusters {', 1)[1].split('}', 1)[0]
    clusters = []
    for line in body.strip().splitlines():
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f'spare_moves: unread cluster line: {line.strip()}')
        clusters.append([fields[0], float(fields[1]), float(fields[2]), fields[3]])
    return clusters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('dump', help='register dump of scripts/spare_places.tcl')
    parser.add_argument('outline', help='outline file with the spare_clusters list')
    parser.add_argument('--def', dest='routed', required=True, help='routed DEF for the Metal3-5 use')
    parser.add_argument('--hold', default='', help='clusters that stay, comma-separated')
    parser.add_argument('--moves', type=int, default=14)
    parser.add_argument('--radius', type=float, default=200.0)
    parser.add_argument('--aim', type=float, default=240.0)
    parser.add_argument('--margin', type=float, default=15.0)
    args = parser.parse_args()

    core, boxes, registers = spare_places.read(args.dump)
    use = metal_use(args.routed)
    names = [unit for unit, _ in spare_places.UNITS]
    controls = []
    for name, x, y in registers:
        for index, (_, pattern) in enumerate(spare_places.UNITS):
            if re.match(pattern, name):
                controls.append((index, x, y))
    controls.sort()
    unit_of = np.array([c[0] for c in controls])
    if sorted(set(unit_of)) != list(range(len(names))):
        sys.exit('spare_moves: a control unit has no registers in the dump')
    starts = np.searchsorted(unit_of, np.arange(len(names)))
    points = np.array([[c[1], c[2]] for c in controls])
    clusters = read_clusters(args.outline)
    held = set(filter(None, args.hold.split(',')))
    unknown = held - {c[0] for c in clusters}
    if unknown:
        sys.exit(f'spare_moves: no cluster {sorted(unknown)}')

    def free(x, y):
        m = args.margin
        if not (core[0] + m <= x <= core[2] - m and core[1] + m <= y <= core[3] - m):
            return False
        if any(b[0] - m < x < b[2] + m and b[1] - m < y < b[3] + m for b in boxes):
            return False
        return all(use.get(b, 0.0) < 0.5 for b in bins_under(x, y))

    places = np.array([(x, y) for x in np.arange(0.0, core[2], 10.0) for y in np.arange(0.0, core[3], 10.0)
                       if free(x, y)])
    to_places = np.abs(points[:, None, 0] - places[None, :, 0]) + np.abs(points[:, None, 1] - places[None, :, 1])

    def to_clusters():
        where = np.array([[c[1], c[2]] for c in clusters])
        return np.abs(points[:, None, 0] - where[None, :, 0]) + np.abs(points[:, None, 1] - where[None, :, 1])

    def worst(reach):
        return np.maximum.reduceat(reach, starts, axis=0)

    def cost(worst_reach):
        return (np.clip(worst_reach - args.aim, 0.0, None) ** 2).sum(axis=0) + 1e-3 * worst_reach.max(axis=0)

    before = worst(to_clusters().min(axis=1))
    current = cost(before)
    print(f'# worst reach before: {before.max():.1f} um; by unit: '
          + ', '.join(f'{n} {v:.0f}' for n, v in zip(names, before)))
    for _ in range(args.moves):
        reach, best = to_clusters(), None
        for k, cluster in enumerate(clusters):
            if cluster[0] in held:
                continue
            others = np.delete(reach, k, axis=1).min(axis=1)
            near = np.where(np.abs(places[:, 0] - cluster[1]) + np.abs(places[:, 1] - cluster[2]) <= args.radius)[0]
            if not len(near):
                continue
            costs = cost(worst(np.minimum(others[:, None], to_places[:, near])))
            j = int(costs.argmin())
            if best is None or costs[j] < best[0]:
                best = (costs[j], k, near[j])
        if best is None or best[0] >= current:
            break
        current, k, j = best
        print(f'# move {clusters[k][0]} ({clusters[k][1]:.0f}, {clusters[k][2]:.0f}) to '
              f'({places[j, 0]:.0f}, {places[j, 1]:.0f})')
        clusters[k][1], clusters[k][2] = float(places[j, 0]), float(places[j, 1])
    after = worst(to_clusters().min(axis=1))
    print(f'# worst reach after: {after.max():.1f} um; by unit: '
          + ', '.join(f'{n} {v:.0f}' for n, v in zip(names, after)))
    print('# Metal3-5 use under each place, largest layer share of any bin: '
          + ', '.join(f'{c[0]} {100 * max(use.get(b, 0.0) for b in bins_under(c[1], c[2])):.0f}%' for c in clusters))
    for name, x, y, kind in clusters:
        print(f'  {name:<8} {x:4.0f} {y:4.0f} {kind}')


if __name__ == '__main__':
    main()
