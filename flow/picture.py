# Picture of a placed lmem_tile: macros, cells, pins and the keep-out
# Usage: DEF=... PNG=... klayout -zz -r flow/picture.py

import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    sram + "/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    sram + "/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
]
options.lefdef_config.macro_resolution_mode = 1
design = pya.Layout()
design.read(os.environ["DEF"], options)
top = design.top_cell()

# A flat drawing with one layer for each kind of object
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("lmem_tile")
kinds = ["die", "cell", "macro", "pin", "keepout"]
layers = {name: picture.layer(number, 0) for number, name in enumerate(kinds, start=1)}
die = top.bbox()
canvas.shapes(layers["die"]).insert(die)
for instance in top.each_inst():
    if not instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith("RM_"):
        continue
    box = instance.bbox()
    if box.width() > 100000:
        canvas.shapes(layers["macro"]).insert(box)
    else:
        canvas.shapes(layers["cell"]).insert(box)
for info in design.layer_infos():
    if info.name.endswith(".PIN"):
        for shape in top.shapes(design.layer(info)).each():
            canvas.shapes(layers["pin"]).insert(shape.bbox().enlarged(3000, 3000))
keepout = 150000
canvas.shapes(layers["keepout"]).insert(
    pya.Box(die.right - keepout, die.top - keepout, die.right, die.top))

view = pya.LayoutView()
view.show_layout(picture, False)
colours = {"die": 0x404040, "cell": 0x2e8b57, "macro": 0x4169e1, "pin": 0xffd700, "keepout": 0xdc143c}
view.clear_layers()
for number, name in enumerate(kinds, start=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1400, 1320)
