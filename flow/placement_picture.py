#!/usr/bin/env python3
"""Draw a small PNG of a placement, one colour per unit, from a site dump."""
import argparse
import json
import re
import struct
import zlib

UNITS = [
    (r"u_role\.", (230, 120, 40)),
    (r"u_capture_[lr]\.", (200, 40, 40)),
    (r"u_align\.", (240, 200, 40)),
    (r"u_proc\.g_channel", (40, 90, 200)),
    (r"u_proc\.", (110, 160, 240)),
    (r"u_(eth|event_buffer|event_fifo|sdram|control)\.", (40, 160, 80)),
    (r".", (150, 150, 150)),
]
WIDTH, HEIGHT, SCALE = 127, 96, 4


def png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sites")
    parser.add_argument("output")
    parser.add_argument("--regions", help="region file of the build, so that renamed role carry cells take the role's colour")
    args = parser.parse_args()
    cells = json.load(open(args.sites))["cells"]
    role_cells = set(json.load(open(args.regions)).get("role_cells", [])) if args.regions else set()
    units = [(re.compile(pattern), colour) for pattern, colour in UNITS]
    role_colour = UNITS[0][1]
    counts = {}
    for name, site in cells.items():
        match = re.match(r"X(\d+)/Y(\d+)/", site)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        colour = role_colour if name in role_cells else next(colour for pattern, colour in units if pattern.match(name))
        counts.setdefault((x, y), {}).setdefault(colour, 0)
        counts[(x, y)][colour] += 1
    width, height = WIDTH * SCALE, HEIGHT * SCALE
    pixels = bytearray([255] * (width * height * 3))
    for (x, y), colours in counts.items():
        colour = max(colours, key=colours.get)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                if 0 <= offset < len(pixels) - 2:
                    pixels[offset:offset + 3] = bytes(colour)
    png(args.output, pixels, width, height)
    print(f"picture: {len(counts)} tiles drawn in {args.output}")


if __name__ == "__main__":
    main()
