#!/usr/bin/env python3
"""Writes a copy of sign-off's ir folder with every current scaled, or with a broken row."""

import argparse
import shutil
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--ir", required=True, help="sign-off's ir folder")
parser.add_argument("--nets", default="VDD,VSS")
parser.add_argument("--factor", type=float, default=2.0)
parser.add_argument("--broken-row", action="store_true", help="add a row with a missing field instead")
parser.add_argument("--out", required=True)
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for net in args.nets.split(","):
    lines = (Path(args.ir) / f"{net}.current.csv").read_text().splitlines()
    if args.broken_row:
        body = lines[1:] + ["Metal5,100.0000,100.0000,Metal5,110.0000"]
    else:
        body = []
        for line in lines[1:]:
            fields = line.split(",")
            fields[6] = f"{float(fields[6]) * args.factor:.4e}"
            body.append(",".join(fields))
    (out / f"{net}.current.csv").write_text("\n".join([lines[0]] + body) + "\n")
    for kept in (f"{net}.voltage.csv", f"{net}.log"):
        shutil.copyfile(Path(args.ir) / kept, out / kept)
    print(f"{out / (net + '.current.csv')}: {'one broken row added' if args.broken_row else f'currents times {args.factor:g}'}")
