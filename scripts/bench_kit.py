#!/usr/bin/env python3
"""Runs every run of the top-level bench with the kit's SRAM models, on the RTL or a netlist."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

PASS_LINE = "BENCH PASS"
ERROR_PATTERN = re.compile(r"%Error|^ERROR:|\berror:|BENCH FAIL", re.M)
STUCK_PATTERN = re.compile(r"^(?:KIT STUCK )?(\S+): bit 0 of word (\d+) stuck at 0", re.M)
COLLISION_PATTERN = re.compile(r"^KIT COLLISIONS (\S+): (\d+) reads, (\d+) writes", re.M)
SUMMARY_PATTERN = re.compile(r"^\d+ cycles, \d+ AXI transfers, \d+ repair records, \d+ core resets$", re.M)


class RunError(Exception):
    pass


def names_instance(path, name):
    """The same whole-name match as the bound stuck-bit module."""
    for match in re.finditer(re.escape(name), path):
        start, end = match.span()
        starts = start == 0 or path[start - 1] in ".\\"
        ends = end == len(path) or path[end] == "."
        if starts and ends:
            return True
    return False


def stuck_names(plusargs):
    for word in shlex.split(plusargs):
        if word.startswith("+sram_stuck="):
            return [name for name in word[len("+sram_stuck="):].split(",") if name]
    return []


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in shlex.split(plusargs))


def model_files(args, design):
    cells = Path(args.cells)
    files = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"]
    if args.own_models:
        config = tomllib.loads(Path(args.config).read_text())
        for macro in config.get("macro", []):
            for name in macro["model"]:
                if Path(name) not in files:
                    files.append(Path(name))
        return files, []
    srams = Path(args.srams)
    extra = [] if args.no_stuck else [Path(args.stuck)]
    extra.append(Path(args.collisions))
    files += [srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    files += [srams / f"{macro}.v" for macro in design["macros"]]
    return files, extra


def write_file_list(args, design, out):
    models, extra = model_files(args, design)
    # the design file's paths are from the project's root, as sign-off takes them
    root = Path(".")
    if args.netlist:
        packages = [root / name for name in design["files"] if name.endswith("_pkg.sv")]
        sources = packages + [Path(args.netlist)]
    else:
        sources = [root / name for name in design["files"]]
    sources += [root / name for name in design["bench"]["files"]]
    for path in models + extra + sources:
        if not path.is_file():
            raise RunError(f"{path}: no such file")

    # The kit's wrappers take their timing-free form under FUNCTIONAL.
    file_list = out / "files.f"
    file_list.write_text("+define+FUNCTIONAL\n"
                         + "".join(f"-v {path.resolve()}\n" for path in models)
                         + "".join(f"{path.resolve()}\n" for path in extra + sources))
    return file_list


def build_verilator(args, design, file_list, out):
    timescale = design["bench"].get("timescale", "1ns/1ps")
    command = ["verilator", "--binary", "--timing", "--timescale", timescale,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], "--Mdir", str(out / "obj"), "-o", "bench",
               "-j", str(args.threads), "-f", str(file_list)]
    log = out / "build.log"
    print(" ".join(command), flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.build_timeout)
    except subprocess.TimeoutExpired:
        raise RunError(f"build timed out after {args.build_timeout} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        raise RunError(f"build failed with exit code {result.returncode}, log in {log}")
    return [str((out / "obj" / "bench").resolve()), "+verilator+seed+1"]


def judge(output, returncode, plusargs, kit):
    """Reasons why a run failed; none for a pass."""
    reasons = []
    if kit and not COLLISION_PATTERN.search(output):
        reasons.append("no collision count from the two-port models")
    if returncode != 0:
        reasons.append(f"exit code {returncode}")
    if PASS_LINE not in output.splitlines():
        reasons.append(f"no '{PASS_LINE}' line")
    errors = ERROR_PATTERN.findall(output)
    if errors:
        reasons.append(f"{len(errors)} error or fail lines")

    # Every named macro must carry exactly one stuck bit, and no run without a name any.
    names = stuck_names(plusargs)
    paths = [match.group(1) for match in STUCK_PATTERN.finditer(output)]
    for name in names:
        count = sum(names_instance(path, name) for path in paths)
        if count != 1:
            reasons.append(f"{count} stuck bits in {name}")
    if len(paths) != len(names):
        reasons.append(f"{len(paths)} stuck bits for {len(names)} named macros")
    return reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/fbist.toml", help="for --own-models")
    parser.add_argument("--netlist", help="simulate this netlist instead of the RTL")
    parser.add_argument("--simulator", help="simulator command that takes -f FILE and plusargs")
    parser.add_argument("--verilator", action="store_true", help="build once in Verilator instead")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--srams", required=True, help="folder of the kit's SRAM models")
    parser.add_argument("--stuck", default="tb/kit/fbist_kit_stuck.sv")
    parser.add_argument("--collisions", default="tb/kit/fbist_kit_collisions.sv")
    parser.add_argument("--no-stuck", action="store_true", help="leave the stuck-bit binding out")
    parser.add_argument("--own-models", action="store_true", help="our own SRAM models, for comparison")
    parser.add_argument("--run", action="append", help="plusargs of one run; default: every run of design.json")
    parser.add_argument("--label", default="bench_kit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4, help="Verilator build jobs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    parser.add_argument("--build-timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    results = []
    try:
        design = json.loads(Path(args.design).read_text())
        file_list = write_file_list(args, design, out)
        if args.verilator:
            command = build_verilator(args, design, file_list, out)
        elif args.simulator:
            command = shlex.split(args.simulator) + ["-f", str(file_list)]
        else:
            raise RunError("give --simulator or --verilator")
        runs = args.run or design["bench"]["plusargs"]
        if not runs:
            raise RunError("no runs")
        period = design["clocks"][0]["period_ns"]
    except (RunError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"{args.label}: FAIL: {error}")
        return 1

    for plusargs in runs:
        name = run_name(plusargs)
        log = out / (re.sub(r"[^\w.=,-]", "_", name) + ".log")
        run_command = command + shlex.split(plusargs) + [f"+period_ns={period}"]
        (out / (log.name + ".cmd")).write_text(shlex.join(run_command) + "\n")
        start = time.monotonic()
        try:
            result = subprocess.run(run_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout)
            output, returncode = result.stdout, result.returncode
            reasons = judge(output, returncode, plusargs, not args.own_models)
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            reasons = [f"timed out after {args.timeout} s"]
        seconds = time.monotonic() - start
        log.write_text(output)
        summary = SUMMARY_PATTERN.search(output)
        detail = summary.group(0) if summary else "no summary line"
        counts = COLLISION_PATTERN.findall(output)
        if counts:
            detail += (f", same-word collisions in {len(counts)} two-port macros: "
                       f"{sum(int(count[1]) for count in counts)} reads, {sum(int(count[2]) for count in counts)} writes")
        verdict = "FAIL" if reasons else "PASS"
        line = f"{args.label} {name}: {verdict} in {seconds:.1f} s, {detail}"
        if reasons:
            first = re.search(r"^(MISMATCH|watchdog|ERROR|%Error).*$", output, re.M)
            line += f"; {', '.join(reasons)}"
            if first:
                line += f"; first: {first.group(0)[:200]}"
        print(line, flush=True)
        results.append((name, verdict, round(seconds, 1), detail, "; ".join(reasons)))

    with open(out / "results.json", "w") as handle:
        json.dump([dict(zip(("run", "verdict", "seconds", "summary", "reasons"), row)) for row in results],
                  handle, indent=1)
    failed = [row[0] for row in results if row[1] != "PASS"]
    print(f"{args.label}: {len(results) - len(failed)} of {len(results)} runs passed"
          + (f", failed: {' '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
