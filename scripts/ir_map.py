#!/usr/bin/env python3
# ==========================================================================
# ir_map.py : static drop map of both rails
# ==========================================================================

import argparse
import pathlib
import struct
import sys
import zlib

import numpy

SUPPLY_V = 0.7
DIE_UM   = (418.5, 83.7)
SCALE    = 4

parser = argparse.ArgumentParser(description="Picture of sign-off's static drop, VDD above VSS.")
parser.add_argument("ir_dir", help="sign-off's ir folder with VDD.voltage.csv and VSS.voltage.csv")
parser.add_argument("png", help="picture to write")
parser.add_argument("--full-scale", type=float, default=3.0, help="drop in %% shown as the top colour")
args = parser.parse_args()


# --------------------------------------------------------------------------
# Drop per square micron
# --------------------------------------------------------------------------
def drop_map(path, net):
    width, height = int(DIE_UM[0]) + 1, int(DIE_UM[1]) + 1
    worst = numpy.full((height, width), numpy.nan)
    rows = 0
    with open(path) as csv:
        header = csv.readline().strip().split(",")
        x_col, y_col, v_col = header.index("X location"), header.index("Y location"), header.index("Voltage")
        for line in csv:
            fields = line.rstrip().split(",")
            volts = float(fields[v_col])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            x, y = int(float(fields[x_col])), int(float(fields[y_col]))
            if not numpy.isnan(worst[y, x]) and worst[y, x] >= drop:
                continue
            worst[y, x] = drop
            rows += 1
    if rows == 0:
        sys.exit(f"ir_map: no pin voltages in {path}")
    return 100.0 * worst / SUPPLY_V


# --------------------------------------------------------------------------
# Colours
# --------------------------------------------------------------------------
# Blue through green and yellow to red at full scale; over full scale is
# white, and a square with no supply pin is grey.
def colours(percent):
    level = numpy.clip(percent / args.full_scale, 0.0, 1.0)
    red   = numpy.clip(2.0 * level - 0.5, 0.0, 1.0)
    green = numpy.clip(1.5 - numpy.abs(2.0 * level - 1.0) * 1.5, 0.0, 1.0)
    blue  = numpy.clip(1.0 - 2.0 * level, 0.0, 1.0)
    image = numpy.stack([red, green, blue], axis=-1)
    image[percent > args.full_scale] = 1.0
    image[numpy.isnan(percent)] = 0.5
    return (image * 255).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------
ir_dir = pathlib.Path(args.ir_dir)
panels = []
for net in ("VDD", "VSS"):
    percent = drop_map(ir_dir / f"{net}.voltage.csv", net)
    print(f"{net}: worst {numpy.nanmax(percent):.2f}% of {SUPPLY_V} V")
    panels.append(colours(percent[::-1]))

gap = numpy.full((3, panels[0].shape[1], 3), 255, dtype=numpy.uint8)
scale_bar = colours(numpy.tile(numpy.linspace(0.0, args.full_scale, panels[0].shape[1]), (4, 1)))
image = numpy.concatenate([panels[0], gap, panels[1], gap, scale_bar])
image = image.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
write_png(args.png, image)
