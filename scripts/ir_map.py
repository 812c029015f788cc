#!/usr/bin/env python3
"""Pictures of the static drop and of the grid's current density from sign-off's ir folder."""

import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

import check_em

PIXEL_UM = 4.0
GAP = 16
HEADER = 28
FOOTER = 56
BACKGROUND = (235, 235, 235)
EMPTY = (175, 175, 175)
OUTLINE = (90, 90, 90)
TAP = (0, 0, 0)
FONT = "DejaVu-Sans"

# white, blue, green, yellow, red
RAMP = np.array([[250, 250, 245], [90, 160, 235], [50, 190, 110], [245, 200, 40], [190, 25, 15]], dtype=float)


def colours(values):
    """Maps 0..1 onto the ramp."""
    position = np.clip(values, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.floor(position).astype(int).clip(0, len(RAMP) - 2)
    fraction = (position - low)[..., None]
    return (RAMP[low] * (1.0 - fraction) + RAMP[low + 1] * fraction).astype(np.uint8)


def panel(values, layout):
    """One rail's map: coloured where a value fell, with macros outlined and taps in black."""
    height, width = values.shape
    image = np.empty((height, width, 3), dtype=np.uint8)
    image[:] = EMPTY
    filled = ~np.isnan(values)
    image[filled] = colours(values[filled])
    for x0, y0, x1, y1 in layout["macros"]:
        left, right = int(x0 / PIXEL_UM), min(int(x1 / PIXEL_UM), width - 1)
        bottom, top = int(y0 / PIXEL_UM), min(int(y1 / PIXEL_UM), height - 1)
        image[bottom, left:right + 1] = OUTLINE
        image[top, left:right + 1] = OUTLINE
        image[bottom:top + 1, left] = OUTLINE
        image[bottom:top + 1, right] = OUTLINE
    return image


def mark(image, taps, worst):
    """Taps as black squares, and a black frame round the worst place."""
    height, width = image.shape[:2]
    for tap in taps:
        x0, y0, x1, y1 = tap["box"]
        image[max(int(y0 / PIXEL_UM), 0):min(int(y1 / PIXEL_UM) + 1, height),
              max(int(x0 / PIXEL_UM), 0):min(int(x1 / PIXEL_UM) + 1, width)] = TAP
    column, row = int(worst[0] / PIXEL_UM), int(worst[1] / PIXEL_UM)
    left, right = max(column - 5, 0), min(column + 5, width - 1)
    bottom, top = max(row - 5, 0), min(row + 5, height - 1)
    image[[bottom, top], left:right + 1] = TAP
    image[bottom:top + 1, [left, right]] = TAP


def drop_values(ir, net, shape, supply):
    values = np.full(shape, np.nan)
    table = np.genfromtxt(Path(ir) / f"{net}.voltage.csv", delimiter=",", skip_header=1, usecols=(3, 4, 5))
    if table.ndim != 2 or not len(table):
        raise check_em.CheckError(f"{ir}/{net}.voltage.csv: no cell pin")
    columns = np.clip((table[:, 0] / PIXEL_UM).astype(int), 0, shape[1] - 1)
    rows = np.clip((table[:, 1] / PIXEL_UM).astype(int), 0, shape[0] - 1)
    drop = np.abs(supply - table[:, 2]) * 1000.0
    np.fmax.at(values, (rows, columns), drop)
    return values


def density_values(elements, net, shape):
    """The largest share of the derated limit of any wire or via that crosses each pixel."""
    values = np.full(shape, np.nan)
    chosen = np.array([element[2:] for element in elements if element[0] == net], dtype=float)
    x0, y0, x1, y1, share = chosen.T
    steps = np.ceil(np.hypot(x1 - x0, y1 - y0) / (PIXEL_UM / 2)).astype(int) + 1
    index = np.repeat(np.arange(len(chosen)), steps)
    offset = np.arange(index.size) - np.repeat(np.cumsum(steps) - steps, steps)
    fraction = offset / np.maximum(steps[index] - 1, 1)
    x = x0[index] + (x1[index] - x0[index]) * fraction
    y = y0[index] + (y1[index] - y0[index]) * fraction
    columns = np.clip((x / PIXEL_UM).astype(int), 0, shape[1] - 1)
    rows = np.clip((y / PIXEL_UM).astype(int), 0, shape[0] - 1)
    np.fmax.at(values, (rows, columns), share[index])
    return values


def compose(panels, layout, nets, worst, scale_top, unit, titles, caption, out):
    """Two panels side by side, north up, a colour bar below, and the labels drawn by ImageMagick."""
    height, width = panels[0].shape[:2]
    canvas = np.empty((HEADER + height + FOOTER, 2 * width + 3 * GAP, 3), dtype=np.uint8)
    canvas[:] = BACKGROUND
    for number, (image, net) in enumerate(zip(panels, nets)):
        mark(image, layout["taps"][net], worst[net])
        left = GAP + number * (width + GAP)
        canvas[HEADER:HEADER + height, left:left + width] = image[::-1]

    bar_left, bar_width, bar_top = GAP, 2 * width + GAP, HEADER + height + 10
    canvas[bar_top:bar_top + 10, bar_left:bar_left + bar_width] = colours(np.linspace(0.0, 1.0, bar_width))[None]

    labels = []
    for number, title in enumerate(titles):
        labels.append(("NorthWest", GAP + number * (width + GAP), 8, title))
    labels.append(("NorthWest", bar_left, bar_top + 14, f"0 {unit}"))
    labels.append(("NorthEast", GAP, bar_top + 14, f"{scale_top} {unit}"))
    labels.append(("North", 0, bar_top + 30, caption))

    with tempfile.TemporaryDirectory() as folder:
        raw = Path(folder) / "map.ppm"
        raw.write_bytes(f"P6 {canvas.shape[1]} {canvas.shape[0]} 255\n".encode() + canvas.tobytes())
        command = ["convert", str(raw), "-font", FONT, "-pointsize", "13", "-fill", "black"]
        for gravity, x, y, text in labels:
            command += ["-gravity", gravity, "-annotate", f"+{x}+{y}", text.replace("%", "%%")]
        command += ["-colors", "96", f"PNG8:{out}"]
        subprocess.run(command, check=True)
    print(f"ir_map: wrote {out} ({Path(out).stat().st_size // 1024} kB)")


def main():
    parser = check_em.arguments(__doc__)
    parser.add_argument("--run", required=True, help="the run that made the ir folder, for the caption")
    parser.add_argument("--drop-png", required=True)
    parser.add_argument("--density-png", required=True)
    args = parser.parse_args()
    nets = args.nets.split(",")
    try:
        _, _, layout, result, drops = check_em.load(args, keep_elements=True)
    except (check_em.CheckError, OSError, StopIteration, KeyError, ValueError) as error:
        print(f"ir_map: cannot run: {error}")
        return 2

    die = layout["die"]
    shape = (int(np.ceil(die[3] / PIXEL_UM)), int(np.ceil(die[2] / PIXEL_UM)))
    supply = max(drop["supply"] for drop in drops.values())

    # static drop, scaled to the worst of both rails
    values = [drop_values(args.ir, net, shape, drops[net]["supply"]) for net in nets]
    top = max(np.nanmax(value) for value in values)
    panels = [panel(value / top, layout) for value in values]
    titles = [f"{net}: worst {drops[net]['drop'] * 1000:.2f} mV ({100 * drops[net]['drop'] / supply:.2f}%)"
              for net in nets]
    worst = {net: (drops[net]["x"], drops[net]["y"]) for net in nets}
    compose(panels, layout, nets, worst, f"{top:.2f}", "mV", titles,
            f"static drop at the workload's power, {args.run}", args.drop_png)

    # current density at the scaled current, as a share of the derated limit, up to the target
    values = [density_values(result["elements"], net, shape) for net in nets]
    panels = [panel(value / args.target, layout) for value in values]
    titles = []
    for net in nets:
        share, _, x, y, _ = max(result["worst"][net].values())
        worst[net] = (x, y)
        titles.append(f"{net}: worst {100 * share * args.target:.1f}% of the derated limit")
    compose(panels, layout, nets, worst, f"{100 * args.target:.0f}", "% of the derated limit", titles,
            f"wires and vias at {args.scale:g} x the workload's current, {args.run}", args.density_png)
    return 0


if __name__ == "__main__":
    sys.exit(main())
