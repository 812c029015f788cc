#!/usr/bin/env python3
"""Spare cluster places for an outline's file, from a placed layout (scripts/spare_places.tcl)."""
import argparse
import re
import statistics
import sys

# control units as the spare report counts them
UNITS = [
    ('regs', r'^u_regs\.'),
    ('scheduler', r'^u_scheduler\.'),
    ('decoder', r'^u_decoder\.'),
    ('logger0', r'^g_bank\[0\]\.u_logger\.'),
    ('logger1', r'^g_bank\[1\]\.u_logger\.'),
    ('logger2', r'^g_bank\[2\]\.u_logger\.'),
    ('logger3', r'^g_bank\[3\]\.u_logger\.'),
    ('fuse', r'^u_fuse\.'),
    ('lane0', r'^g_lane\[0\]\.u_lane\.(read_d|banks_d|group_fail_d|fail_banks)'),
    ('lane1', r'^g_lane\[1\]\.u_lane\.(read_d|banks_d|group_fail_d|fail_banks)'),
    ('lane2', r'^g_lane\[2\]\.u_lane\.(read_d|banks_d|group_fail_d|fail_banks)'),
    ('lane3', r'^g_lane\[3\]\.u_lane\.(read_d|banks_d|group_fail_d|fail_banks)'),
]

# clusters with a unit of their own: name, kind, registers whose middle they take
ANCHORED = [
    ('fuse', 'port', r'^u_fuse\.'),
    ('axi', 'axi', r'^u_axi\.'),
    ('source', 'port', r'^u_background\.'),
    ('lane0', 'port', UNITS[8][1]),
    ('lane1', 'port', UNITS[9][1]),
    ('lane2', 'port', UNITS[10][1]),
    ('lane3', 'port', UNITS[11][1]),
]


