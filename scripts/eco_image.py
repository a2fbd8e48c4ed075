import re

import pya

# MASTER SIZES
sizes = {}
for lef in lefs.split(","):
    macro = None
    with open(lef) as text:
        for line in text:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif macro and fields == ["END", macro]:
                macro = None

# SPARES AND DECAPS
with open(source) as text:
    design = text.read()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", design).group(1))
section = re.search(r"^COMPONENTS\b(.*?)^END COMPONENTS", design, re.S | re.M).group(1)
placement = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)\s*(\w+)")

spares, decaps = [], []
for name, master, x, y, orient in placement.findall(section):
    if name.startswith("spare_"):
        marks = spares
    elif master in ("sg13g2_decap_8", "sg13g2_decap_4"):
        marks = decaps
    else:
        continue
    if master not in sizes:
        raise RuntimeError("no LEF size for %s (%s)" % (master, name))
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    left, bottom = float(x) / units, float(y) / units
    marks.append((name, pya.DBox(left, bottom, left + cell_width, bottom + cell_height)))
if not spares:
    raise RuntimeError("no placed spare_ instance in " + source)

# LAYOUT
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.produce_routing = True
config.produce_special_routing = False
config.produce_obstructions = True
config.produce_pins = True
config.read_lef_with_def = False
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()
base_layers = list(layout.layer_indexes())

window = globals().get("window")
decap_layer = layout.layer(pya.LayerInfo("ECO_DECAP"))
spare_layer = layout.layer(pya.LayerInfo("ECO_SPARE"))
group_layer = layout.layer(pya.LayerInfo("ECO_GROUP"))
for name, box in decaps:
    top.shapes(decap_layer).insert(box)
for name, box in spares:
    top.shapes(spare_layer).insert(box)

# Each group is framed about ten pixels out, because single spare cells are
# only a pixel or two high in the whole-die view of the top level.
groups = {}
for name, box in spares:
    group = "_".join(name.split("_")[:3])
    groups[group] = groups.get(group, pya.DBox()) + box
if not window:
    die = top.dbbox()
    margin = 10 * max(die.width() / int(width), die.height() / int(height))
    for box in groups.values():
        top.shapes(group_layer).insert(box.enlarged(margin, margin))

# STYLES
styles = {
    "OUTLINE": (0x909090 if window else 0xc8c8c8, 1),
    "Metal1": (0xa8b8d0, 1),
    "Metal4": (0xa0a0a0, 1),
    "PLACEMENT_BLK": (0xd0a0a0, 9),
}
wires = {}
if globals().get("routed") == "1":
    wires = {
        "Metal2": (0xb8dcc0, 1),
        "Metal3": (0xecc0c0, 1),
        "Metal5": (0xf0dcb0, 1),
        "TopMetal1": (0xd4c4ec, 1),
    }

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer_index, color, pattern, frame=None, line_width=1):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = index
    properties.fill_color = color
    properties.frame_color = color if frame is None else frame
    properties.dither_pattern = pattern
    properties.width = line_width
    properties.transparent = pattern != 0
    view.insert_layer(view.end_layers(), properties)


for layer_index in base_layers:
    base, _, purpose = layout.get_info(layer_index).name.partition(".")
    style = wires.get(base) if purpose == "" else None
    if style is None and base in styles and base not in wires and purpose != "LABEL":
        style = styles[base]
    if style:
        show(layer_index, *style)

# MARKS
if window:
    show(decap_layer, 0x8cd88c, 0, 0x50a050)
    show(spare_layer, 0xf03030, 0, 0x600000, 2)
else:
    show(decap_layer, 0x8cd88c, 0)
    show(spare_layer, 0xe00000, 0)
    show(group_layer, 0xe00000, 1, 0xe00000, 2)

# PICTURE
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.resize(int(width), int(height))
if window:
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.save_image(out, int(width), int(height))
print("%s: %d spare cells in %d groups, %d decaps" % (out, len(spares), len(groups), len(decaps)))
