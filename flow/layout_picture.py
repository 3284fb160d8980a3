# Picture of the routed lmem_tile from its GDS: the signal layers Metal2 to
# Metal5 in the kit's colours (the TopMetal1 straps would cover 40% of it)
# Usage: GDS=... PNG=... klayout -zz -r flow/layout_picture.py

import os
import pya

# GDS layer numbers of the kit's layer map (layer/0 is the drawing)
shown = {
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
}
properties = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

view = pya.LayoutView()
view.load_layout(os.environ["GDS"], False)
view.load_layer_props(properties)
wanted = {f"{number}/0" for number in shown.values()}
node = view.begin_layers()
while not node.at_end():
    current = node.current()
    source = f"{current.source_layer}/{current.source_datatype}"
    current.visible = source in wanted
    node.next()
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1400, 1320)
print("layout picture: " + os.environ["PNG"])
