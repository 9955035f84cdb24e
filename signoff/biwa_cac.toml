# ============================================================================
# biwa_cac.toml
# Sign-off configuration of the biwa_cac chip
# ============================================================================

include = ["signoff/biwa_cac.limits.toml", "signoff/biwa_cac.common.toml"]
design  = "design.json"

# The 137 MHz grade. func.sdc reads the core period, and the DAC clock
# follows it. shift.sdc and capture.sdc time the scan clock alone.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "7.299" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# The final database is written by OpenROAD from the routed DEF with the pad
# and bond pad LEFs, because a DEF alone is read here without them
[files]
synth = "build/biwa_cac/synth/biwa_cac.v"
odb   = "build/biwa_cac/final/biwa_cac.odb"
gds   = "build/biwa_cac/final/biwa_cac.gds"
