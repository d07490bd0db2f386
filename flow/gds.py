import os
import sys

import klayout.db as db

# INPUTS
# The routed DEF, the GDS to write, and the platform's technology with its layer map.
def_file = os.path.abspath(def_file)
out_file = os.path.abspath(out_file)
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
top_name = "chervil_ctp"

srams = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
         "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
lefs = [os.path.join(platform, "lef", name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{name}.lef") for name in srams]
lefs.append(os.path.join(project, "views", "tpmon", "tpmon.lef"))
libraries = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
             os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
             os.path.join(platform, "gds", "bondpad_70x70.gds")]
libraries += [os.path.join(kit, "sg13g2_sram", "gds", f"{name}.gds") for name in srams]

# DEF WITH ITS LEF
# Cells are read as empty placeholders (FOREIGN), so that the libraries' layouts fill them
# below. LEF paths are given in full, since the technology would look for them beside the DEF.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {def_file} holds no cell {top_name}")

# CELL LAYOUTS
# A cell that is already filled keeps its first layout, and the placeholders take the
# libraries' layouts.
library_options = db.LoadLayoutOptions()
library_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for library in libraries:
    layout.read(library, library_options)

# Only the design's cells stay, and only layers with a GDS number.
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()
for index in list(layout.layer_indexes()):
    if layout.get_info(index).layer < 0:
        layout.delete_layer(index)

empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
print(f"gds: {top.child_cells()} cells, empty: {', '.join(empty) or 'none'}")

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(out_file, options)
print(f"gds: wrote {out_file}")
