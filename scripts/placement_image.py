#!/usr/bin/env python3
"""Draw a placed DEF as a PNG, with registers coloured by unit."""
import argparse
import os
import re
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(__file__))
from check_floorplan import read_def, read_lef_sizes  # noqa: E402

UNIT_COLOURS = [
    (r"u_equalizer\.g_lane\[0\]|u_equalizer\.g_lane\\\[0\\\]", (214, 39, 40)),
    (r"u_equalizer\.g_lane\[1\]|u_equalizer\.g_lane\\\[1\\\]", (255, 127, 14)),
    (r"u_equalizer\.g_lane\[2\]|u_equalizer\.g_lane\\\[2\\\]", (148, 103, 189)),
    (r"u_equalizer", (227, 119, 194)),
    (r"u_discriminator|u_blanker|u_indicator", (140, 86, 75)),
    (r"u_decimator", (31, 119, 180)),
    (r"u_stereo", (44, 160, 44)),
    (r"u_fifo|u_converter|u_aud_registers", (23, 190, 207)),
    (r"u_ahb|u_dsp_registers", (188, 189, 34)),
    (r"u_dsp_clock|u_aud_clock|u_host_clock|u_dsp_reset|u_aud_reset", (0, 0, 0)),
]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed")
    parser.add_argument("image")
    parser.add_argument("--microns_per_pixel", type=float, default=2.0)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
    parser.add_argument("--lef", nargs="+", default=[
        f"{kit}/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
        f"{kit}/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
        f"{kit}/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"])
    args = parser.parse_args()

    sizes, _ = read_lef_sizes(args.lef)
    design = read_def(args.placed)
    scale = args.microns_per_pixel
    x0, y0, x1, y1 = design["die"]
    width, height = int((x1 - x0) / scale) + 1, int((y1 - y0) / scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def paint(box, colour):
        left, bottom, right, top = ((v - o) / scale for v, o in zip(box, (x0, y0, x0, y0)))
        rows = slice(max(0, height - int(top) - 1), max(0, height - int(bottom)))
        columns = slice(max(0, int(left)), max(0, int(right) + 1))
        image[rows, columns] = colour

    for row in design["rows"]:
        paint((row[0], row[1], row[2], row[1] + sizes[row[3]][1]), (236, 236, 236))
    for soft, box in design["blockages"]:
        paint(box, (255, 230, 230) if soft else (200, 200, 200))
    for name, (master, x, y, orient) in design["components"].items():
        if x is None or "tapvpwrvgnd" in master:
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if "sram" in master:
            paint((x, y, x + cell_width, y + cell_height), (90, 90, 90))
            continue
        colour = (170, 170, 170)
        if re.search(r"__s?df|__sedf|sdlclkp", master):
            colour = next((c for pattern, c in UNIT_COLOURS if re.match(pattern, name)), (120, 120, 120))
        paint((x, y, x + cell_width, y + cell_height), colour)
    for name, (layers, location, power) in design["pins"].items():
        if location and not power:
            paint((location[0] - 4, location[1] - 4, location[0] + 4, location[1] + 4), (0, 0, 0))
    write_png(args.image, image)
    print(f"{args.image}: {width} x {height} pixels, {scale} um a pixel")


if __name__ == "__main__":
    main()
