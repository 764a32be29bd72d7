# pictures of the IR analysis: bump map, drop map of one rail, landing of one bump
# klayout -zz -r scripts/ir_pictures.py -rd kind=bumps -rd outlines_csv=CSV -rd sources_toml=TOML -rd pad=UM
#     -rd out=PNG -rd width=PIXELS
# klayout -zz -r scripts/ir_pictures.py -rd kind=drop -rd outlines_csv=CSV -rd voltages_csv=CSV -rd net=NET
#     -rd step_um=UM -rd band_mv=MV -rd turn=0|1 -rd out=PNG -rd width=PIXELS
# klayout -zz -r scripts/ir_pictures.py -rd kind=landing -rd landing_csv=CSV -rd pad=UM -rd out=PNG -rd width=PIXELS

import csv
import math
import re

import pya

DBU = 0.001
SUPPLY = 0.7
BAND_COLOURS = [0x313695, 0x4575B4, 0x74ADD1, 0xABD9E9, 0xFEE090, 0xFDAE61, 0xF46D43, 0xD73027, 0xA50026]


def make_view(layout):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "0")
    view.set_config("text-font", "0")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    return view


def add_layer(view, layout, number, fill, frame=None, pattern=0, width=1):
    index = layout.layer(number, 0)
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return index


def box(x0, y0, x1, y1, turned):
    # north to the left, as the project's layout pictures are drawn
    if turned:
        x0, y0, x1, y1 = -y1, x0, -y0, x1
    return pya.Box(round(x0 / DBU), round(y0 / DBU), round(x1 / DBU), round(y1 / DBU))


def read_outlines(path):
    with open(path) as source:
        return list(csv.DictReader(source))


def draw_outlines(cell, view, layout, outlines, turned, fills=None):
    die = add_layer(view, layout, 100, 0x000000, pattern=1, width=1)
    frame = add_layer(view, layout, 101, 0x606060, pattern=1, width=1)
    for row in outlines:
        shape = box(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), turned)
        cell.shapes(die if row["master"] == "die" else frame).insert(shape)


def save(view, layout, cell, out, pixels):
    view.active_cellview().cell = cell
    extent = cell.dbbox().enlarged(2.0, 2.0)
    view.zoom_box(extent)
    height = max(1, int(pixels * extent.height() / extent.width()))
    view.save_image(out, pixels, height)


def legend(cell, view, layout, labels, colours, x, y, size, pitch):
    for k, (label, colour) in enumerate(zip(labels, colours)):
        layer = add_layer(view, layout, 200 + k, colour)
        left = x + k * pitch
        cell.shapes(layer).insert(pya.Box(round(left / DBU), round(y / DBU), round((left + size) / DBU),
                                          round((y + size) / DBU)))
        cell.shapes(layer).insert(pya.Text(label, pya.Trans(round((left + size * 1.3) / DBU),
                                                             round((y + size * 0.2) / DBU))))


def bumps():
    layout = pya.Layout()
    layout.dbu = DBU
    cell = layout.create_cell("bumps")
    view = make_view(layout)
    outlines = read_outlines(outlines_csv)
    blocks = add_layer(view, layout, 102, 0xC8C8C8, pattern=0)
    for row in outlines:
        if row["master"] != "die":
            cell.shapes(blocks).insert(box(float(row["x0"]), float(row["y0"]), float(row["x1"]),
                                           float(row["y1"]), True))
    draw_outlines(cell, view, layout, outlines, True)

    # one line of the sources file is one bump
    layers = {"VDD": add_layer(view, layout, 110, 0xD73027), "VSS": add_layer(view, layout, 111, 0x4575B4)}
    net = None
    with open(sources_toml) as source:
        for line in source:
            match = re.match(r"sources\.(\w+) = ", line)
            if match:
                net = match.group(1)
            points = [(float(x), float(y)) for x, y in re.findall(r'\["M\d", ([-0-9.]+), ([-0-9.]+)\]', line)]
            if points and net in layers:
                x = sum(point[0] for point in points) / len(points)
                y = sum(point[1] for point in points) / len(points)
                half = float(pad) / 2
                cell.shapes(layers[net]).insert(box(x - half, y - half, x + half, y + half, True))
    extent = cell.dbbox()
    legend(cell, view, layout, ["VDD bump", "VSS bump", "tile or macro"], [0xD73027, 0x4575B4, 0xC8C8C8],
           extent.left, extent.bottom - 30.0, 12.0, extent.width() * 130 / int(width))
    save(view, layout, cell, out, int(width))


