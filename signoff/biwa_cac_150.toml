# ============================================================================
# biwa_cac_150.toml
# Sign-off configuration of the 150 MHz speed grade
# ============================================================================

include = ["signoff/biwa_cac_150.limits.toml", "signoff/biwa_cac.common.toml"]

# design.json with core_clk at 6.666 ns, written by make (make level-150), so
# that the bench and the gate-level runs are at this grade's period
design  = "build/biwa_cac_150/design.json"

# The 150 MHz grade. func.sdc reads the core period, and the DAC clock
# follows it. shift.sdc and capture.sdc time the scan clock alone.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "6.666" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# Both grades are one die: the same synthesis, database and GDS as biwa_cac
[files]
synth = "build/biwa_cac/synth/biwa_cac.v"
odb   = "build/biwa_cac/final/biwa_cac.odb"
gds   = "build/biwa_cac/final/biwa_cac.gds"
