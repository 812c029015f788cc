#!/usr/bin/env python3
"""Write the hand-off folder's README: each file, what made it, and the commit it came from."""

import argparse
import json
import os
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
STAGES = {"7_final": "finish stage", "7_final_gds": "merge", "eco": "ECO stage", "eco_gds": "ECO merge"}


def describe(name, design):
    stem = name[len(design):].lstrip("_") if name.startswith(design) else name
    if name == f"{design}.gds":
        return "layout, with the kit's cell and SRAM layouts merged in", "scripts/gds_merge.py (make gds)"
    if name == f"{design}.lef":
        return ("abstract: pins, Metal1 to TopMetal1 closed over the block, the fuse keep-out free on every "
                "layer and outside the OVERLAP outline, TopMetal2 open"), \
            "write_abstract_lef, flow/handoff.tcl step abstract, then scripts/abstract_outline.py"
    if name == f"{design}.v":
        return "routed netlist, without fill cells", "write_verilog in the finish stage (flow/finish.tcl)"
    if name.endswith(".spef"):
        corner = stem[:-len(".spef")]
        return (f"parasitics at the {corner} corner ({CORNERS[corner]})",
                "sign-off's extraction of the same layout, copied unchanged")
    if name.endswith(".sdc"):
        mode = stem[:-len(".sdc")]
        return (f"constraints of the {grade(mode)}, every figure resolved",
                "write_sdc after reading constraints/ on sign-off's parasitics, flow/handoff.tcl step sdc")
    if name.endswith(".lib"):
        mode, corner = stem[:-len(".lib")].rsplit("_", 1)
        return (f"timing view of the {grade(mode)} at the {corner} corner",
                f"write_timing_model with the {corner} libraries and parasitics alone, flow/handoff.tcl step view")
    if name.endswith(".saif"):
        return ("switching activity of the peak workload over sign-off's window",
                "scripts/activity_saif.py from sign-off's per-pin activity")
    if name.endswith("_power.txt"):
        return "power at each corner with that activity", "report_power, flow/handoff.tcl step power"
    if name.startswith("ir/") and name.endswith(".log"):
        return f"static IR drop of {name[3:-4]}", "sign-off's power-grid analysis, copied unchanged"
    if name.startswith("ir/") and name.endswith(".voltage.csv"):
        return f"voltage at every cell supply pin of {name[3:-12]}", "sign-off's power-grid analysis"
    if name.startswith("ir/") and name.endswith(".current.csv"):
        return f"current in every grid resistor of {name[3:-12]}", "sign-off's power-grid analysis"
    if name == "em.txt":
        return ("electromigration against the derated limit and the tap table, 115 MHz, typical corner",
                "make check_em (scripts/check_em.py)")
    if name == "em_130.txt":
        return ("electromigration against the derated limit and the tap table, 130 MHz, typical corner",
                "make check_em_130 (scripts/check_em.py)")
    if name == "em_130_fast.txt":
        return ("electromigration against the derated limit and the tap table, 130 MHz, fast corner",
                "make check_em_130_fast (scripts/check_em.py on a power and drop run at that corner)")
    if name == "insertion.txt":
        return ("clock insertion delay of clk and aclk at each corner, from the port to the flop and SRAM "
                "clock pins",
                "make insertion (scripts/insertion.tcl) on sign-off's parasitics, one session a corner")
    if name == "README.rst":
        return "this file", "scripts/handoff_readme.py"
    sys.exit(f"handoff_readme: no description for {name}")


def grade(mode):
    """A mode's name in words: func_130 is the functional mode at the 130 MHz grade."""
    if mode == "func":
        return "func mode at 115 MHz"
    if mode == "func_130":
        return "func mode at 130 MHz"
    if mode == "shift":
        return "shift mode (40 ns at both grades)"
    sys.exit(f"handoff_readme: no mode {mode}")


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.rstrip("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's output folder")
    parser.add_argument("--layout", required=True, help="the flow's layout folder")
    parser.add_argument("--stamp", action="append", dest="stamps",
                        help="a stage stamp in --layout whose input hash is quoted (default: 7_final and 7_final_gds)")
    parser.add_argument("--notes", action="append", default=[],
                        help="reStructuredText to append after the file table")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    report = json.load(open(os.path.join(args.signoff, "report.json")))
    stamps = {}
    for stage in args.stamps or ["7_final", "7_final_gds"]:
        with open(os.path.join(args.layout, f"{stage}.stamp")) as stamp:
            stamps[stage] = stamp.read().strip()
    (first, first_hash), *others = [(STAGES.get(stage, f"{stage} stage"), value[:16])
                                    for stage, value in stamps.items()]
    hashes = f"The {first}'s input hash was ``{first_hash}``"
    for position, (stage, value) in enumerate(others):
        hashes += (" and" if position == len(others) - 1 else ",") + f" the {stage}'s ``{value}``"

    lines = [
        f"{args.design} hand-off",
        "=" * len(f"{args.design} hand-off"),
        "",
        f"These views of {args.design} come from the final database in {args.layout} and from sign-off's "
        f"last whole run on it, whose verdict was {report['verdict']}.",
        "",
        f"The folder was assembled at commit ``{commit}``, " +
        ("with a clean tree." if not changed else
         "with uncommitted changes to " + ", ".join(f"``{name}``" for name in changed) + "."),
        hashes + ".",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - contents",
        "     - made by",
    ]
    for name in args.files:
        contents, maker = describe(name, args.design)
        if name != "README.rst" and not os.path.getsize(os.path.join(args.dir, name)):
            sys.exit(f"handoff_readme: {name} is empty")
        lines += [f"   * - ``{name}``", f"     - {contents}", f"     - {maker}"]
    for notes in args.notes:
        text = open(notes).read().strip("\n")
        if not text.strip():
            sys.exit(f"handoff_readme: {notes} is empty")
        lines += ["", *text.splitlines()]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
