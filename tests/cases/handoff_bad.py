#!/usr/bin/env python3
"""Writes a copy of a hand-off folder with one fault in each kind of view."""

import argparse
import os
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--handoff", required=True, help="a complete hand-off folder")
parser.add_argument("--design", default="fbist")
parser.add_argument("--out", required=True)
args = parser.parse_args()

source = Path(args.handoff)
out = Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for item in source.iterdir():
    (out / item.name).symlink_to(item.resolve())
design = args.design


def rewrite(name, change):
    (out / name).unlink()
    text = (source / name).read_text()
    changed = change(text)
    if changed == text:
        raise SystemExit(f"handoff_bad: {name} unchanged")
    (out / name).write_text(changed)
    print(f"{out / name}: written")


# abstract: TopMetal2 closed over the block, and the keep-out closed on Metal3 as the router writes it
def abstract(text):
    text = text.replace("  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 100 100 ;\n", 1)
    size = re.search(r"SIZE (\S+) BY \S+ ;", text)
    outline = re.search(r"LAYER OVERLAP ;\n\s+POLYGON\s+\S+ \S+\s+(\S+) \S+\s+\S+ (\S+)", text)
    if not (size and outline):
        raise SystemExit("handoff_bad: no SIZE or OVERLAP outline in the abstract")
    keepout = f"{outline.group(1)} 0 {size.group(1)} {outline.group(2)}"
    pins, obstructions = text.split("  OBS\n", 1)
    closed = obstructions.replace("    LAYER Metal3 ;\n", f"    LAYER Metal3 ;\n     RECT  {keepout} ;\n", 1)
    return pins + "  OBS\n" + closed


rewrite(f"{design}.lef", abstract)

# constraints: a script sourced and a figure left as an expression
rewrite(f"{design}_func.sdc", lambda text: text.replace(
    "current_design", "source /tmp/port_budgets.tcl\nset_load [expr {0.010 * 2}] [get_ports {fuse_valid}]\ncurrent_design", 1))

# timing view: a port renamed
rewrite(f"{design}_func_slow.lib", lambda text: text.replace('pin("fuse_ready")', 'pin("fuse_ready_n")', 1))

# parasitics: a net that the netlist doesn't have
rewrite(f"{design}_fast.spef", lambda text: re.sub(r"^(\*\d+ )aclk$", r"\1aclk_spare", text, count=1, flags=re.M))

os.sync()
