#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_map.py    Static IR drop map of one rail
# ----------------------------------------------------------------------

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
WIDTH = 640
CELLS = 128
BAR = 24
MARGIN = 8

# Colour stops from no drop to the worst drop
STOPS = np.array([[48, 18, 59], [40, 120, 230], [30, 200, 160], [160, 230, 60], [250, 190, 40], [200, 30, 20]],
                 dtype=float)

# 3x5 glyphs for the labels
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000110111101101", "V": "101101101101010", "%": "101001010100101", "x": "000101010101000",
}


def fail(message):
    print(f"IR MAP FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def read_voltages(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header {header} is not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line {row}")
    if not points:
        fail(f"{path} holds no points")
    return np.array(points)


# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

def colours(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(STOPS) - 1)
    low = np.minimum(position.astype(int), len(STOPS) - 2)
    weight = (position - low)[..., None]
    return (STOPS[low] * (1 - weight) + STOPS[low + 1] * weight).astype(np.uint8)


def draw_text(image, text, row, column, scale=2):
    for character in text:
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for index, bit in enumerate(glyph):
            if bit == "1":
                top = row + (index // 3) * scale
                left = column + (index % 3) * scale
                image[top:top + scale, left:left + scale] = 255
        column += 4 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                          + chunk(b"IEND", b""))


def draw_map(points, drops, worst, png):
    x, y = points[:, 0], points[:, 1]
    span_x = max(x.max() - x.min(), 1e-3)
    span_y = max(y.max() - y.min(), 1e-3)
    columns = CELLS
    rows = max(4, int(round(CELLS * span_y / span_x)))
    pixel = WIDTH // CELLS
    width = columns * pixel
    height = rows * pixel

    # Worst drop in each square, north up
    column = np.minimum((x - x.min()) / span_x * columns, columns - 1).astype(int)
    row = np.minimum((y.max() - y) / span_y * rows, rows - 1).astype(int)
    field = np.full((rows, columns), -1.0)
    np.maximum.at(field, (row, column), drops)
    field = field.repeat(pixel, axis=0).repeat(pixel, axis=1)
    image = np.zeros((height + 2 * MARGIN + 24, width + 3 * MARGIN + BAR + 80, 3), dtype=np.uint8)
    scale = worst if worst > 0 else 1.0
    plot = np.where(field[..., None] >= 0, colours(field / scale), 40).astype(np.uint8)
    image[MARGIN:MARGIN + height, MARGIN:MARGIN + width] = plot

    # Colour bar from zero up to the worst drop
    left = 2 * MARGIN + width
    ramp = np.linspace(1.0, 0.0, height)[:, None].repeat(BAR, axis=1)
    image[MARGIN:MARGIN + height, left:left + BAR] = colours(ramp)
    draw_text(image, f"{worst * 1e3:.2f} mV", MARGIN, left + BAR + 4)
    draw_text(image, "0 mV", MARGIN + height - 10, left + BAR + 4)
    draw_text(image, "1.25x", MARGIN + height + 8, MARGIN)
    write_png(png, image)


def main():
    parser = argparse.ArgumentParser(description="Map of static IR drop, scaled to a multiple of the analysed power")
    parser.add_argument("--voltages", required=True, help="sign-off's ir/NET.voltage.csv")
    parser.add_argument("--net", required=True)
    parser.add_argument("--nominal", type=float, required=True, help="ideal voltage of the net, V")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage, V, for the percentage")
    parser.add_argument("--scale", type=float, default=1.25, help="power multiple of the map")
    parser.add_argument("--png", required=True)
    parser.add_argument("--csv", help="write each point's scaled drop here")
    args = parser.parse_args()

    data = read_voltages(args.voltages)

    # Static drop is linear in current, so each drop is scaled by the
    # same factor as the power.
    drops = np.abs(data[:, 2] - args.nominal) * args.scale
    worst_index = int(np.argmax(drops))
    worst = float(drops[worst_index])
    Path(args.png).parent.mkdir(parents=True, exist_ok=True)
    draw_map(data[:, :2], drops, worst, args.png)
    if args.csv:
        Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
        np.savetxt(args.csv, np.column_stack((data[:, :2], drops * 1e3)), fmt="%.4f", delimiter=",",
                   header=f"x_um,y_um,{args.net}_drop_mV_at_{args.scale}x", comments="")
    print(f"{args.net}: {len(drops)} points, worst drop {worst * 1e3:.3f} mV "
          f"({100.0 * worst / args.supply:.3f}% of {args.supply} V) at {args.scale} times the analysed power, "
          f"at ({data[worst_index, 0]:.2f}, {data[worst_index, 1]:.2f}) um; map {args.png}")


if __name__ == "__main__":
    main()
