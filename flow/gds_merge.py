import os
import re
import sys

import klayout.db as db

layout_def, out_gds = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top = "bsc"

# LAYERS
# The platform's technology file maps LEF and DEF layers to GDS layers, and is read here for that alone.
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as stream:
    technology = stream.read()
lefdef = technology[technology.index("<lefdef>"):technology.index("</lefdef>")]
layer_map = re.search(r"<layer-map>layer_map\((.*)\)</layer-map>", lefdef).group(1)
entries = [entry.strip("'") for entry in layer_map.split("';'")]

# DEF
srams = ("fakeram_256x128", "fakeram7_256x32")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    *(f"{sram}.lef" for sram in srams),
)]
config.layer_map = db.LayerMap.from_string("\n".join(entries))
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.dbu = 0.00025
layout = db.Layout()
layout.dbu = 0.00025
layout.read(layout_def, options)

# CELLS
# The cell GDS replaces the abstracts that came from LEF.
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for flavor in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"), cell_options)

# SRAMS
# The kit has no layout for its SRAMs, so their cells are left empty and stand as black boxes. Their
# LEF pins must not be streamed as metal, because many signal pins stop 24 nm short of a supply pin on
# M4, which breaks the 40 nm of rule M4.S.2 where a drawn macro would not.
for sram in srams:
    layout.cell(sram).clear()

# OUTPUT
save = db.SaveLayoutOptions()
save.select_cell(layout.cell(top).cell_index())
layout.write(out_gds, save)
print(f"wrote {out_gds}: {layout.cell(top).child_instances()} instances in {top}")
