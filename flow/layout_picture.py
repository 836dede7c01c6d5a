# ==========================================================================
# layout_picture.py -- small picture of a routed GDS
# ==========================================================================

# Run as: klayout -zz -r flow/layout_picture.py -rd gds=FILE -rd lyp=FILE -rd png=FILE

import pya

# Via arrays, fillers and taps are left out of the picture, because their
# boxes would cover the placed cells, the channels and the keep-out.
layout = pya.Layout(True)
layout.read(gds)
top = layout.top_cell()
hidden = [instance for instance in top.each_inst()
          if instance.cell.name.startswith(("VIA", "via", "FILLER", "TAPCELL"))]
for instance in hidden:
    instance.delete()

view = pya.LayoutView()
view.show_layout(layout, True)
view.load_layer_props(lyp)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Each instance of the top cell is drawn as its outline, so that cells,
# SRAMs and partitions show with the channels and keep-out between them.
# Wires and the grid would cover that, and only the top cell's M5 wires
# (GDS layer 50, datatype 0) are drawn, as a thin outline.
view.max_hier_levels = 1
view.set_config("cell-box-visible", "true")
view.set_config("cell-box-color", "#e0c060")
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    props.visible = props.source_layer == 50 and props.source_datatype == 0
    if props.visible:
        props.fill_color = 0x3050a0
        props.frame_color = 0x3050a0
        props.dither_pattern = 1
    view.set_layer_properties(layers, props)
    layers.next()

# The partition's picture is upright. A level of another shape passes its
# own size with -rd width=N -rd height=N.
size = (int(globals().get("width", 420)), int(globals().get("height", 820)))
view.save_image(png, *size)
