#!/usr/bin/env python3
"""Writes the copy of a kit SRAM macro's netlist that the macro's LVS compares against its GDS.

Usage: kit_macro_cdl.py SOURCE.cdl TARGET.cdl [NAME ...]

Three changes, none to a connection or a device's values:
  - the kit's netlists name their Metal1 resistor markers lvsres, where the kit's LVS extracts
    res_metal1: every resistor line's model name lvsres becomes res_metal1;
  - the netlists name the macro's own cells RM_IHPSG13_<words>x<bits>_c2_1P_<cell>, where the GDS
    names them RM_IHPSG13_1P_<cell>: the netlist takes the GDS's names, so that the LVS pairs those
    cells and compares them one by one rather than flattening them into the macro's top;
  - each NAME given is renamed NAME_FLAT, definition and references. The LVS then finds no cell of
    that name in the layout and none of the layout's name in the netlist, and flattens it into its
    parents on both sides, where its devices are compared. This is for cells whose transistors the
    extraction forms above the cell (a device is formed in the lowest cell that holds all the shapes
    that make it).

Exits 2, writing nothing, when the source cannot be read, when an lvsres resistor is left, when a NAME
is not a cell of the netlist, or when a new name is already taken.
"""

import re
import sys

CELL_PREFIX = re.compile(r"RM_IHPSG13_[0-9]+x[0-9]+_c2_1P_", re.IGNORECASE)
SUBCKT = re.compile(r"^\.subckt\s+(\S+)", re.IGNORECASE | re.MULTILINE)


def fail(message):
    print(f"kit_macro_cdl: {message}")
    sys.exit(2)


def main(argv):
    if len(argv) < 2:
        print(__doc__.strip())
        return 2
    source, target, names = argv[0], argv[1], argv[2:]
    try:
        with open(source, encoding="ascii") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as err:
        fail(f"{source}: cannot read: {err}")

    text = re.sub(r"^(R\S* +\S+ +\S+) +lvsres ", r"\1 res_metal1 ", text, flags=re.MULTILINE)
    if re.search(r"\slvsres(\s|$)", text, flags=re.IGNORECASE | re.MULTILINE):
        fail(f"{source}: an lvsres device is left after the rename")
    before = {name.upper() for name in SUBCKT.findall(text)}
    text = CELL_PREFIX.sub("RM_IHPSG13_1P_", text)
    cells = {name.upper() for name in SUBCKT.findall(text)}
    if len(cells) != len(before):
        fail(f"{source}: two cells take the same name when the macro's prefix is dropped")

    for name in names:
        if name.upper() not in cells:
            fail(f"{source}: no cell {name} to flatten")
        if f"{name}_FLAT".upper() in cells:
            fail(f"{source}: {name}_FLAT is already a cell")
        pattern = re.compile(r"(?<![A-Za-z0-9_])" + re.escape(name) + r"(?![A-Za-z0-9_])", re.IGNORECASE)
        text = pattern.sub(f"{name}_FLAT", text)

    with open(target, "w", encoding="ascii") as handle:
        handle.write(text)
    print(f"kit_macro_cdl: {target}: {len(cells)} cells, {len(names)} renamed to be flattened")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
