import pya

layout_view = pya.LayoutView()
layout_view.load_layout(gds, 0)
layout_view.load_layer_props(layers)
layout_view.max_hier()
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("grid-visible", "false")
layout_view.set_config("text-visible", "false")

# Cell outlines and the fill and well layers hide the routing at this size.
for layer in layout_view.each_layer():
    if layer.source_layer in (0, 1, 2, 100, 101, 235) or layer.source_layer >= 90:
        layer.visible = False

layout_view.zoom_fit()
layout_view.save_image(out, 900, 570)
