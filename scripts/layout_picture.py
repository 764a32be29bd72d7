# picture of a placed or routed level from its DEF, turned so that north is on the left
# klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd lefs="LEF ..." -rd out=PNG -rd width=PIXELS
#   [-rd box="X1 Y1 X2 Y2"], a region in microns of the DEF before the turn

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_fills = False
# segments take every macro from its lef, else the tile and the standard cells load as empty ghost cells
if "box" in globals():
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.net_property_name = "net"

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# segment cells by kind
if "box" in globals():
    macros = {}
    for lef in lefs.split():
        name = None
        for line in open(lef):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"] and not macros[name]["class"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None

    blocks = sorted(name for name, macro in macros.items() if macro["class"].startswith("BLOCK"))
    kinds = ["physical", "standard"] + blocks
    layers = {kind: layout.layer(pya.LayerInfo(kind)) for kind in kinds}
    segment = pya.DBox(*[float(value) for value in box.split()])
    for instance in top.each_overlapping_inst(segment):
        macro = macros.get(instance.cell.name)
        if macro is None:
            continue
        if macro["class"].startswith("BLOCK"):
            kind = instance.cell.name
        elif macro["class"] in ("CORE SPACER", "CORE WELLTAP"):
            kind = "physical"
        else:
            kind = "standard"
        top.shapes(layers[kind]).insert(instance.dcplx_trans * pya.DBox(0, 0, *macro["size"]))

    # segment clock wiring
    clock_nets = set()
    in_nets = False
    for line in open(globals()["def"]):
        if line.startswith("NETS"):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets and line.lstrip().startswith("- "):
            net = line.split()[1]
        if in_nets and "USE CLOCK" in line:
            clock_nets.update({net, net.replace("\\", "")})

    layers["clock"] = layout.layer(pya.LayerInfo("clock"))
    for layer in layout.layer_indexes():
        name = layout.get_info(layer).name
        if name[:1] == "M" and name[1:].isdigit():
            for shape in top.shapes(layer).each_overlapping(segment):
                if shape.property("net") in clock_nets:
                    top.shapes(layers["clock"]).insert(shape)

top.transform(pya.Trans(pya.Trans.R90))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)

if "box" in globals():
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.max_hier_levels = 1
    view.clear_layers()
    block_colours = ["#f4a261", "#8ccf8c", "#b9a8e0", "#e08c8c"]
    styles = [("physical", "#ececec", "#ececec", 0), ("standard", "#6baed6", "#6baed6", 0)]
    styles += [(name, block_colours[number % len(block_colours)], "#404040", 2) for number, name in enumerate(blocks)]
    styles += [("clock", "#b2182b", "#b2182b", 2)]
    for name, fill, frame, frame_width in styles:
        properties = pya.LayerPropertiesNode()
        properties.source_layer_index = layers[name]
        properties.source_cellview = index
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.width = frame_width
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    region = segment.transformed(pya.DTrans(pya.DTrans.R90))
else:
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
    region = top.dbbox()

view.zoom_box(region)
pixels = int(width)
height = max(1, int(pixels * region.height() / region.width()))
view.save_image(out, pixels, height)
