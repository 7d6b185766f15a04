#!/usr/bin/env python3
"""Picture of one lane's accumulator file on a placed layout, its registers coloured by bit."""

import argparse
import colorsys
import re
import struct
import sys
import zlib

import numpy

ROW_HEIGHT = 3.78
REGISTER_WIDTH = 16.8
CELL_WIDTH = 3.0


def read_components(path):
    components = []
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
            if match:
                components.append((words[1].replace("\\", ""), words[2],
                                   int(match.group(1)) / 1000.0, int(match.group(2)) / 1000.0))
    if not components:
        sys.exit(f"{path}: no placed components")
    return components


def write_png(image, path):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lane", type=int, default=0)
    parser.add_argument("--window", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=0.8, help="um per pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    left, bottom, right, top = args.window
    width = int((right - left) / args.scale)
    height = int((top - bottom) / args.scale)
    image = numpy.zeros((height, width, 3), numpy.uint8)
    register = re.compile(rf"^g_lane\[{args.lane}\]\.u_lane\.u_inner\.g_column\[\d+\]\.(?:real|imaginary)_part\[(\d+)\]")
    drawn = 0
    for name, master, x, y in read_components(args.def_file):
        if not (left <= x < right and bottom <= y < top):
            continue
        match = register.match(name)
        if match:
            red, green, blue = colorsys.hsv_to_rgb(int(match.group(1)) / 30.0 * 0.85, 1.0, 1.0)
            colour = (int(red * 255), int(green * 255), int(blue * 255))
            cell_width = REGISTER_WIDTH
            drawn += 1
        else:
            colour = (90, 90, 90)
            cell_width = CELL_WIDTH
        column = int((x - left) / args.scale)
        row = int((y - bottom) / args.scale)
        end_column = max(column + 1, min(width, int((x + cell_width - left) / args.scale)) - 1)
        end_row = min(height, int((y + ROW_HEIGHT - bottom) / args.scale))
        image[height - end_row:height - row, column:end_column] = colour
    if drawn == 0:
        sys.exit(f"{args.def_file}: no accumulator register of lane {args.lane} in the window")
    write_png(image, args.out)
    print(f"{args.out}: {drawn} accumulator registers of lane {args.lane}")


if __name__ == "__main__":
    main()
