# Layout picture

import pya

UNITS = [
    ("u_neighbor_store", "#4c72b0"),
    ("u_gradient", "#dd8452"),
    ("u_predictor", "#55a868"),
    ("u_satd", "#c44e52"),
    ("u_rank", "#8172b3"),
    ("u_candidates", "#937860"),
    ("u_sequencer", "#da8bc3"),
    ("u_regs", "#ccb974"),
]
OTHER = "#b0b0b0"
MACRO = "#303030"

# Build a layout with one layer for each group
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("timd")
layers = {}
for index, (name, color) in enumerate(UNITS + [("other", OTHER), ("macro", MACRO), ("die", "#000000")]):
    layers[name] = (layout.layer(index + 1, 0), color)

# Read the boxes written by layout_dump.tcl
with open(boxes_path) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            x0, y0, x1, y1 = (float(v) for v in fields[1:5])
            top.shapes(layers["die"][0]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.4))
            continue
        kind, name = fields[0], fields[1]
        box = pya.DBox(*(float(v) for v in fields[2:6]))
        if kind == "macro":
            group = "macro"
        elif kind == "other":
            continue
        else:
            group = next((unit for unit, _ in UNITS if name.startswith(unit + ".")), "other")
        top.shapes(layers[group][0]).insert(box)

# Draw every group in its color
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "timd"
for name, (layer, color) in layers.items():
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out_path, int(width), int(height))
print("wrote %s" % out_path)
