import os
import tempfile

import pya

STYLE = {
    "DIE": (0x404040, 1),
    "MACRO": (0x7f7fbf, 0),
    "CELL": (0x3f9f3f, 0),
    "BLOCKAGE": (0x00a0a0, 2),
    "PIN": (0xe07020, 0),
    "CONGESTION": (0xff0000, 0),
}

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLK"
design_layout = pya.Layout()
design_layout.read(design, options)
design_top = design_layout.top_cell()

# PICTURE LAYOUT
# One box per instance, pin and blockage, so that the picture shows the
# placement rather than every cell's shapes.
picture = pya.Layout()
picture.dbu = design_layout.dbu
top = picture.create_cell("picture")
layers = {name: picture.layer(index + 1, 0, name) for index, name in enumerate(STYLE)}

top.shapes(layers["DIE"]).insert(design_top.bbox())
for instance in design_top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        top.shapes(layers["MACRO"]).insert(instance.bbox())
    elif "_ASAP7_75t_" in name:
        top.shapes(layers["CELL"]).insert(instance.bbox())
for layer_index in design_layout.layer_indexes():
    info = design_layout.get_info(layer_index)
    if info.name == "BLK":
        for shape in design_top.shapes(layer_index).each():
            top.shapes(layers["BLOCKAGE"]).insert(shape.bbox())
    elif info.name.endswith(".PIN"):
        for shape in design_top.shapes(layer_index).each():
            box = shape.bbox()
            if box.width() < 1000 and box.height() < 1000:
                top.shapes(layers["PIN"]).insert(box.enlarged(300, 300))

if "markers" in globals() and markers:
    with open(markers) as report:
        for line in report:
            numbers = []
            for field in line.replace("(", " ").replace(")", " ").replace(",", " ").split():
                try:
                    numbers.append(float(field))
                except ValueError:
                    pass
            if "bbox" in line and len(numbers) >= 4:
                top.shapes(layers["CONGESTION"]).insert(pya.DBox(*numbers[:4]))

# RENDERING
path = os.path.join(tempfile.mkdtemp(), "picture.oas")
picture.write(path)
view = pya.LayoutView()
view.load_layout(path, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, (color, dither) in STYLE.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{list(STYLE).index(name) + 1}/0@1"
    props.frame_color = color
    props.fill_color = color
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
side = int(size) if "size" in globals() else 900
view.save_image(out, side, side)
print(f"layout_image: wrote {out}")
