# Stream the routed layout to GDS

import os
import re
import sys

import klayout.db as db

design = sys.argv[1]
def_file = sys.argv[2]
gds_file = sys.argv[3]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Read the DEF with the platform's layer map
# LEF paths are given in full, because the technology file would look for them beside the DEF.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, name)
    for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef",
        "fakeram7_64x256.lef",
    )
]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"stream: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(design)

# Empty every cell but the top and the vias, and take the cells from the kit
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    print(f"stream: merging {path}")
    layout.read(path)

# Keep the top and what it uses
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

# Only the SRAMs may stay empty, because the kit has no layout for them
errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        if re.match(r"fakeram", cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"stream: ERROR {cell.name} is not placed in {design}")
        errors += 1

output.write(gds_file)
print(f"stream: wrote {gds_file} with {output.cells()} cells")
sys.exit(1 if errors else 0)
