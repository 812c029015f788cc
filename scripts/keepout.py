"""The fuse keep-out as the final DEF holds it."""

import re


def def_keepout(def_path):
    """The fuse keep-out: the placement blockage of no instance at the die's south-east corner, in um."""
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not (units and die and section):
        raise ValueError(f"{def_path}: no UNITS, DIEAREA or BLOCKAGES")
    dbu = float(units.group(1))
    found = [tuple(int(value) for value in match.groups()) for match in
             re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1))]
    corner = [box for box in found if box[1] == int(die.group(2)) and box[2] == int(die.group(3))]
    if len(corner) != 1:
        raise ValueError(f"{def_path}: {len(corner)} placement blockages at the south-east corner, not one")
    return tuple(value / dbu for value in corner[0])
