# The GDS of a level: its routed DEF, read with the platform's layer map, with every cell's
# layout in place of its LEF view. Run by KLayout with -rd def_file, gds_file and block_gds
# (the GDS files of hardened blocks, space-separated, maybe empty).

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# Layouts of the cells: both flavours of the kit's cells, then the blocks
cell_gds = [os.path.join(gds_dir, name) for name in
            ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")]
cell_gds += block_gds.split()

# The LEF views that the DEF names: technology, cells, the SRAM and the blocks' abstracts
lef_files = [os.path.join(lef_dir, name) for name in
             ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
              "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef")]
for gds in block_gds.split():
    folder = os.path.dirname(os.path.abspath(gds))
    lef_files.append(os.path.join(folder, "views", os.path.basename(folder) + ".lef"))

# The platform's technology gives the layer map. Its LEF paths count from the DEF's folder,
# so they are replaced by absolute ones, or the vias would be lost without an error.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False

libraries = []
for gds in cell_gds:
    library = pya.Layout()
    library.read(gds)
    libraries.append(library)
config.macro_layouts = libraries
options.lefdef_config = config

# KLayout ends with 0 on sys.exit with a message alone, so each failure prints and exits with 1
def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    fail(f"{len(top)} top cells after reading {def_file}")
top = top[0]

# Every cell under the top must have a layout, but the SRAM, which the kit ships without one
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if not cell.name.startswith("fakeram7_"):
            empty.append(cell.name)
if empty:
    fail(f"no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

# Written without time stamps, so that a rebuild gives the same bytes and the top's check of
# hierarchy levels still finds the tile GDS that the tile's own sign-off judged
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"merge_gds: {gds_file} with top cell {top.name}, {len(list(top.each_child_cell()))} cells below it")
