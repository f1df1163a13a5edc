"""Summary and picture of a congestion table written by runs/r18/congestion.tcl.

    python3 runs/r18/congestion_map.py TABLE.csv [PICTURE.ppm]

The picture has one pixel per gcell, north up: black below 50% usage, then blue, green, yellow
and red at 100% and over.
"""
import csv
import sys

path = sys.argv[1]
with open(path) as table:
    cells = [(float(row["x0"]), float(row["y0"]), float(row["value (%)"])) for row in csv.DictReader(table)]
if not cells:
    sys.exit(f"{path}: no gcells")

values = sorted(value for _, _, value in cells)
count = len(values)
over = {limit: sum(value > limit for value in values) for limit in (80, 90, 100)}
print(f"{path}: {count} gcells, mean {sum(values) / count:.1f}%, "
      f"99th percentile {values[int(0.99 * count)]:.1f}%, max {values[-1]:.1f}%, "
      f"over 80% {over[80]}, over 90% {over[90]}, over 100% {over[100]}")

if len(sys.argv) > 2:
    xs = sorted({x for x, _, _ in cells})
    ys = sorted({y for _, y, _ in cells})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: len(ys) - 1 - index for index, y in enumerate(ys)}
    ramp = [(0, 0, 160), (0, 170, 0), (230, 220, 0), (230, 0, 0)]
    pixels = [[(0, 0, 0)] * len(xs) for _ in ys]
    for x, y, value in cells:
        if value >= 50:
            share = min(value, 100.0) / 50.0 - 1.0
            position = share * (len(ramp) - 1)
            low = min(int(position), len(ramp) - 2)
            weight = position - low
            colour = tuple(round(a + (b - a) * weight) for a, b in zip(ramp[low], ramp[low + 1]))
            pixels[row[y]][column[x]] = colour
    with open(sys.argv[2], "w") as picture:
        picture.write(f"P3\n{len(xs)} {len(ys)}\n255\n")
        for line in pixels:
            picture.write(" ".join(f"{r} {g} {b}" for r, g, b in line) + "\n")
