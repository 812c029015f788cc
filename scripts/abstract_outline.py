#!/usr/bin/env python3
"""Cut the fuse keep-out out of a block abstract and give the block its true outline."""

import argparse
import re
import sys

from keepout import def_keepout

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", required=True, help="the abstract as the router wrote it")
parser.add_argument("--def", dest="def_file", required=True, help="the final DEF, for the keep-out")
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

left, bottom, right, top = def_keepout(args.def_file)
lines = open(args.lef).read().splitlines()
number = r"(-?\d+(?:\.\d+)?)"
rect_pattern = re.compile(rf"^(\s*)RECT\s+{number}\s+{number}\s+{number}\s+{number}\s*;\s*$")


def figure(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# A rectangle less the keep-out is at most two rectangles: the part west of it and the part above it.
def outside(x1, y1, x2, y2):
    if x2 <= left or y1 >= top or x1 >= right or y2 <= bottom:
        return [(x1, y1, x2, y2)]
    pieces = []
    if x1 < left:
        pieces.append((x1, y1, left, y2))
    if y2 > top:
        pieces.append((max(x1, left), top, x2, y2))
    return pieces


out = []
in_macro = False
in_obs = False
size = None
cut = 0
for line in lines:
    words = line.replace(";", " ").split()
    if words[:1] == ["MACRO"]:
        in_macro = words[1] == args.design
    elif in_macro and words[:1] == ["SIZE"]:
        size = (float(words[1]), float(words[3]))
        if abs(size[0] - right) > 0.001:
            sys.exit(f"abstract_outline: the keep-out ends at x = {right}, the block at {size[0]}")
    elif in_macro and words[:1] == ["OBS"]:
        in_obs = True
    elif in_obs and words == ["END"]:
        # The OVERLAP layer tells the chip's tools that the keep-out lies outside the block.
        width, height = size
        corners = [(0, 0), (left, 0), (left, top), (width, top), (width, height), (0, height)]
        out.append("    LAYER OVERLAP ;")
        out.append("     POLYGON  " + "  ".join(f"{figure(x)} {figure(y)}" for x, y in corners) + " ;")
        in_obs = False
    elif in_obs and words[:1] == ["POLYGON"]:
        sys.exit("abstract_outline: an OBS polygon, which this script does not cut")
    elif in_obs and words[:1] == ["RECT"]:
        match = rect_pattern.match(line)
        if not match:
            sys.exit(f"abstract_outline: cannot read {line.strip()!r}")
        box = tuple(float(value) for value in match.groups()[1:])
        pieces = outside(*box)
        if pieces != [box]:
            cut += 1
        for piece in pieces:
            out.append(f"{match.group(1)}RECT  " + " ".join(figure(value) for value in piece) + " ;")
        continue
    out.append(line)

if size is None:
    sys.exit(f"abstract_outline: no MACRO {args.design} with a SIZE in {args.lef}")
with open(args.out, "w") as handle:
    handle.write("\n".join(out) + "\n")
print(f"abstract_outline: {cut} obstructions cut at x >= {left:.2f}, y <= {top:.2f} um, outline written")
