# ============================================================================
# stream_gds.py : final DEF to GDS with the kit's cells
# ============================================================================

import os
import re
import sys

import klayout.db as db

# The SRAM views have no layout, so their instances stay as empty cells and
# sign-off treats them as black boxes.
ALLOWED_EMPTY = re.compile(r"fake(ram|regfile).*")

if len(sys.argv) != 4:
    sys.exit("usage: stream_gds.py DEF GDS TOP")
def_path, gds_path, top_name = sys.argv[1:]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x34.lef",
    "fakeregfile_128x64.lef",
)]
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("L", "R", "SL")]

# ----------------------------------------------------------------------------
# Read the DEF with the platform's layer map
# ----------------------------------------------------------------------------
# LEF paths are given in full. The technology file counts relative paths
# from the DEF's folder, and a LEF that is not found costs the signal vias
# with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream_gds: no cell {top_name} in {def_path}")

# Cell bodies come from the kit's GDS, so the LEF abstracts are emptied first.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# ----------------------------------------------------------------------------
# Keep the design's tree only
# ----------------------------------------------------------------------------
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.name != top_name:
        if ALLOWED_EMPTY.match(cell.name):
            print(f"stream_gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream_gds: ERROR {cell.name} has no layout")
            errors += 1
if errors:
    sys.exit(f"stream_gds: {errors} cells without layout")

output.write(gds_path)
print(f"stream_gds: wrote {gds_path} with {output.cells()} cells")
