import pya

# Routing layers of the GDS, lowest first, so that the upper ones lie on top.
LAYERS = [
    ("M2", "20/0", 0x4060c0),
    ("M3", "30/0", 0x40a040),
    ("M4", "40/0", 0xc08020),
    ("M5", "50/0", 0xc04040),
    ("M6", "60/0", 0x8040a0),
]

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for name, source, color in LAYERS:
    props = pya.LayerPropertiesNode()
    props.name = name
    props.source = f"{source}@1"
    props.frame_color = color
    props.fill_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
side = int(size) if "size" in globals() else 700
view.save_image(out, side, side)
print(f"route_image: wrote {out}")
