#!/usr/bin/env python3
"""Worst paths of a sign-off timing report, a few lines each, for the run records."""
import argparse
import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint:"):
            continue
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise ValueError("a path without a slack line")
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        # the data path: from the startpoint's output to the arrival time
        arrival = block.split("data arrival time")[0]
        steps = []
        for line in arrival.splitlines():
            match = re.match(r"^\s*(?:\d+\s+\S+\s+)?\S+\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s*(\(\S+\))?", line)
            if not match:
                continue
            pin = match.group(4)
            if (pin == start or pin.startswith(start + "/")) and not steps:
                steps.append((float(match.group(1)), pin, match.group(5) or ""))
            elif steps:
                steps.append((float(match.group(1)), pin, match.group(5) or ""))
        if not steps:
            raise ValueError(f"no data path found for {start}")
        if steps[0][1].endswith(("/CLK", "/GATE")) and len(steps) > 1:
            steps = steps[1:]
        end = steps[-1][1]
        times = {}
        for value, name in re.findall(r"^\s*(-?\d+\.\d+)\s+data (arrival|required) time", block, re.M):
            times.setdefault(name, float(value))
        yield float(slack.group(1)), start, end, group.group(1) if group else "-", steps, times


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="+")
    parser.add_argument("--count", type=int, default=1, help="paths per report")
    parser.add_argument("--delays", type=int, default=4, help="largest delays per path")
    args = parser.parse_args()
    for name in args.report:
        found = sorted(paths(open(name).read()))
        if not found:
            sys.exit(f"path_excerpt: no path in {name}")
        print(name)
        for slack, start, end, group, steps, times in found[:args.count]:
            print(f"  slack {slack:+.3f} ns, group {group}, arrival {times.get('arrival', float('nan')):.3f} ns, "
                  f"required {times.get('required', float('nan')):.3f} ns")
            print(f"    from {start}")
            print(f"    to   {end}")
            for delay, pin, cell in sorted(steps, reverse=True)[:args.delays]:
                print(f"    {delay:.3f} ns  {pin} {cell}")


if __name__ == "__main__":
    main()
