#!/usr/bin/env python3
# ======================================================================
# ir_map.py: small drop map from a voltage file
# ======================================================================

import argparse
import csv
import re
import subprocess
import sys

import numpy as np

# Drop from black through red and yellow to white at the scale's top
STOPS = np.array([[0, 0, 0], [160, 0, 0], [255, 120, 0], [255, 230, 0], [255, 255, 255]], float)


def colour(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(STOPS) - 1)
    low = np.floor(position).astype(int).clip(0, len(STOPS) - 2)
    part = (position - low)[..., None]
    return (STOPS[low] * (1 - part) + STOPS[low + 1] * part).astype(np.uint8)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="sign-off's NET.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="the net's voltage; 0 for ground")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for its die")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop drawn white")
    parser.add_argument("--um-per-pixel", type=float, default=1.0)
    parser.add_argument("--block", default=".u_tile", help="end of the blocks' instance names, drawn as squares")
    args = parser.parse_args()

    with open(args.def_path) as file:
        text = file.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    if not units or not die:
        sys.exit(f"no units or die area in {args.def_path}")
    width = int(np.ceil(int(die.group(1)) / int(units.group(1)) / args.um_per_pixel))
    height = int(np.ceil(int(die.group(2)) / int(units.group(1)) / args.um_per_pixel))
    drop = np.full((height, width), np.nan)
    blocks = []
    rows = 0
    with open(args.voltages) as file:
        for row in csv.DictReader(file):
            rows += 1
            volts = float(row["Voltage"])
            millivolts = 1e3 * (args.supply - volts if args.supply > 0 else volts)
            x = min(int(float(row["X location"]) / args.um_per_pixel), width - 1)
            y = min(int(float(row["Y location"]) / args.um_per_pixel), height - 1)
            if row["Instance"].replace("\\", "").endswith(args.block):
                blocks.append((x, y, millivolts))
            elif np.isnan(drop[y, x]) or millivolts > drop[y, x]:
                drop[y, x] = millivolts
    if rows == 0:
        sys.exit(f"no voltage in {args.voltages}")

    image = np.zeros((height, width, 3), np.uint8) + 40
    placed = ~np.isnan(drop)
    image[placed] = colour(drop[placed] / args.scale_mv)
    for x, y, millivolts in blocks:
        image[max(0, y - 3):y + 4, max(0, x - 3):x + 4] = colour(np.array(millivolts / args.scale_mv))
    image = image[::-1]
    header = f"P6 {width} {height} 255\n".encode()
    subprocess.run(["convert", "ppm:-", "-colors", "64", f"PNG8:{args.png}"], input=header + image.tobytes(),
                   check=True)
    worst = max([m for _, _, m in blocks] + [float(np.nanmax(drop))])
    print(f"{args.png}: {rows} pins, {len(blocks)} block nodes, worst {worst:.2f} mV, white at {args.scale_mv} mV")


if __name__ == "__main__":
    main()
