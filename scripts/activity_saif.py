#!/usr/bin/env python3
"""Write the workload's switching activity, as sign-off measured it on the routed netlist, as SAIF."""

import argparse
import json
import re
import sys
from collections import defaultdict

ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
PLAIN = re.compile(r"[A-Za-z0-9_]")


def saif_name(name):
    return "".join(char if PLAIN.match(char) else "\\" + char for char in name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="sign-off's per-pin activity of the workload window")
    parser.add_argument("--report", required=True, help="sign-off's report.json, for the window")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = json.load(open(args.report))["figures"]
    start_ns = figures["bench_workload_start_ns"]
    end_ns = figures["bench_workload_end_ns"]
    duration_ps = round((end_ns - start_ns) * 1000)
    if duration_ps <= 0:
        sys.exit(f"activity_saif: empty workload window {start_ns} to {end_ns} ns")

    # Keys are ports, or leaf pins as instance.pin; no pin name holds a dot.
    ports = {}
    pins = defaultdict(dict)
    unread = 0
    with open(args.activity) as source:
        for line in source:
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = ENTRY.match(line)
            if not match:
                unread += 1
                continue
            name = match.group(1).replace("\\", "")
            density, duty = float(match.group(2)), float(match.group(3))
            if not 0.0 <= duty <= 1.0 or density < 0.0:
                sys.exit(f"activity_saif: bad activity for {name}: {density} {duty}")
            instance, dot, pin = name.rpartition(".")
            if dot:
                pins[instance][pin] = (density, duty)
            else:
                ports[name] = (density, duty)
    if unread:
        sys.exit(f"activity_saif: {unread} lines of {args.activity} not understood")
    if not ports or not pins:
        sys.exit(f"activity_saif: no ports or no pins in {args.activity}")

    def durations(density, duty):
        high = round(duty * duration_ps)
        toggles = round(density * duration_ps * 1e-12)
        return f"(T0 {duration_ps - high}) (T1 {high}) (TC {toggles})"

    with open(args.out, "w") as out:
        out.write("(SAIFILE\n")
        out.write('(SAIFVERSION "2.0")\n')
        out.write('(DIRECTION "backward")\n')
        out.write(f'(DESIGN "{args.design}")\n')
        out.write('(PROGRAM_NAME "activity_saif.py")\n')
        out.write("(DIVIDER / )\n")
        out.write("(TIMESCALE 1 ps)\n")
        out.write(f"(DURATION {duration_ps})\n")
        out.write(f"(INSTANCE {args.design}\n")
        out.write("  (NET\n")
        for name in sorted(ports):
            out.write(f"    ({saif_name(name)} {durations(*ports[name])})\n")
        out.write("  )\n")
        for instance in sorted(pins):
            out.write(f"  (INSTANCE {saif_name(instance)}\n    (NET\n")
            for pin in sorted(pins[instance]):
                out.write(f"      ({saif_name(pin)} {durations(*pins[instance][pin])})\n")
            out.write("    )\n  )\n")
        out.write(")\n)\n")

    pin_count = sum(len(entries) for entries in pins.values())
    print(f"activity_saif: {len(ports)} ports, {pin_count} pins of {len(pins)} instances, "
          f"window {start_ns} to {end_ns} ns ({duration_ps} ps)")


if __name__ == "__main__":
    main()
