# ==============================================================================
# layout_png.py
# Placement picture of a DEF, run by klayout -zz
# ==============================================================================

# klayout -zz -r scripts/layout_png.py -rd platform=DIR -rd def_file=FILE -rd png=FILE

import pya

lefs = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeregfile_128x64.lef",
]

# DEF with the LEF outline of every cell
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "/" + lef for lef in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# One layer for each kind of object
kinds = ["die", "cell", "tap", "flop", "macro", "pin"]
colours = {
    "die":   (0x000000, 0xffffff),
    "cell":  (0x5b7fa6, 0x5b7fa6),
    "tap":   (0xb0b0b0, 0xb0b0b0),
    "flop":  (0x2e9c5a, 0x2e9c5a),
    "macro": (0x8a6d1c, 0xd9b44a),
    "pin":   (0xd6302b, 0xd6302b),
}
picture = pya.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
layers = {kind: picture.layer(index, 0) for index, kind in enumerate(kinds)}

cell.shapes(layers["die"]).insert(top.bbox())
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("fake"):
        kind = "macro"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    elif name.startswith("SDF"):
        kind = "flop"
    elif "_ASAP7_" in name:
        kind = "cell"
    else:
        continue
    cell.shapes(layers[kind]).insert(inst.bbox())

# Signal pins, widened to show at this scale
for index in source.layer_indexes():
    name = source.get_info(index).name
    if name.endswith(".PIN") and not name.startswith("M9"):
        for shape in top.shapes(index).each():
            cell.shapes(layers["pin"]).insert(shape.bbox().enlarged(300, 300))

view = pya.LayoutView()
view.show_layout(picture, True)
view.clear_layers()
for index, kind in enumerate(kinds):
    frame, fill = colours[kind]
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % index
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1000)
