# clock network of the top drawn on its floorplan from a DEF, turned so that north is on the left
# klayout -zz -r scripts/clock_picture.py -rd def=DEF -rd out=PNG -rd width=PIXELS [-rd lefs="LEF ..."]
#   [-rd box="X1 Y1 X2 Y2"], a region in microns of the DEF before the turn

import os
import re

import pya

kit = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef/fakeram7_256x256.lef"
lef_files = globals().get("lefs", kit + " build/sds_tile/views/sds_tile.lef").split()
pixels = int(width)

# block sizes and pin centres
sizes = {}
pin_centres = {}
for path in lef_files:
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        elif words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif words[0] == "RECT" and pin and (macro, pin) not in pin_centres:
            x1, y1, x2, y2 = (float(value) for value in words[-5:-1])
            pin_centres[(macro, pin)] = ((x1 + x2) / 2, (y1 + y2) / 2)

# components, ports and clock nets
place = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
connection = re.compile(r"\( (\S+) (\S+) \)")
components = {}
ports = {}
nets = []
section = None
for line in open(globals()["def"]):
    text = line.strip()
    first = text.split(" ", 1)[0]
    match = place.search(text) if section in ("COMPONENTS", "PINS") else None
    if first in ("COMPONENTS", "PINS", "NETS"):
        section = first
    elif first == "END":
        section = None
    elif first == "UNITS":
        scale = float(text.split()[3])
    elif first == "DIEAREA":
        die = [float(value) / scale for value in re.findall(r"-?\d+", text)]
    elif section == "COMPONENTS" and match:
        name, master = text.split()[1:3]
        components[name] = (master, int(match.group(1)) / scale, int(match.group(2)) / scale, match.group(3))
    elif section == "PINS":
        port = text.split()[1] if first == "-" else port
        if match:
            ports[port] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
    elif section == "NETS":
        if first == "-":
            pins = []
            header = True
            clock = False
        if header:
            pins += connection.findall(text.split("+", 1)[0])
            header = "+" not in text and not text.endswith(";")
        clock = clock or "+ USE CLOCK" in text
        if text.endswith(";") and (clock or ("PIN", "core_clk") in pins):
            nets.append(pins)


def position(instance, pin):
    if instance == "PIN":
        return ports[pin]
    master, x, y, orientation = components[instance]
    size_x, size_y = sizes.get(master, (0.0, 0.0))
    offset_x, offset_y = pin_centres.get((master, pin), (size_x / 2, size_y / 2))
    if orientation in ("S", "FN"):
        offset_x = size_x - offset_x
    if orientation in ("S", "FS"):
        offset_y = size_y - offset_y
    return x + offset_x, y + offset_y


# drawing
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock")
view = pya.LayoutView()
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("text-color", "#000000"), ("default-text-size", "0"), ("text-font", "0")]:
    view.set_config(key, value)
view.show_layout(layout, False)


def add_layer(number, fill, frame, pattern=0):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
    return layout.layer(number, 0)


# label, driver names, colour, line in pixels and marker frame
# Later layers are drawn over earlier ones, so the trunk goes last.
classes = [
    ("trunk and tile tree", r"core_clk$|clock_(root|trunk_\d+|split|quarter_\w+|pair_\d+|leaf_tile_\d+)$",
     0xD7301F, 4, 0x000000),
    ("top branch", r"clock_(top_leaf|mirror_|pad_)", 0x2171B5, 3, 0x000000),
    ("macro clocks", r"clock_macro_", 0x31A354, 2, 0x000000),
    ("tree builder", r"", 0xC4B8DA, 1, 0x6A51A3)]
outlines = add_layer(2, 0xA0A0A0, 0xA0A0A0, pattern=1)
lines = {k: add_layer(10 + k, classes[k][2], classes[k][2]) for k in (3, 2, 1, 0)}
markers = {k: add_layer(20 + k, classes[k][2], classes[k][4]) for k in (3, 2, 1, 0)}

region = pya.DBox(*die)
if "box" in globals():
    region = pya.DBox(*(float(value) for value in box.split()))
step = region.height() / pixels

# die, tiles and macros
top.shapes(outlines).insert(pya.DBox(*die))
for master, x, y, orientation in components.values():
    if master in ("sds_tile", "fakeram7_256x256") and master in sizes:
        top.shapes(outlines).insert(pya.DBox(x, y, x + sizes[master][0], y + sizes[master][1]))

# one line from the driver to every load
for pins in nets:
    drivers = [(instance, pin) for instance, pin in pins if instance == "PIN" or pin in ("Y", "GCLK")]
    if not drivers:
        continue
    instance, pin = drivers[0]
    name = pin if instance == "PIN" else instance
    kind = next(k for k, group in enumerate(classes) if re.match(group[1], name))
    start = pya.DPoint(*position(instance, pin))
    for load in pins:
        if load != drivers[0]:
            end = pya.DPoint(*position(*load))
            top.shapes(lines[kind]).insert(pya.DPath([start, end], classes[kind][3] * step))
    if instance != "PIN":
        top.shapes(markers[kind]).insert(pya.DBox(start, start).enlarged(2.5 * step, 2.5 * step))

# turn, then a legend under the picture
top.transform(pya.Trans(pya.Trans.R90))
region = region.transformed(pya.DTrans(pya.DTrans.R90))
legend_y = region.bottom - 14 * step
for k, group in enumerate(classes):
    left = region.left + (10 + 200 * k) * step
    top.shapes(lines[k]).insert(pya.DBox(left, legend_y, left + 10 * step, legend_y + 10 * step))
    top.shapes(lines[k]).insert(pya.DText(group[0], left + 14 * step, legend_y))
region = pya.DBox(region.left, legend_y - 4 * step, region.right, region.top)

view.active_cellview().cell = top
view.max_hier_levels = 1
view.zoom_box(region)
view.save_image(out, pixels, max(1, int(pixels * region.height() / region.width())))
