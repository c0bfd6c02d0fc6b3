"""GDS of a routed DEF, with the platform's cell layouts merged in by KLayout."""
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1:3]

# Technology and LEF views
# The technology file names its LEF relative to the DEF's folder, and a DEF
# read from anywhere else loses its vias with only a warning, so every LEF is
# given here by its full path. Macros are read from their LEF, because the
# SRAM's LEF names a foreign cell that the platform has no layout for.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_2048x39.lef",
    )
]
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts
# Each standard cell's LEF view is replaced by its drawn layout.
replaced = set()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    library = db.Layout()
    library.read(os.path.join(platform, "gds", name))
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used if "_ASAP7_75t_" in name and name not in replaced)
if missing:
    sys.exit(f"no layout for {len(missing)} cells, among them {', '.join(missing[:5])}")

# SRAMs
# The SRAM cell is left empty for the memory's own layout at integration. Its
# LEF pins are 24 nm long and stop 24 nm short of its supply rails, so the
# streamed abstract breaks the deck's M4 width and spacing rules, and any metal
# in the cell makes sign-off check it as a layout instead of a black box.
sram = layout.cell("fakeram7_2048x39")
if sram is None:
    sys.exit("the DEF places no fakeram7_2048x39")
sram.clear()

vias = sum(1 for name in used if name.startswith("VIA") or "via" in name.lower())
if vias == 0:
    sys.exit("the DEF gave no via cells, so its LEF views were not found")

# The library and cell records get no write time, so that a rebuild gives
# the same bytes.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"wrote {gds_file}: {len(replaced)} cell layouts, {len(used)} cells under {top.name}")
