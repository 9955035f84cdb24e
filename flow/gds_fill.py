# ============================================================================
# gds_fill.py
# Activ and GatPoly fill inside the seal ring
# ============================================================================

import pya

# ----------------------------------------------------------------------------
# Fill pattern
# ----------------------------------------------------------------------------

# Each 5 um tile holds the kit's Activ filler square with two GatPoly filler
# bars across it. The cells bring 31% Activ and 9% GatPoly, so the bars are
# denser than the kit's own pattern to reach 15% in the room that is left.
# The bars are 0.8 um apart, the least GatPoly filler spacing, and overhang
# the square by 0.3 um on every side, over the least end cap of 0.18 um.
# Tiles go only where no cell stands (cell outlines are the keep-out, so no
# device, well or implant of a cell is near), inside the seal ring.
UM = 1000
TILE = 5.0
ACTIV_BOXES = [(0.8, 0.8, 4.2, 4.2)]
GATPOLY_BOXES = [(0.5, 0.5, 4.5, 2.1), (0.5, 2.9, 4.5, 4.5)]
CELL_KEEP_OUT = 1.2
SEAL_KEEP_OUT = 3.0

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def index(pair):
    return layout.layer(pair[0], pair[1])


def region_of(pairs):
    region = pya.Region()
    for pair in pairs:
        region += pya.Region(top.begin_shapes_rec(index(pair)))
    return region.merged()


# ----------------------------------------------------------------------------
# Room for fill
# ----------------------------------------------------------------------------

seal = region_of([EDGE_SEAL])
inside = (pya.Region(seal.bbox()) - seal).merged()
inside = pya.Region([max(inside.each(), key=lambda polygon: polygon.area())])

outlines = pya.Region()
for instance in top.each_inst():
    if "sealring" not in instance.cell.name:
        outlines.insert(instance.bbox())
outlines.merge()

room = inside.sized(int(-SEAL_KEEP_OUT / dbu)) - outlines.sized(int(CELL_KEEP_OUT / dbu))

tile = layout.create_cell("biwa_cac_feol_fill")
for pair, boxes in ((ACTIV_FILL, ACTIV_BOXES), (GATPOLY_FILL, GATPOLY_BOXES)):
    for box in boxes:
        tile.shapes(index(pair)).insert(pya.DBox(*box).to_itype(dbu))
footprint = pya.Box(0, 0, int(TILE * UM), int(TILE * UM))
top.fill_region(room, tile.cell_index(), footprint, None)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
