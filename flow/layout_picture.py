# klayout -zz -r flow/layout_picture.py -rd out=PNG -rd width=PIXELS, with either
# -rd gds=GDS -rd lyp=LAYER_PROPERTIES (the layout, and -rd marks=FILE for boxes drawn over it)
# or -rd boxes=FILE (the placement by unit)
import klayout.db as db
import klayout.lay as lay

unit_colors = {
    "macro": 0x909090, "top": 0xb0b0b0, "u_input": 0xa0a000, "u_bmu": 0xe0a020, "u_acs": 0xe04040,
    "u_survivor": 0x4060e0, "u_bytes": 0x20c0c0, "u_deint": 0x20a040, "u_bist": 0xc040c0,
    "u_cfg": 0x804000, "u_reset_sync": 0x000000,
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
if "gds" in globals() and gds:
    view.load_layout(gds, True)
    view.load_layer_props(lyp)
else:
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tdi")
    layers = {}
    for line in open(boxes):
        unit, *corners = line.split()
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(db.Box(*[int(value) for value in corners]))
    view.show_layout(layout, False)
    for unit, index in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0"
        node.fill_color = node.frame_color = unit_colors.get(unit, 0x000000)
        node.dither_pattern = 5 if unit == "macro" else 0
        view.insert_layer(view.end_layers(), node)
if "marks" in globals() and marks:
    cellview = view.cellview(0)
    layout = cellview.layout()
    index = layout.layer(999, 0, "marks")
    for line in open(marks):
        name, *corners = line.split()
        box = db.Box(*[int(value) for value in corners])
        cellview.cell.shapes(index).insert(box)
    node = lay.LayerPropertiesNode()
    node.source = "999/0"
    node.fill_color = node.frame_color = 0xff00ff
    node.dither_pattern = 1
    node.width = 3
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
pixels = int(width)
view.save_image(out, pixels, int(pixels * 1.5))
