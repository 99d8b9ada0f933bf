import os
import pya

views = {"lef": [], "gds": [], "tech": []}
with open(os.path.join(os.path.dirname(def_file), "final_views.txt")) as listing:
    for line in listing:
        kind, path = line.split()
        views[kind].append(path)

# The technology's reader options carry the layer map. Its LEF list counts from the DEF's folder,
# so the LEFs are given with full paths. Every macro takes its layout from the GDS files, also the
# memory, whose LEF names no FOREIGN cell and would else be drawn from its pins and obstructions.
technology = pya.Technology()
technology.load(views["tech"][0])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = views["lef"]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = views["gds"]
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cells()
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
print("gds: top cells", [cell.name for cell in top], "ghost cells", missing)
if len(top) != 1 or missing:
    raise SystemExit("gds: the merged layout is incomplete")
layout.write(gds_file)
print("gds: wrote", gds_file)
