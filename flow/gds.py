import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))

options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]
config.read_lef_with_def = False
config.map_file = os.path.join(platform, "sg13g2.map")

layout = pya.Layout()
layout.read(def_file if "def_file" in globals() else globals()["def"], options)
top = layout.top_cell()
abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}

# the abstracts of cells and SRAMs give way to their drawn views
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in ("sg13g2_stdcell.gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"):
    layout.read(os.path.join(platform, "gds", name), merge)

missing = sorted(name for name in abstracts
                 if layout.cell(name) is not None and layout.cell(name).is_empty())
if missing:
    raise SystemExit(f"gds: no drawn view for {', '.join(missing[:10])}")
layout.write(out)
print(f"gds: {out} written with {len(abstracts)} cell views merged")
