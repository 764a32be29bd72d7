# picture of a placed or routed level from its DEF, turned so that north is on the left
# klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd lefs="LEF ..." -rd out=PNG -rd width=PIXELS

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_fills = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
top.transform(pya.Trans(pya.Trans.R90))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.max_hier_levels = 2
view.add_missing_layers()

shown = {"M2", "M4", "M5", "M7"}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    name = info.name if info is not None else ""
    keep = any(name.startswith(prefix) for prefix in shown) and "PIN" not in name
    layer.visible = keep or name == "" or name.startswith("OUTLINE") or name.startswith("PR_bndry")
    iterator.next()

box = top.dbbox()
view.zoom_box(box)
pixels = int(width)
height = max(1, int(pixels * box.height() / box.width()))
view.save_image(out, pixels, height)