def read(path):
    core, boxes, registers = None, [], []
    for line in open(path):
        fields = line.split()
        if fields[0] == 'core':
            core = [float(v) for v in fields[1:]]
        elif fields[0] in ('macro', 'blockage'):
            boxes.append([float(v) for v in fields[1:]])
        elif fields[0] == 'register':
            registers.append((fields[1], float(fields[2]), float(fields[3])))
        else:
            sys.exit(f'spare_places: unread line: {line.strip()}')
    if core is None or not registers:
        sys.exit('spare_places: no core or no registers in the dump')
    return core, boxes, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('dump')
    parser.add_argument('--clusters', type=int, default=23)
    parser.add_argument('--core-clusters', type=int, default=4)
    parser.add_argument('--core-anchored', type=int, default=3, help='register file clusters at its centroid')
    parser.add_argument('--grid', type=float, default=10.0)
    parser.add_argument('--margin', type=float, default=15.0, help='distance kept from macros and blockages')
    args = parser.parse_args()

    core, boxes, registers = read(args.dump)
    controls = []
    for name, x, y in registers:
        for unit, pattern in UNITS:
            if re.match(pattern, name):
                controls.append((unit, x, y))
    missing = [unit for unit, _ in UNITS if not any(c[0] == unit for c in controls)]
    if missing:
        sys.exit(f'spare_places: no registers of {missing}')

    def free(x, y):
        if not (core[0] + args.margin <= x <= core[2] - args.margin and core[1] + args.margin <= y <= core[3] - args.margin):
            return False
        return not any(b[0] - args.margin < x < b[2] + args.margin and b[1] - args.margin < y < b[3] + args.margin
                       for b in boxes)

    step = args.grid
    candidates = [(core[0] + i * step, core[1] + j * step)
                  for i in range(int((core[2] - core[0]) / step) + 1)
                  for j in range(int((core[3] - core[1]) / step) + 1)]
    candidates = [c for c in candidates if free(*c)]

    def nearest(x, y):
        return min(candidates, key=lambda c: abs(c[0] - x) + abs(c[1] - y))

    # anchored clusters at the median of their unit's registers, moved to the nearest free place
    places = []
    for name, kind, pattern in ANCHORED:
        points = [(x, y) for n, x, y in registers if re.match(pattern, n)]
        if not points:
            sys.exit(f'spare_places: no registers match {pattern}')
        x = statistics.median(p[0] for p in points)
        y = statistics.median(p[1] for p in points)
        places.append([name, kind, nearest(x, y)])

    # The register file's own clusters stand at its registers' centroid and 130 um either side, so
    # that a change there finds its spares within the spare mapping's 300 um of that centroid.
    points = [(x, y) for n, x, y in registers if re.match(r'^u_regs\.', n)]
    centre_x = statistics.mean(p[0] for p in points)
    centre_y = statistics.mean(p[1] for p in points)
    held = range(len(places), len(places) + args.core_anchored)
    for index, offset in enumerate((0.0, -130.0, 130.0)[:args.core_anchored]):
        places.append([f'regs{index}', 'core', nearest(centre_x + offset, centre_y)])
    anchored = len(places)

    def reach_of(point, places_only):
        return min(abs(point[1] - c[0]) + abs(point[2] - c[1]) for c in places_only)

    # the rest: greedy cover at the smallest reach that the count allows
    free_count = args.clusters - anchored
    fixed = [p[2] for p in places]

    def cover(reach):
        left = [c for c in controls if reach_of(c, fixed) > reach]
        chosen = []
        while left:
            best, best_covered = None, []
            for candidate in candidates:
                covered = [c for c in left if abs(c[1] - candidate[0]) + abs(c[2] - candidate[1]) <= reach]
                if len(covered) > len(best_covered):
                    best, best_covered = candidate, covered
            if best is None:
                return None
            chosen.append(best)
            left = [c for c in left if c not in best_covered]
            if len(chosen) > free_count:
                return None
        return chosen

    low, high, chosen = 100.0, 600.0, None
    while high - low > 5.0:
        middle = (low + high) / 2.0
        found = cover(middle)
        if found is not None:
            high, chosen = middle, found
        else:
            low = middle
    if chosen is None:
        sys.exit('spare_places: no cover found')

    # the clusters nearest the register file's registers are its own kind
    regs = [c for c in controls if c[0] == 'regs']
    share = sorted(chosen, key=lambda c: -sum(1 for r in regs if abs(r[1] - c[0]) + abs(r[2] - c[1]) <= high))
    core_places = share[:max(0, args.core_clusters - args.core_anchored)]
    counters = {'regs': args.core_anchored}
    for place in sorted(chosen, key=lambda c: (-c[1], c[0])):
        if place in core_places:
            kind, stem = 'core', 'regs'
        else:
            units = {}
            for c in controls:
                if abs(c[1] - place[0]) + abs(c[2] - place[1]) <= high:
                    units[c[0]] = units.get(c[0], 0) + 1
            top = max(units, key=units.get) if units else 'other'
            stem = {'scheduler': 'sched', 'decoder': 'dec'}.get(top, top.replace('logger', 'log'))
            kind = 'standard'
        counters[stem] = counters.get(stem, 0) + 1
        index = counters[stem] - 1
        places.append([f'{stem}{index}' if kind == 'core' else f'{stem}{"abcdefgh"[index]}', kind, place])

    # Refinement: each cluster but the register file's own moves to the free place nearest the
    # Manhattan centre of the registers that it is the nearest cluster to, for up to 30 rounds, and the
    # round with the smallest worst reach is kept.
    def worst_reach(points):
        return max(reach_of(c, points) for c in controls)

    # a cover that needed fewer clusters than the count gets the rest at the worst registers
    while len(places) < args.clusters:
        worst = max(controls, key=lambda c: reach_of(c, [p[2] for p in places]))
        stem = {'scheduler': 'sched', 'decoder': 'dec'}.get(worst[0], worst[0].replace('logger', 'log'))
        counters[stem] = counters.get(stem, 0) + 1
        places.append([f'{stem}{"abcdefgh"[counters[stem] - 1]}', 'standard', nearest(worst[1], worst[2])])

    every = [p[2] for p in places]
    best = worst_reach(every)
    current = every
    for _ in range(30):
        members = {index: [] for index in range(len(every))}
        for c in controls:
            index = min(range(len(current)), key=lambda i: abs(c[1] - current[i][0]) + abs(c[2] - current[i][1]))
            members[index].append(c)
        trial = list(current)
        for index, group in members.items():
            if not group or index in held:
                continue
            us = [c[1] + c[2] for c in group]
            vs = [c[1] - c[2] for c in group]
            u = (min(us) + max(us)) / 2.0
            v = (min(vs) + max(vs)) / 2.0
            trial[index] = nearest((u + v) / 2.0, (u - v) / 2.0)
        if trial == current:
            break
        current = trial
        reach = worst_reach(trial)
        if reach < best:
            every, best = trial, reach
    for place, point in zip(places, every):
        place[2] = point
    worst = max(controls, key=lambda c: reach_of(c, every))
    print(f'# {len(places)} clusters, cover reach {high:.0f} um, worst register {reach_of(worst, every):.1f} um ({worst[0]})')
    for name, kind, (x, y) in places:
        print(f'  {name:<8} {x:5.0f} {y:5.0f} {kind}')


if __name__ == '__main__':
    main()
