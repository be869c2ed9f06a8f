import sys
import klayout.db as db
import klayout.lay as lay

colors = {
    "die": 0x808080, "macro": 0x404040, "blockage": 0xe08020, "pin": 0xd00000,
    "u_rdctl": 0xd02090, "u_gmp": 0x2060e0, "u_cm": 0x10a0a0, "u_store": 0xe02020,
    "u_passthru": 0x20a020, "u_apb": 0x9050d0, "u_map_core": 0x9050d0,
    "u_ptr": 0xc09000, "u_extract": 0xe0a040, "u_wrctl": 0x806000, "other": 0xa0a0a0,
}
boxes_path, image_path = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pim")
layers = {}
for line in open(boxes_path):
    kind, group, x0, y0, x1, y1 = line.split()
    key = group if kind == "cell" else kind
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0, key)
    top.shapes(layers[key]).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for key, index in layers.items():
    props = lay.LayerPropertiesNode()
    props.source_layer_index = index
    props.fill_color = colors[key]
    props.frame_color = colors[key]
    props.dither_pattern = 1 if key in ("die", "macro", "blockage") else 0
    props.name = key
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 1800, 1200)
