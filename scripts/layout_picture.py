"""Draws a placed or routed DEF as a PNG: macros, and cells coloured by the unit that owns them."""
import re
import struct
import sys
import zlib

import numpy as np

UNIT_COLOURS = {
    "u_loader": (230, 160, 40),
    "u_engine": (70, 140, 230),
    "u_peak": (150, 90, 220),
    "u_mesh": (60, 190, 90),
    "u_warp": (220, 70, 70),
    "u_regs": (240, 230, 80),
    "u_bridge": (240, 230, 80),
}
OTHER = (120, 120, 120)
MACRO = (200, 200, 215)
BACKGROUND = (20, 20, 20)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(def_path, png_path, *lef_paths):
    sizes = macro_sizes(lef_paths)
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    scale = 2.0
    width = int(die[2] / scale) + 1
    height = int(die[3] / scale) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    # Macros first, then cells over the free area
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    tile = 10.0
    columns = int(die[2] / tile) + 1
    rows = int(die[3] / tile) + 1
    area = np.zeros((rows, columns))
    votes = np.zeros((rows, columns, len(UNIT_COLOURS) + 1))
    unit_index = {unit: index for index, unit in enumerate(UNIT_COLOURS)}
    for match in pattern.finditer(section):
        name, master, x, y, _ = match.groups()
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        w, h = sizes[master]
        if master.startswith("RM_"):
            x = int(x) / units
            y = int(y) / units
            image[height - int((y + h) / scale):height - int(y / scale), int(x / scale):int((x + w) / scale)] = MACRO
            continue
        row = int(int(y) / units / tile)
        column = int(int(x) / units / tile)
        area[row, column] += w * h
        unit = name.replace("\\", "").split(".")[0]
        votes[row, column, unit_index.get(unit, len(UNIT_COLOURS))] += 1

    # Each 10 um tile takes the colour of the unit owning most of its named registers, and a brightness that follows
    # its cell density
    palette = np.array(list(UNIT_COLOURS.values()) + [OTHER], dtype=float)
    named = votes[:, :, :len(UNIT_COLOURS)]
    owner = np.where(named.sum(axis=2) > 0, named.argmax(axis=2), len(UNIT_COLOURS))
    density = np.clip(area / (tile * tile), 0.0, 1.0)
    for row in range(rows):
        for column in range(columns):
            if area[row, column] == 0:
                continue
            colour = palette[owner[row, column]] * (0.35 + 0.65 * density[row, column])
            top = height - int((row + 1) * tile / scale)
            left = int(column * tile / scale)
            block = image[max(0, top):height - int(row * tile / scale), left:int((column + 1) * tile / scale)]
            mask = (block == np.array(MACRO, dtype=np.uint8)).all(axis=2)
            block[~mask] = colour.astype(np.uint8)
    write_png(png_path, image)


if __name__ == "__main__":
    main(*sys.argv[1:])
