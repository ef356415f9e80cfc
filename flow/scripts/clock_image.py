import sys

import pya

dump, image, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")

# one layer for each kind, and six for the sinks' arrival, early to late
kinds = {
    "macro": ("#c8c8c8", 0),
    "buffer": ("#1f4e9c", 1),
    "gate": ("#7a2a9c", 2),
    "delay": ("#e08a00", 3),
}
arrival_colors = ["#2166ac", "#67a9cf", "#a6dba0", "#fddb6d", "#ef8a62", "#b2182b"]
layers = {}
for name, (color, number) in kinds.items():
    layers[name] = (layout.layer(number, 0), color)
for index, color in enumerate(arrival_colors):
    layers[f"sink{index}"] = (layout.layer(10 + index, 0), color)

records = [line.split() for line in open(dump) if line.strip()]
arrivals = [float(fields[5]) for fields in records if fields[0] == "sink"]
if not arrivals:
    sys.exit("no clock sink in the dump")
low, high = min(arrivals), max(arrivals)


def point(x, y):
    return pya.Point(round(float(x) * 1000), round(float(y) * 1000))


for fields in records:
    kind = fields[0]
    if kind == "die":
        continue
    if kind == "macro":
        box = pya.Box(point(fields[1], fields[2]), point(fields[3], fields[4]))
        top.shapes(layers["macro"][0]).insert(box)
    elif kind == "sink":
        bucket = min(5, int((float(fields[5]) - low) / max(high - low, 1e-9) * 6))
        top.shapes(layers[f"sink{bucket}"][0]).insert(pya.Path([point(*fields[1:3]), point(*fields[3:5])], 40))
        top.shapes(layers[f"sink{bucket}"][0]).insert(pya.Box(point(*fields[3:5]), point(*fields[3:5])).enlarged(250))
    else:
        top.shapes(layers[kind][0]).insert(pya.Path([point(*fields[1:3]), point(*fields[3:5])], 150))
        top.shapes(layers[kind][0]).insert(pya.Box(point(*fields[3:5]), point(*fields[3:5])).enlarged(400))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "clock_tree"
for name, (layer, color) in layers.items():
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    value = int(color[1:], 16)
    node.fill_color = value
    node.frame_color = value
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image, width, height)
print(f"clock image: {len(arrivals)} sinks from {low:.1f} to {high:.1f} ps")
