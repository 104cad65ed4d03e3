# ==============================================================================
# routed_png.py
# Picture of the routed GDS, signal layers only, run by klayout -zz
# ==============================================================================

# klayout -zz -r scripts/routed_png.py -rd platform=DIR -rd gds=FILE -rd png=FILE

import pya

# Drawing layers of M2 to M7 (the signal layers) and the macros' outlines.
# M1 and the supply layers M8 and M9 are left out, since the rails and the
# upper straps would cover the signal wiring.
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(platform + "/KLayout/asap7.lyp")
view.max_hier()

layout = view.cellview(0).layout()
shown_count = 0
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    info = layout.get_info(props.layer_index()) if props.layer_index() >= 0 else None
    visible = info is not None and (info.layer, info.datatype) in shown
    props.visible = visible
    if visible:
        props.dither_pattern = 1
        shown_count += 1
    view.set_layer_properties(iterator, props)
    iterator.next()
if shown_count != len(shown):
    raise SystemExit(f"routed_png: {shown_count} of {len(shown)} signal layers found in {gds}")

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 1800, 1130)
print(f"routed_png: wrote {png}")
