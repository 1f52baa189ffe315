import os

import pya

layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp")

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(layer_properties)
view.max_hier()

# cells and memories show through when the upper metals are hidden
shown = {"Activ.drawing", "GatPoly.drawing", "Metal1.drawing", "Metal2.drawing", "prBoundary.drawing"}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = properties.name in shown
    view.set_layer_properties(layers, properties)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
box = view.active_cellview().cell.dbbox()
pixels_wide = int(width)
pixels_high = int(pixels_wide * box.height() / box.width())
view.save_image_with_options(image, pixels_wide, pixels_high, 0, 1, 0, box, False)
print(f"layout picture {image}: {pixels_wide} x {pixels_high} pixels")
