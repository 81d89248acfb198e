#!/usr/bin/env python3
"""Draw the top's static IR drop of both rails as a PNG.

Reads the solver's voltage files (one row a cell terminal: instance,
terminal, layer, x, y, voltage) and the DEF's die area. Each top cell is a
point of its own drop, drawn at a 1 um pixel as the worst drop in the pixel;
each slice is drawn over its whole outline at the drop of its one load
point. The VDD panel stands above the VSS panel, both on one colour scale
from no drop (dark blue) to the worst drop of either rail (red), with the
scale's bar along the bottom. Fails on a missing file or an unparsed row.
"""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np


def fail(message):
    print(f"ir-map: FAIL {message}")
    sys.exit(1)


def die_area(def_path):
    with open(def_path) as handle:
        text = handle.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        fail(f"no UNITS or DIEAREA in {def_path}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
    return x1 - x0, y1 - y0


def read_drops(path, nominal, ground):
    cells = []
    slices = []
    try:
        with open(path) as handle:
            reader = csv.reader(handle)
            header = next(reader)
            if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"unexpected header in {path}: {header}")
            for row in reader:
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except (IndexError, ValueError):
                    fail(f"unparsed row in {path}: {row}")
                drop = volts if ground else nominal - volts
                (slices if row[0].startswith("u_slice_") else cells).append((x, y, drop * 1e3))
    except OSError as error:
        fail(str(error))
    if not cells or not slices:
        fail(f"no cells or no slices in {path}")
    return cells, slices


def colour(values, top):
    """Blue to cyan to yellow to red over 0 to top."""
    t = np.clip(values / top, 0.0, 1.0)
    stops = np.array([[0.05, 0.05, 0.45], [0.0, 0.8, 0.9], [1.0, 0.9, 0.1], [0.85, 0.05, 0.05]])
    position = t * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    frac = (position - low)[..., None]
    rgb = stops[low] * (1 - frac) + stops[low + 1] * frac
    return (rgb * 255).astype(np.uint8)


def panel(width, height, cells, slices, slice_size, top):
    drop = np.full((height, width), np.nan)
    half_w, half_h = slice_size[0] / 2, slice_size[1] / 2
    for x, y, value in slices:
        x0, x1 = int(max(0, x - half_w)), int(min(width, x + half_w))
        y0, y1 = int(max(0, y - half_h)), int(min(height, y + half_h))
        drop[y0:y1, x0:x1] = value
    for x, y, value in cells:
        col, row = min(int(x), width - 1), min(int(y), height - 1)
        if np.isnan(drop[row, col]) or value > drop[row, col]:
            drop[row, col] = value
    image = colour(np.nan_to_num(drop, nan=0.0), top)
    image[np.isnan(drop)] = (235, 235, 235)
    return image[::-1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--slice-size", type=float, nargs=2, default=(181.44, 151.20))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die_w, die_h = die_area(args.def_path)
    width, height = int(np.ceil(die_w)), int(np.ceil(die_h))
    vdd_cells, vdd_slices = read_drops(args.vdd, args.volts, ground=False)
    vss_cells, vss_slices = read_drops(args.vss, args.volts, ground=True)
    top = max(max(v for _, _, v in vdd_cells + vdd_slices), max(v for _, _, v in vss_cells + vss_slices))
    if top <= 0:
        fail("no drop above zero")

    gap = np.full((8, width, 3), 255, np.uint8)
    bar = colour(np.tile(np.linspace(0, top, width), (16, 1)), top)
    image = np.concatenate([
        panel(width, height, vdd_cells, vdd_slices, args.slice_size, top), gap,
        panel(width, height, vss_cells, vss_slices, args.slice_size, top), gap, bar])
    write_png(args.out, image)
    worst = {
        "VDD": max(v for _, _, v in vdd_cells + vdd_slices),
        "VSS": max(v for _, _, v in vss_cells + vss_slices),
    }
    print(f"ir-map: {args.out}: VDD above, VSS below, scale 0 to {top:.2f} mV "
          f"(worst VDD {worst['VDD']:.2f} mV, VSS {worst['VSS']:.2f} mV)")


if __name__ == "__main__":
    main()
