# ============================================================================
# gds_picture.py
# Small picture of the final GDS
# ============================================================================

import os

import pya

# Only the top-metal grid, the pad openings and the seal ring are shown, and
# each SRAM as a grey box on a layer of the picture's own, so that pads and
# SRAMs stay readable at a small size
SHOWN = {(126, 0), (134, 0), (9, 0), (39, 0)}
OUTLINE = (255, 0)

view = pya.LayoutView()
view.load_layout(input, False)
view.load_layer_props(os.path.join(os.environ["KLAYOUT_PATH"], "tech", "sg13g2.lyp"))
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("background-color", "#ffffff")

layout = view.active_cellview().layout()
top = view.active_cellview().cell
outline = layout.layer(*OUTLINE)
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        top.shapes(outline).insert(instance.bbox())
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    node.visible = (node.source_layer, node.source_datatype) in SHOWN
    properties.next()
box = pya.LayerPropertiesNode()
box.source = f"{OUTLINE[0]}/{OUTLINE[1]}"
box.fill_color = 0x808080
box.frame_color = 0x202020
box.dither_pattern = 0
view.insert_layer(view.begin_layers(), box)
view.max_hier()
view.zoom_fit()
view.save_image(picture, int(width), int(height))
print(f"gds_picture: wrote {picture}")
