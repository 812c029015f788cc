#!/usr/bin/env python3
"""Writes a copy of sign-off's activity without the clock gates' enable pins (GATE)."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
parser.add_argument("--out", required=True)
args = parser.parse_args()

pattern = re.compile(r'^set "::so::activity\(.*\.GATE\)" ')
kept = []
dropped = 0
for line in Path(args.activity).read_text().splitlines(keepends=True):
    if pattern.match(line):
        dropped += 1
        continue
    kept.append(line)
if not dropped:
    raise SystemExit(f"clock_census_bad: no GATE pin in {args.activity}")
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text("".join(kept))
print(f"clock_census_bad: {dropped} GATE activities dropped, {args.out}")
