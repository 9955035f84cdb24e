# ============================================================================
# biwa_cac_m1.toml
# Sign-off configuration of metal revision 1
# ============================================================================

include = ["signoff/biwa_cac.limits.toml", "signoff/biwa_cac.common.toml"]
design  = "build/biwa_cac_m1/src/design.json"

# The patched RTL copy and its synthesis, and the database and GDS of the
# metal-only change on the base's final database
[files]
synth = "build/biwa_cac_m1/synth/biwa_cac.v"
odb   = "build/biwa_cac_m1/final/biwa_cac.odb"
gds   = "build/biwa_cac_m1/final/biwa_cac.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# Every cell, pin and placement of the base stays, and the supply grid's
# layers above Metal5 are not touched. The change moves pins of spare cells
# and of design cells from net to net, within Metal1 to Metal5.
[frozen]
start  = "build/biwa_cac/final/biwa_cac.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
reason = "a metal-only change of release 1.1, made with spare cells"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
