#!/usr/bin/env python3
"""Compare two abstracts of the block: size, pins and pin shapes must be equal.

A new layout of the same floorplan changes the obstructions and each pin's antenna figures, which are
counted and printed but not judged. With --names-only, for a layout of another outline, only each pin's
name, direction, use and layers must be equal. Exit 0 when equal, 1 on a difference, 2 when a file
cannot be read.
"""

import argparse
import re
import sys


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"lef_compare: cannot read {path}: {error}")
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if not macro:
        print(f"lef_compare: no MACRO in {path}")
        sys.exit(2)
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (.*?) ;$", body, re.M)
    pins = {}
    antenna = {}
    for pin in re.finditer(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.M | re.S):
        lines = [line.strip() for line in pin.group(2).splitlines() if line.strip()]
        pins[pin.group(1)] = [line for line in lines if not line.startswith("ANTENNA")]
        antenna[pin.group(1)] = [line for line in lines if line.startswith("ANTENNA")]
    obstruction = re.search(r"^\s*OBS$(.*?)^\s*END$", body, re.M | re.S)
    rects = re.findall(r"RECT .*? ;", obstruction.group(1)) if obstruction else []
    if not size or not pins:
        print(f"lef_compare: {path} has no SIZE or no PIN")
        sys.exit(2)
    return macro.group(1), size.group(1), pins, antenna, rects


def pin_kind(lines):
    """Direction, use and the layers of a pin's shapes"""
    kind = sorted(line for line in lines if line.startswith(("DIRECTION", "USE")))
    layers = sorted(set(line for line in lines if line.startswith("LAYER")))
    return kind + layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names-only", action="store_true", help="judge pin names, direction, use and layers alone")
    args = parser.parse_args()

    name_before, size_before, pins_before, antenna_before, rects_before = read_abstract(args.before)
    name_after, size_after, pins_after, antenna_after, rects_after = read_abstract(args.after)
    differences = []
    if name_before != name_after:
        differences.append(f"macro {name_before} against {name_after}")
    if size_before != size_after and not args.names_only:
        differences.append(f"size {size_before} against {size_after}")
    for pin in sorted(set(pins_before) - set(pins_after)):
        differences.append(f"pin {pin} is gone")
    for pin in sorted(set(pins_after) - set(pins_before)):
        differences.append(f"pin {pin} is new")
    for pin in sorted(set(pins_before) & set(pins_after)):
        if args.names_only:
            if pin_kind(pins_before[pin]) != pin_kind(pins_after[pin]):
                differences.append(f"pin {pin}: direction, use or layers differ")
        elif pins_before[pin] != pins_after[pin]:
            differences.append(f"pin {pin}: direction, use or shapes differ")

    changed_antenna = sum(1 for pin in set(antenna_before) & set(antenna_after)
                          if antenna_before[pin] != antenna_after[pin])
    print(f"lef_compare: {len(pins_after)} pins, size {size_after}; antenna figures changed on "
          f"{changed_antenna} pins; obstructions {len(rects_before)} against {len(rects_after)} rectangles "
          f"(not judged)")
    for difference in differences[:20]:
        print(f"lef_compare: {difference}")
    if differences:
        print(f"lef_compare: FAIL, {len(differences)} differences in size or pins")
        sys.exit(1)
    if args.names_only:
        print(f"lef_compare: PASS, every pin equal in name, direction, use and layers (size {size_before} "
              f"against {size_after})")
    else:
        print("lef_compare: PASS, size and every pin equal")


if __name__ == "__main__":
    main()
