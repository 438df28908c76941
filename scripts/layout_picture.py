import collections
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
CLOCK = (80, 220, 230)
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


# Synthesis names every gate by a number, so a gate takes the unit of the registers and unit cells that it is wired
# to, spreading out from the registers for a few steps. Clock, reset, scan-enable and other wide nets carry no unit.
def cell_units(text):
    section = text[text.index("\nNETS"):text.index("END NETS")]
    pins = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    neighbours = collections.defaultdict(list)
    for net in section.split(";"):
        head = net[:net.find("+")] if "+" in net else net
        if "USE CLOCK" in net:
            continue
        members = [name.replace("\\", "") for name in pins.findall(head) if name != "PIN"]
        if len(members) < 2 or len(members) > 24:
            continue
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
    units = {}
    for name in neighbours:
        prefix = name.split(".")[0]
        if prefix in UNIT_COLOURS and "." in name:
            units[name] = prefix
    frontier = list(units)
    for _ in range(6):
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in neighbours[name]:
                if other not in units:
                    votes[other][units[name]] += 1
        frontier = []
        for name, counter in votes.items():
            units[name] = counter.most_common(1)[0][0]
            frontier.append(name)
    return units


def is_clock_cell(name, master):
    return name.startswith(("clkbuf", "cfg_clk_balance")) or re.search(r"_(clock\d*|gate)$", name) or "slgcp" in master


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
    owners = cell_units(text)

    # Macros first, then cells over the free area
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    tile = 10.0
    columns = int(die[2] / tile) + 1
    rows = int(die[3] / tile) + 1
    area = np.zeros((rows, columns))
    votes = np.zeros((rows, columns, len(UNIT_COLOURS) + 2))
    unit_index = {unit: index for index, unit in enumerate(UNIT_COLOURS)}
    clock_index = len(UNIT_COLOURS)
    other_index = len(UNIT_COLOURS) + 1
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
        name = name.replace("\\", "")
        if is_clock_cell(name, master):
            index = clock_index
        elif name in owners:
            index = unit_index[owners[name]]
        else:
            index = other_index
        votes[row, column, index] += w * h

    # TILE COLOURS
    # Each 10 um tile takes the colour of the group holding most of its cell area, and a brightness that follows
    # its cell density.
    palette = np.array(list(UNIT_COLOURS.values()) + [CLOCK, OTHER], dtype=float)
    owner = votes.argmax(axis=2)
    shares = votes.sum(axis=(0, 1)) / votes.sum()
    groups = list(UNIT_COLOURS) + ["clock tree", "no unit"]
    print("cell area by group: " + ", ".join(f"{group} {share:.1%}" for group, share in zip(groups, shares)))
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
