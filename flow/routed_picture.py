# ----------------------------------------------------------------------------
# routed_picture.py    Routed layout picture from the GDS
# ----------------------------------------------------------------------------

import os

import pya

gds = os.path.abspath(gds)
png = os.path.abspath(png)
properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp")
for path in (gds, properties):
    if not os.path.exists(path):
        raise RuntimeError(f"routed_picture: missing {path}")

view = pya.LayoutView()
view.load_layout(gds)
view.load_layer_props(properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Fill patterns turn to noise at this scale, so shapes are drawn as outlines
layer = view.begin_layers()
while not layer.at_end():
    properties_node = layer.current().dup()
    properties_node.dither_pattern = 1
    properties_node.width = 1
    view.set_layer_properties(layer, properties_node)
    layer.next()

view.save_image(png, int(width), int(height))
size = os.path.getsize(png)
if size == 0 or size > 300 * 1024:
    raise RuntimeError(f"routed_picture: {png} is {size} bytes, outside 1 to 300 KB")
print(f"routed_picture: wrote {png}, {size} bytes")
