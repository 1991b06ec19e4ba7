import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1], sys.argv[2]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology file names its LEF relative to the flow's folder, so every view is given here by its full path.
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeram_256x64.lef",
    )
]
config.macro_layout_files = [
    os.path.join(platform, "gds", name)
    for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")
]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells without layout
# The SRAM macros have no drawn layout in the kit and keep their LEF pins only.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        missing.append(cell.name)
if missing:
    sys.exit("cells without layout: " + " ".join(sorted(missing)))

# The library and cell records get no dates, so two streams of one DEF are equal byte for byte.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"wrote {gds_file}: top {top.name}, {len(list(top.each_inst()))} instances")
