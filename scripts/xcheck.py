#!/usr/bin/env python3
"""Four-state reset check of the RTL or a netlist: no control output unknown after reset."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PASS_LINE = "XCHECK PASS"


class CheckError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json",
                        help="design file; its RTL files are taken from the project's root, as sign-off takes them")
    parser.add_argument("--netlist", help="simulate this netlist instead of the RTL")
    parser.add_argument("--simulator", help="simulator command; default $SIMULATE_RTL, "
                        "or $SIMULATE_NETLIST with --netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--srams", required=True, help="folder of the kit's SRAM models")
    parser.add_argument("--bench", default="tests/xcheck/xcheck_tb.sv")
    parser.add_argument("--cycles", type=int, default=600, help="clk cycles checked after reset")
    parser.add_argument("--out", default="build/checks/xcheck")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    try:
        simulator = args.simulator or os.environ.get("SIMULATE_NETLIST" if args.netlist else "SIMULATE_RTL")
        if not simulator:
            raise CheckError("no simulator command given")
        design_path = Path(args.design)
        if not design_path.is_file():
            raise CheckError(f"{design_path}: no such file")
        design = json.loads(design_path.read_text())

        # sources
        cells = Path(args.cells)
        srams = Path(args.srams)
        models = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"]
        models += sorted(srams.glob("RM_IHPSG13_*_core_behavioral*.v"))
        models += [srams / f"{macro}.v" for macro in design["macros"]]
        if args.netlist:
            sources = [Path(args.netlist)]
        else:
            sources = [Path(name) for name in design["files"]]
        sources.append(Path(args.bench))
        for path in models + sources:
            if not path.is_file():
                raise CheckError(f"{path}: no such file")

        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        file_list = out / "files.f"
        file_list.write_text("".join(f"-v {model}\n" for model in models)
                             + "".join(f"{path.resolve()}\n" for path in sources))

        # simulation
        command = shlex.split(simulator) + ["-f", str(file_list), f"+cycles={args.cycles}"]
        print(" ".join(command))
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation timed out after {args.timeout} s")
        log = out / "xcheck.log"
        log.write_text(result.stdout)

        # results
        summary = re.search(r"^checked (\d+) clk cycles after reset, (\d+) AXI transfers, "
                            r"(\d+) unknown values, (\d+) stuck handshakes", result.stdout, re.M)
        for line in result.stdout.splitlines():
            if line.startswith(("unknown:", "at ")):
                print(f"  {line}")
        failures = []
        if summary:
            cycles, transfers, unknown, stuck = map(int, summary.groups())
            print(f"{'RTL' if not args.netlist else args.netlist}: {cycles} clk cycles checked after reset, "
                  f"{transfers} AXI transfers, {unknown} unknown values, {stuck} stuck handshakes")
            if cycles < args.cycles:
                failures.append(f"only {cycles} of {args.cycles} cycles checked")
            if unknown or stuck:
                failures.append(f"{unknown} unknown control output values, {stuck} stuck handshakes")
        else:
            failures.append(f"no summary line from the bench, log in {log}")
        if result.returncode != 0:
            failures.append(f"simulator exit code {result.returncode}, log in {log}")
        if PASS_LINE not in result.stdout.splitlines():
            failures.append(f"no '{PASS_LINE}' line, log in {log}")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"xcheck: FAIL: {error}")
        return 1

    if failures:
        for failure in failures:
            print(f"xcheck: FAIL: {failure}")
        return 1
    print("xcheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
