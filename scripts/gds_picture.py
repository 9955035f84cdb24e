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
SPARES = (254, 0)
USED = (253, 0)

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
# Spare clusters from the placement's report, each as a red box 15 um wider
# than its cells on every side, since single cells vanish at this size
clusters = {}
used_boxes = []
used_names = set()
used_list = globals().get("used", "")
if used_list:
    with open(used_list) as lines:
        used_names = {line.strip() for line in lines if line.strip() and not line.startswith("#")}
report = globals().get("spares", "")
if report:
    with open(report) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            name, master, x, y = line.split()[:4]
            cell = layout.cell(master)
            if cell is None:
                raise SystemExit(f"gds_picture: no cell {master} for {name}")
            spot = pya.DBox(float(x), float(y), float(x) + cell.dbbox().width(),
                            float(y) + cell.dbbox().height())
            cluster = name.rsplit("_", 1)[0]
            clusters[cluster] = clusters.get(cluster, pya.DBox()) + spot
            if name in used_names:
                used_boxes.append(spot)
                used_names.discard(name)
    marks = layout.layer(*SPARES)
    for cluster in clusters.values():
        top.shapes(marks).insert(cluster.enlarged(15, 15))
    # Used spares as blue boxes 8 um wider than the cell on every side
    used_marks = layout.layer(*USED)
    for spot in used_boxes:
        top.shapes(used_marks).insert(spot.enlarged(8, 8))
if used_names:
    raise SystemExit(f"gds_picture: used spares not in the placement report: {', '.join(sorted(used_names))}")
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    node.visible = (node.source_layer, node.source_datatype) in SHOWN
    properties.next()


def solid_layer(layer, fill, frame):
    """Show a layer of the picture's own in solid colours, in front of the rest."""
    node = pya.LayerPropertiesNode()
    node.source = f"{layer[0]}/{layer[1]}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.begin_layers(), node)


solid_layer(OUTLINE, 0x808080, 0x202020)
if used_boxes:
    solid_layer(USED, 0x2040e0, 0x001080)
if clusters:
    solid_layer(SPARES, 0xd02020, 0x800000)
view.max_hier()
view.zoom_fit()
view.save_image(picture, int(width), int(height))
print(f"gds_picture: wrote {picture} with {len(clusters)} spare clusters and {len(used_boxes)} used spares")
