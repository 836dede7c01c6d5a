# ==========================================================================
# layout_picture.py -- small picture of a routed GDS
# ==========================================================================

# Run as: klayout -zz -r flow/layout_picture.py -rd gds=FILE -rd lyp=FILE -rd png=FILE

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Cell interiors and the rails on M1 and M2 would cover the picture, so
# only the top cell's wires on M3 to M6 (GDS layers 30 to 60, datatype 0)
# are shown.
view.max_hier_levels = 1
view.set_config("cell-box-visible", "false")
colors = {30: 0xd04040, 40: 0x40b040, 50: 0x4070e0, 60: 0x909090}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    props.visible = props.source_layer in colors and props.source_datatype == 0
    if props.visible:
        props.fill_color = colors[props.source_layer]
        props.frame_color = colors[props.source_layer]
        props.dither_pattern = 0
    view.set_layer_properties(layers, props)
    layers.next()

# The partition's picture is upright. A level of another shape passes its
# own size with -rd width=N -rd height=N.
size = (int(globals().get("width", 420)), int(globals().get("height", 820)))
view.save_image(png, *size)
