import os
import tempfile

import pya

STYLE = {
    "DIE": (0x404040, 1),
    "SLICE": (0x7f7fbf, 0),
    "CELL": (0x3f9f3f, 0),
    "PIN": (0xe07020, 0),
}

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = "name"
design_layout = pya.Layout()
design_layout.read(design, options)
design_top = design_layout.top_cell()
slice_master = globals().get("slice_master", "mrl_slice")

# PICTURE LAYOUT
# One box per instance and pin. Slices carry their instance name and
# orientation, and the picture keeps the die's aspect ratio.
picture = pya.Layout()
picture.dbu = design_layout.dbu
top = picture.create_cell("picture")
layers = {name: picture.layer(index + 1, 0, name) for index, name in enumerate(STYLE)}
labels = picture.layer(len(STYLE) + 1, 0, "LABEL")

top.shapes(layers["DIE"]).insert(design_top.bbox())
for instance in design_top.each_inst():
    name = instance.cell.name
    if name == slice_master:
        box = instance.bbox()
        top.shapes(layers["SLICE"]).insert(box)
        orient = {"r0": "R0", "m0": "MX"}.get(instance.trans.to_s().split()[0], instance.trans.to_s().split()[0])
        text = pya.Text(f"{instance.property('name')} {orient}", box.center().x, box.center().y)
        top.shapes(labels).insert(text)
    elif "_ASAP7_75t_" in name:
        top.shapes(layers["CELL"]).insert(instance.bbox())
for layer_index in design_layout.layer_indexes():
    if design_layout.get_info(layer_index).name.endswith(".PIN"):
        for shape in design_top.shapes(layer_index).each():
            box = shape.bbox()
            if box.width() < 1000 and box.height() < 1000:
                top.shapes(layers["PIN"]).insert(box.enlarged(600, 600))

# RENDERING
path = os.path.join(tempfile.mkdtemp(), "picture.oas")
picture.write(path)
view = pya.LayoutView()
view.load_layout(path, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "12")
view.clear_layers()
for name, (color, dither) in STYLE.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{list(STYLE).index(name) + 1}/0@1"
    props.frame_color = color
    props.fill_color = color
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = f"{len(STYLE) + 1}/0@1"
props.frame_color = 0x000000
view.insert_layer(view.end_layers(), props)
view.zoom_fit()
box = design_top.dbbox()
width = int(size) if "size" in globals() else 1400
height = max(200, int(width * box.height() / box.width()) + 40)
view.save_image(out, width, height)
print(f"layout_image: wrote {out}")
