# Layout picture from layout boxes

import os
import pya

boxes = os.environ["BOXES"]
picture = os.environ["PICTURE"]
width = int(os.environ.get("PICTURE_WIDTH", "400"))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spm")
numbers = {}
counts = {}

# Boxes into one layer a unit
def layer_of(key):
    if key not in numbers:
        numbers[key] = len(numbers) + 1
        layout.layer(numbers[key], 0)
    return layout.layer(numbers[key], 0)

extent = None
for line in open(boxes):
    kind, group, *corners = line.split()
    x1, y1, x2, y2 = map(int, corners)
    key = "cell:" + group if kind == "cell" else kind
    if kind == "cell":
        counts[group] = counts.get(group, 0) + 1
    if kind == "die":
        extent = (x2 - x1, y2 - y1)
    top.shapes(layer_of(key)).insert(pya.Box(x1, y1, x2, y2))
if extent is None:
    raise SystemExit("layout picture: no die in " + boxes)
oasis = picture.rsplit(".", 1)[0] + ".oas"
layout.write(oasis)

# Colours, the largest units first
palette = [0xe41a1c, 0x377eb8, 0x4daf4a, 0x984ea3, 0xff7f00, 0xa65628, 0xf781bf, 0x17becf,
           0xbcbd22, 0x1b9e77, 0xd95f02, 0x7570b3, 0x66a61e, 0xe6ab02, 0x000000, 0x666666]
units = sorted((g for g in counts if g != "logic"), key=lambda g: -counts[g])
style = {"die": (0x000000, False), "macro": (0x8090c0, True), "cell:logic": (0xdddddd, True)}
for index, unit in enumerate(units):
    style["cell:" + unit] = (palette[index % len(palette)], True)

# Render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(oasis, False)
view.clear_layers()
for key in ["die", "cell:logic"] + ["cell:" + unit for unit in reversed(units)] + ["macro"]:
    if key not in numbers:
        continue
    color, filled = style[key]
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % numbers[key]
    node.fill_color = color
    node.frame_color = 0x303060 if key == "macro" else color
    node.dither_pattern = 0 if filled else 1
    node.name = key
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, int(width * extent[1] / extent[0]))
os.remove(oasis)

# Legend
for index, unit in enumerate(units):
    print("layout picture: %-18s %6d cells  #%06x" % (unit, counts[unit], palette[index % len(palette)]))
print("layout picture: written " + picture)
