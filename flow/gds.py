import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# LAYOUT FROM DEF
# The technology's map file puts wires on datatype 0, pins on 2 and their labels on 25, which is what the kit's
# decks read, so no pin layer needs copying.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
                    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in macros]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != top_name:
    sys.exit("top cell is %s, not %s" % (top.name, top_name))

# CELL LAYOUTS
# The cells that the DEF brought in hold only their LEF views: they are emptied and filled from the kit's GDS,
# which the reader merges by cell name. Vias made for the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
sources = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + \
          [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in macros]
for source in sources:
    layout.read(source)

empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)[:20]))
extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for name in extra:
    layout.delete_cell(layout.cell(name).cell_index())

layout.write(gds_file)
print("wrote %s with %d cells" % (gds_file, layout.cells()))