def drop():
    layout = pya.Layout()
    layout.dbu = DBU
    cell = layout.create_cell("drop")
    view = make_view(layout)
    outlines = read_outlines(outlines_csv)
    ideal = SUPPLY if net == "VDD" else 0.0
    turned = turn == "1"
    step = float(step_um)

    # worst drop in each bin, and at each block's pins
    worst = {}
    blocks = {}
    names = {row["name"] for row in outlines if row["master"] != "die"}
    with open(voltages_csv) as source:
        reader = csv.reader(source)
        next(reader)
        for name, terminal, layer, x, y, volts in reader:
            value = abs(float(volts) - ideal) * 1e3
            plain = name.replace("\\", "")
            if plain in names:
                blocks[plain] = max(blocks.get(plain, 0.0), value)
                continue
            key = (int(float(x) // step), int(float(y) // step))
            if value > worst.get(key, -1.0):
                worst[key] = value
    top = max(list(worst.values()) + list(blocks.values()))
    band = float(band_mv)
    bands = max(1, math.ceil(top / band))
    colours = [BAND_COLOURS[round(k * (len(BAND_COLOURS) - 1) / max(1, bands - 1))] for k in range(bands)]
    layers = [add_layer(view, layout, 10 + k, colour) for k, colour in enumerate(colours)]

    def layer_of(value):
        return layers[min(bands - 1, int(value // band))]

    for row in outlines:
        if row["name"] in blocks:
            cell.shapes(layer_of(blocks[row["name"]])).insert(
                box(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), turned))
    for (column, row), value in worst.items():
        cell.shapes(layer_of(value)).insert(
            box(column * step, row * step, (column + 1) * step, (row + 1) * step, turned))
    draw_outlines(cell, view, layout, outlines, turned)

    labels = ["%.1f-%.1f mV" % (k * band, (k + 1) * band) for k in range(bands)]
    extent = cell.dbbox()
    size = extent.width() * 12 / int(width)
    legend(cell, view, layout, labels, colours, extent.left, extent.bottom - 3 * size, size,
           extent.width() * 120 / int(width))
    save(view, layout, cell, out, int(width))


def landing():
    layout = pya.Layout()
    layout.dbu = DBU
    cell = layout.create_cell("landing")
    view = make_view(layout)
    styles = {
        ("VDD", "M7"): (0xF4C0B0, 0), ("VSS", "M7"): (0xB0C8E8, 0),
        ("VDD", "M8"): (0xF46D43, 0), ("VSS", "M8"): (0x74ADD1, 0),
        ("VDD", "M9"): (0xA50026, 0), ("VSS", "M9"): (0x313695, 0),
        ("VDD", "V8"): (0x000000, 0), ("VSS", "V8"): (0x000000, 0),
    }
    layers = {}
    for number, (key, (colour, pattern)) in enumerate(styles.items()):
        layers[key] = add_layer(view, layout, 20 + number, colour, pattern=pattern)
    pad_layer = add_layer(view, layout, 60, 0x000000, frame=0x000000, pattern=1, width=2)
    with open(landing_csv) as source:
        for row in csv.DictReader(source):
            x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            if row["net"] == "bump":
                half = float(pad) / 2
                cell.shapes(pad_layer).insert(box(x0 - half, y0 - half, x0 + half, y0 + half, False))
                continue
            key = (row["net"], row["layer"])
            if key in layers:
                cell.shapes(layers[key]).insert(box(x0, y0, x1, y1, False))
    extent = cell.dbbox()
    legend(cell, view, layout, ["VDD M9", "VDD M8", "VSS M8", "M7", "V8"],
           [0xA50026, 0xF46D43, 0x74ADD1, 0xF4C0B0, 0x000000], extent.left, extent.bottom - 4.0, 1.5,
           extent.width() * 95 / int(width))
    save(view, layout, cell, out, int(width))


{"bumps": bumps, "drop": drop, "landing": landing}[kind]()
