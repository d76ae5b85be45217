import os

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
rams = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")

# CELL LAYOUTS
# The kit's own layouts stand in for every macro of the DEF, cells and SRAMs
# alike, and no LEF geometry is drawn.
cell_files = [os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
cell_files += [os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", ram + ".gds") for ram in rams]
layouts = []
for path in cell_files:
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
config.lef_files += [os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", ram + ".lef") for ram in rams]
config.macro_resolution_mode = 2
config.macro_layouts = layouts
config.dbu = 0.001

# MERGE
merged = db.Layout()
merged.read(design_def, options)
tops = merged.top_cells()
if len(tops) != 1:
    raise SystemExit(f"expected one top cell, found {[cell.name for cell in tops]}")
tops[0].name = top

missing = [cell.name for cell in merged.each_cell() if cell.is_ghost_cell()]
if missing:
    raise SystemExit(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

merged.write(gds)
print(f"gds: {gds} from {design_def}, top cell {top}, {merged.cells()} cells")
