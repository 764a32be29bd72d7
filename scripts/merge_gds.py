# stream a routed level to GDS, with the kit's cell layouts merged in
# klayout -zz -r scripts/merge_gds.py -rd def=DEF -rd lefs="LEF ..." -rd cells="GDS ..." -rd tech=LYT -rd out=GDS [-rd empty="CELL ..."]

import sys
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

# cell layouts from the kit's GDS, never the LEF's abstracts
libraries = []
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# every placed cell but the named black boxes must have come with shapes
allowed = set(globals().get("empty", "").split())
missing = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).bbox().empty() and layout.cell(index).name not in allowed
)
if missing:
    print("merge_gds: cells without a layout: " + " ".join(missing[:20]))
    sys.exit(1)

# no timestamps, so that the same database always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"merge_gds: {top.name} with {len(list(top.called_cells()))} cells written to {out}")
