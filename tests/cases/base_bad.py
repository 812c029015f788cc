#!/usr/bin/env python3
"""The base check on a copy of the release with one Metal3 square added and one DEF byte changed."""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

LAYER = (30, 0)
SQUARE_NM = 200

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the release")
parser.add_argument("--gds", required=True, help="final GDS of the release")
parser.add_argument("--digest", default="eco/base_1_4_layers.txt")
parser.add_argument("--out", required=True, help="folder for the bad copies")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
bad_def = os.path.join(args.out, "base_bad.def")
bad_gds = os.path.join(args.out, "base_bad.gds")

# DEF: one digit of the first placement
text = open(args.def_file, "rb").read()
match = re.search(rb"\+ PLACED \( (\d)", text)
if not match:
    sys.exit(f"base_bad: no placed component in {args.def_file}")
digit = match.group(1)
changed = b"1" if digit != b"1" else b"2"
open(bad_def, "wb").write(text[:match.start(1)] + changed + text[match.end(1):])
print(f"{bad_def}: byte {match.start(1)} is {changed.decode()}, was {digit.decode()}")

# GDS: a square on free Metal3 near the middle, in a file that KLayout writes afresh
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
layer = layout.find_layer(*LAYER)
middle = top.bbox().center()
window = db.Box(middle.x - 5000, middle.y - 5000, middle.x + 5000, middle.y + 5000)
metal = db.Region(db.RecursiveShapeIterator(layout, top, layer, window, True))
free = (db.Region(window) - metal).sized(-SQUARE_NM)
if free.is_empty():
    sys.exit(f"base_bad: no free Metal3 near {middle}")
corner = next(free.each()).bbox().p1
square = db.Box(corner.x, corner.y, corner.x + SQUARE_NM, corner.y + SQUARE_NM)
if not (db.Region(square) & metal).is_empty():
    sys.exit(f"base_bad: the square {square} touches Metal3")
top.shapes(layer).insert(square)
layout.write(bad_gds)
print(f"{bad_gds}: Metal3 square {square}")

# Exactly the DEF and Metal3 must fail.
run = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "base_check.py"),
                      "--def", bad_def, "--gds", bad_gds, "--digest", args.digest, "--threads", str(args.threads)],
                     capture_output=True, text=True)
print(run.stdout, end="")
print(run.stderr, end="", file=sys.stderr)
failures = [line for line in run.stdout.splitlines() if line.startswith("FAIL ")]
expected = [r"FAIL DEF \S+ has MD5 [0-9a-f]{32}, not [0-9a-f]{32}$", rf"FAIL layer {LAYER[0]}/{LAYER[1]} Metal3\.drawing: differs"]
missed = [pattern for pattern in expected if not any(re.match(pattern, line) for line in failures)]
extra = [line for line in failures if not any(re.match(pattern, line) for pattern in expected)]
if run.returncode != 1 or missed or extra:
    print(f"FAIL base_bad: base_check exit {run.returncode}, failures missed {missed}, others {extra}")
    sys.exit(1)
print("PASS base_bad: base_check fails on the changed DEF byte and on Metal3 alone")
