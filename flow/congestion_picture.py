# Picture of global-route overflow on lmem_tile: macros, blockages and the
# overflowed gcells from the router's congestion report
# Usage: DEF=... REPORT=... PNG=... klayout -zz -r flow/congestion_picture.py

import os
import re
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

picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("lmem_tile")
kinds = ["die", "cell", "macro", "blockage", "horizontal", "vertical"]
layers = {name: picture.layer(number, 0) for number, name in enumerate(kinds, start=1)}
die = top.bbox()
canvas.shapes(layers["die"]).insert(die)
for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell.name.startswith("RM_"):
        canvas.shapes(layers["macro"]).insert(box)
    elif instance.cell.name.startswith("sg13g2_"):
        canvas.shapes(layers["cell"]).insert(box)

# Soft blockages, from the DEF's BLOCKAGES section
def_text = open(os.environ["DEF"]).read()
section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", def_text, re.M | re.S)
if section:
    for x0, y0, x1, y1 in re.findall(r"SOFT.*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section.group(0), re.S):
        canvas.shapes(layers["blockage"]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

# Overflowed gcells, by direction
# The router writes no report when no gcell overflows; the caller removes
# the old one before the route, so a missing report means none overflowed
scale = 1 / design.dbu
kind = "horizontal"
report_lines = open(os.environ["REPORT"]) if os.path.exists(os.environ["REPORT"]) else []
if not report_lines:
    print("congestion picture: no report, no overflowed gcell drawn")
for line in report_lines:
    if line.startswith("violation type"):
        kind = "vertical" if "Vertical" in line else "horizontal"
    found = re.search(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\) - \(\s*([\d.]+),\s*([\d.]+)\)", line)
    if found:
        x0, y0, x1, y1 = (int(float(value) * scale) for value in found.groups())
        canvas.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(picture, False)
colours = {"die": 0x404040, "cell": 0xb0d8b0, "macro": 0x4169e1, "blockage": 0xffa500,
           "horizontal": 0xdc143c, "vertical": 0x8b008b}
view.clear_layers()
for number, name in enumerate(kinds, start=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 1 if name in ("die", "blockage") else 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1400, 1320)
