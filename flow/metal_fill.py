# ============================================================================
# metal_fill.py
# Metal1 to Metal5 fill, dense over the core
# ============================================================================

import re

import pya

# ----------------------------------------------------------------------------
# Fill pattern
# ----------------------------------------------------------------------------

# The kit's metal fill keeps 2 um between its squares. Over the routed core
# that left Metal1 to Metal5 at 21 to 24% in 800 um windows, against the
# least of 25%. The core is therefore filled with 2 um and then 1 um
# squares, 1.2 um apart, or 0.6 um apart on Metal2 and Metal3, where the
# most wires leave the least room. The pad ring is filled as the kit does
# it, with 4 um and then 1 um squares 2 um apart, which keeps the global
# densities under their 60% limit. The kit's own fill script then fills
# only the top metals.
UM = 1000
DENSE_PASSES = [(2.0, 0.6), (1.0, 0.6)]
CORE_PASSES = [(2.0, 1.2), (1.0, 1.2)]
RING_PASSES = [(4.0, 2.0), (1.0, 2.0)]
METAL_SPACE = 0.42
TRANS_SPACE = 1.0

METALS = [
    ("Metal1", (8, 0), (8, 22), (8, 23), (8, 24), CORE_PASSES),
    ("Metal2", (10, 0), (10, 22), (10, 23), (10, 24), DENSE_PASSES),
    ("Metal3", (30, 0), (30, 22), (30, 23), (30, 24), DENSE_PASSES),
    ("Metal4", (50, 0), (50, 22), (50, 23), (50, 24), CORE_PASSES),
    ("Metal5", (67, 0), (67, 22), (67, 23), (67, 24), CORE_PASSES),
]
CORE_CELL = re.compile(r"^(sg13g2_(?!IOPad|Filler|Corner)|RM_IHPSG13_)")
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
EDGE_SEAL = (39, 0)

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def region_of(pair):
    return pya.Region(top.begin_shapes_rec(layout.layer(pair[0], pair[1]))).merged()


def grown(region, distance):
    return region.sized(int(round(distance / dbu)))


# ----------------------------------------------------------------------------
# Core and pad ring
# ----------------------------------------------------------------------------

core = pya.Box()
for instance in top.each_inst():
    if CORE_CELL.match(instance.cell.name):
        core += instance.bbox()
if core.empty():
    raise RuntimeError("no standard cell or SRAM in the top cell")
print(f"core {core.left * dbu:.2f} {core.bottom * dbu:.2f} {core.right * dbu:.2f} {core.top * dbu:.2f}")

seal = region_of(EDGE_SEAL)
inside = (pya.Region(seal.bbox()) - seal).merged()
inside = pya.Region([max(inside.each(), key=lambda polygon: polygon.area())])
core_region = pya.Region(core)
ring_region = inside - core_region

# ----------------------------------------------------------------------------
# Fill, larger squares first
# ----------------------------------------------------------------------------

common = grown(region_of(TRANS), TRANS_SPACE) + region_of(NO_METAL_FILL)

for name, drawn, filler, no_fill, slit, core_passes in METALS:
    filler_layer = layout.layer(filler[0], filler[1])
    fixed = (grown(region_of(drawn), METAL_SPACE) + region_of(no_fill) + region_of(slit) + common).merged()
    for part, region, passes in (("core", core_region, core_passes), ("ring", ring_region, RING_PASSES)):
        for square, space in passes:
            room = region - (fixed + grown(region_of(filler), space))

            # Each square lies wholly in the room. All squares of a pass sit
            # on one grid, whose steps keep the spacing between them even
            # across separate pieces of the room.
            tile = layout.create_cell(f"biwa_cac_{name.lower()}_{part}_fill_{int(square * UM)}")
            footprint = pya.DBox(0, 0, square, square).to_itype(dbu)
            tile.shapes(filler_layer).insert(footprint)
            step = int(round((square + space) / dbu))
            before = top.child_instances()
            top.fill_region(room, tile.cell_index(), footprint, pya.Vector(step, 0), pya.Vector(0, step),
                            pya.Point(0, 0), None, pya.Vector(), None, pya.Box())
            print(f"{name}, {part}: {top.child_instances() - before} squares of {square:g} um")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
