# ===========================================================================
# layout_image.py : small PNG of a top DEF, with an optional heat map
# ===========================================================================

# klayout -zz -r flow/top/layout_image.py -rd def=FILE -rd lefs="A B" -rd png=FILE
#   (LEF paths absolute: KLayout reads relative ones from the DEF's folder)
#   [-rd heatmap=CSV] [-rd width=PIXELS] [-rd clock_nets=GLOB]
# With clock_nets, the routed wires of the nets whose names match are drawn
# over the outlines, M6 in red, M7 in orange and lower layers in black, at
# a width that shows at this scale (clock_width um, 1.5 by default).

import csv
import fnmatch
import pya

width = int(globals().get("width", "1200"))

# ---------------------------------------------------------------------------
# Layout: cell outlines only
# ---------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
lefdef.cell_outline_layer = "OUTLINE (100/0)"
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_via_geometry = False
lefdef.produce_routing = False
lefdef.produce_pins = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_labels = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Macros and the die outline get layers of their own
outline_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        target = die_layer
    elif cell.dbbox().width() > 10.0:
        target = macro_layer
    else:
        continue
    cell.shapes(target).insert(cell.shapes(outline_layer))
    cell.shapes(outline_layer).clear()

# ---------------------------------------------------------------------------
# Congestion bins from the heat map dump
# ---------------------------------------------------------------------------

# Five bands of routing use in percent, green to red, the last one overflow
bands = [(0, 0x2e7d32), (50, 0x9e9d24), (70, 0xf9a825), (85, 0xef6c00), (100, 0xc62828)]
band_layers = []
if "heatmap" in globals():
    band_layers = [layout.layer(200 + index, 0) for index in range(len(bands))]
    with open(heatmap) as stream:
        for row in csv.DictReader(stream):
            value = float(row["value"])
            if value <= 0:
                continue
            band = max(index for index, (low, colour) in enumerate(bands) if value >= low)
            box = pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
            top.shapes(band_layers[band]).insert(box)

# ---------------------------------------------------------------------------
# Routed wires of the named clock nets
# ---------------------------------------------------------------------------


def def_net_wires(path, pattern):
    """(net, layer, [(x, y), ...]) for each routed wire of the nets whose
    names match pattern, in um, read from the DEF's NETS section"""
    units = None
    wires = []
    in_nets = False
    net = None
    with open(path) as stream:
        text_lines = iter(stream)
        for line in text_lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "NETS":
                in_nets = True
            elif in_nets and words[:2] == ["END", "NETS"]:
                break
            elif in_nets and words[0] == "-":
                name = words[1].replace("\\", "")
                net = name if fnmatch.fnmatchcase(name, pattern) else None
            if not (in_nets and net):
                continue
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    layer = words[index + 1]
                    points = []
                    position = index + 2
                    while position < len(words) and words[position] not in ("NEW", ";", "+"):
                        if words[position] in ("RECT", "VIRTUAL"):
                            # A patch or a virtual joint, no wire: skip its box
                            position = words.index(")", position) + 1
                            continue
                        if words[position] == "(":
                            end = words.index(")", position)
                            x, y = words[position + 1], words[position + 2]
                            last = points[-1] if points else (None, None)
                            points.append((last[0] if x == "*" else float(x),
                                           last[1] if y == "*" else float(y)))
                            position = end + 1
                        else:
                            position += 1
                    if len(points) >= 2:
                        wires.append((net, layer, points))
    if units is None:
        raise SystemExit("layout_image: no UNITS DISTANCE MICRONS in %s" % path)
    return [(name, layer, [(x / units, y / units) for x, y in points])
            for name, layer, points in wires]


clock_layers = {}
if "clock_nets" in globals():
    clock_width = float(globals().get("clock_width", "1.5"))
    wires = def_net_wires(globals()["def"], clock_nets)
    if not wires:
        print("layout_image: no routed wire on a net matching %s" % clock_nets)
    for name, layer, points in wires:
        key = layer if layer in ("M6", "M7") else "low"
        if key not in clock_layers:
            clock_layers[key] = layout.layer(300 + len(clock_layers), 0)
        path = pya.DPath([pya.DPoint(x, y) for x, y in points], clock_width)
        top.shapes(clock_layers[key]).insert(path)
    print("layout_image: %d wires of the nets matching %s" % (len(wires), clock_nets))

# ---------------------------------------------------------------------------
# View
# ---------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()


def add_layer(source, frame, fill, pattern=0):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)


pale = bool(band_layers)
add_layer("102/0@1", 0x404040, 0xffffff, 1)
add_layer("100/0@1", 0xb0b0b0 if pale else 0x5c6bc0, 0xe0e0e0 if pale else 0x9fa8da)
add_layer("101/0@1", 0x808080 if pale else 0x37474f, 0xf0f0f0 if pale else 0xcfd8dc)
for index, (low, colour) in enumerate(bands[:len(band_layers)]):
    add_layer("%d/0@1" % (200 + index), colour, colour)
clock_colours = {"low": 0x000000, "M6": 0xd50000, "M7": 0xff9100}
for key in ("low", "M6", "M7"):
    if key in clock_layers:
        number = layout.get_info(clock_layers[key]).layer
        add_layer("%d/0@1" % number, clock_colours[key], clock_colours[key])

view.max_hier()
box = top.dbbox()
view.zoom_box(box)
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
