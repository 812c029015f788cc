#!/usr/bin/env python3
"""The block's static drop against its share of the chip's drop, from sign-off's report.json."""

import argparse
import json
import re
import sys
from pathlib import Path

# The specification allows 2% per rail, and the chip's own grid takes 1.4% of the supply up to the
# taps. The drops add, so the block keeps 0.6% at 1.25 times the workload's power. The drop scales
# with current, so that is 0.48% at the workload's own power.
RAIL_PCT = 2.0
CHIP_PCT = 1.4
SCALE = 1.25
SHARE_PCT = RAIL_PCT - CHIP_PCT


class CheckError(Exception):
    pass


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise CheckError(f"{path} has no {name} figure")
    return float(value)


def power_corner(report, path):
    """The corner is no figure of the report: the power check's total names it."""
    items = report.get("checks", {}).get("power", {}).get("items", [])
    total = next((item.get("text", "") for item in items if item.get("name") == "total"), None)
    if total is None:
        raise CheckError(f"{path}: the power check has no total item")
    match = re.search(r"\bcorner (\S+)$", total)
    if not match:
        raise CheckError(f"{path}: no corner in the power total {total!r}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="sign-off's report.json of the 130 MHz configuration")
    parser.add_argument("--corner", default="typ_1p20V_25C", help="the corner that the share is set at")
    args = parser.parse_args()

    try:
        report = json.loads(Path(args.report).read_text())
        drop_pct = figure(report, "ir_drop_pct", args.report)
        drop_mv = figure(report, "ir_drop_mv", args.report)
        power_mw = figure(report, "power_mw", args.report)
        corner = power_corner(report, args.report)
        if corner != args.corner:
            raise CheckError(f"{args.report}: power and drop are at {corner}, and the share is set at {args.corner}")
        if drop_pct <= 0.0:
            raise CheckError(f"{args.report}: ir_drop_pct is {drop_pct}")
    except (CheckError, OSError, ValueError, AttributeError) as error:
        print(f"check_ir_share: FAIL: cannot run: {error}")
        return 2

    own_limit = SHARE_PCT / SCALE
    supply = drop_mv / drop_pct / 10.0
    print(f"{report.get('name', args.report)}: {power_mw:.2f} mW at {corner}, worst rail's static drop")
    print(f"{'power':<10} {'mW':>7} {'mV':>7} {'%':>7} {'share %':>8}")
    print(f"{'own':<10} {power_mw:>7.2f} {drop_mv:>7.2f} {drop_pct:>7.3f} {own_limit:>8.2f}")
    print(f"{'x' + format(SCALE, 'g'):<10} {power_mw * SCALE:>7.2f} {drop_mv * SCALE:>7.2f} {drop_pct * SCALE:>7.3f} "
          f"{SHARE_PCT:>8.2f}")
    print(f"supply {supply:.3f} V (ir_drop_mv over ir_drop_pct); the chip takes {CHIP_PCT:g}% of the "
          f"{RAIL_PCT:g}% per rail")
    failed = drop_pct > own_limit + 1e-9
    if failed:
        print(f"check_ir_share: FAIL: {drop_pct:.3f}% at own power is over the block's {own_limit:.2f}% "
              f"({drop_pct * SCALE:.3f}% at x{SCALE:g} against {SHARE_PCT:.2f}%)")
        return 1
    print(f"check_ir_share: PASS: {drop_pct:.3f}% at own power within {own_limit:.2f}% "
          f"({drop_pct * SCALE:.3f}% at x{SCALE:g} within {SHARE_PCT:.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
