# ============================================================================
# biwa_cac.common.toml
# Sign-off settings shared by every level of biwa_cac
# ============================================================================

patience = 2

# Corner of the power and IR checks. The EM check sets it to the fast corner
# in a run of its own (-D power_corner=fast_1p32V_m40C).
[vars]
power_corner = "typ_1p20V_25C"

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# I/O cells at the core supply of each corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The modes are each level's own, since func.sdc takes the level's core
# period from the mode's variables.

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Ports and pads
# ----------------------------------------------------------------------------

# Clocks, reset, test pins, and the functional pins in shift take the same
# board driver and load as the ports that the specification times
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000

[[timing.macro_pin]]
name = [
    "pad_dac_clk/pad",
    "pad_dac_frame/pad",
    "pad_dac_data_*/pad",
    "pad_host_tx_clk/pad",
    "pad_host_tx_data_*/pad",
    "pad_scan_out/pad",
]
reason = """The board loads every output with 10 pF. Every output is the 16 mA \
pad, whose Liberty max_capacitance is 2.10 pF at the slow corner while its \
delay and power tables reach 15 pF, so the outside pins are held to the \
tables' range instead. The edge at 10 pF is judged against each interface's \
level time by the project's pad check."""

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = """Scan flops are swapped in after the floorplan and stitched into \
one chain after global placement. scan_in drives nothing in the RTL and \
scan_out is tied low there. The stitching replaces that tie with an AND gate \
of the chain's last flop and test_mode, so scan_out is rewired but stays low \
while test_mode is low."""

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where the scan chain passes from one clock domain to the next, and the latch at the chain's input"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the pad reset is asserted asynchronously and released by a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_config_regs*soft_adc_q*", "*u_config_regs*soft_host_q*",
          "*u_config_regs*soft_link_q*", "*u_config_regs*soft_sample_q*"]
modes  = ["func"]
reason = "soft resets are core flops held for 16 core cycles, longer than ten ADC or host periods. Each other domain that they clear takes them as data into its reset synchronizer, which asserts and releases the domain reset on that domain's clock. In the core they clear the core synchronizers just after a core edge and do not cross"

# Capture mode. The tester holds rst_n high in both test modes, which the
# constraints state by case analysis, so the reset has no crossing there.
# The functional inputs are asynchronous to scan_clk.
[[crossing]]
scheme = "static"
from   = ["adc0_data", "adc0_frame", "adc1_data", "adc1_frame", "host_rx_data"]
modes  = ["capture"]
reason = "the tester sets the functional inputs while scan_clk is stopped and holds them through the capture pulse"

# Scan input
[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan_in is idle in operation, and the input latch that takes it feeds only the first flop's scan input, which scan_en = 0 deselects"

# Sample, command and response FIFOs
[[crossing]]
scheme = "synchroniser"
from   = ["*u_sample_fifo*wr_gray_q*", "*u_sample_fifo*rd_gray_q*",
          "*u_cmd_fifo*wr_gray_q*", "*u_cmd_fifo*rd_gray_q*",
          "*u_resp_fifo*wr_gray_q*", "*u_resp_fifo*rd_gray_q*"]
reason = "Gray-coded FIFO pointers, which change one bit per word"

[[crossing]]
scheme = "qualified"
from   = ["*u_sample_fifo*g_entry*word_q*", "*u_cmd_fifo*g_entry*word_q*", "*u_resp_fifo*g_entry*word_q*"]
reason = "FIFO words are read only behind the synchronized write pointer, and have no reset, so a soft reset never changes a word that the other side may be reading"

# Setpoint and readback handovers
[[crossing]]
scheme = "synchroniser"
from   = ["*u_host_rx*req_q*", "*sp_ack_toggle*", "*sp_core_bank*", "*rb_req_toggle*"]
reason = "handover toggles and the bank in use, levels that change once per frame"

[[crossing]]
scheme = "qualified"
from   = ["*rb_bank*"]
reason = "the readback bank is taken in the host domain when the synchronized toggle changes. It changes only with the toggle and has no reset, so it is stable from the toggle on"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Core supply enters at the six VDD and six VSS pads alone, so each net is
# fed at one point per pad, on the top-metal wire that joins the core ring to
# the pad. The points below were printed by scripts/supply_pads.py from the
# placed DEF. Without them the drop is taken from the bond pad pins, which no
# wire of the grid reaches.
[power]
workload = "test=power_virus"
corner   = "$power_corner"
# the loop window that the run prints: from the first rise of dac_frame to
# its last change, leaving out the configuration phase before the loop
from_ns  = "loop_start_ns"
to_ns    = "loop_end_ns"
sources.VDD = [
    ["TopMetal2", 807.000, 282.500],  # pad_vdd_s0
    ["TopMetal2", 1869.000, 282.500],  # pad_vdd_s1
    ["TopMetal2", 3020.000, 282.500],  # pad_vdd_s2
    ["TopMetal2", 718.000, 1261.500],  # pad_vdd_n0
    ["TopMetal2", 1781.000, 1261.500],  # pad_vdd_n1
    ["TopMetal2", 3020.000, 1261.500],  # pad_vdd_n2
]
sources.VSS = [
    ["TopMetal1", 895.000, 301.000],  # pad_vss_s0
    ["TopMetal1", 1957.000, 301.000],  # pad_vss_s1
    ["TopMetal1", 3108.000, 301.000],  # pad_vss_s2
    ["TopMetal1", 806.000, 1243.000],  # pad_vss_n0
    ["TopMetal1", 1868.000, 1243.000],  # pad_vss_n1
    ["TopMetal1", 3108.000, 1243.000],  # pad_vss_n2
]

# ----------------------------------------------------------------------------
# DRC decks
# ----------------------------------------------------------------------------

# The kit's main rules, density rules included, run in full. The extra rules
# are left out, as the command's release bar leaves them out for a design of
# over 10,000 cells; the command prints this on every run. Runs R10 and R11
# ran them: four of their six parts ended with no counted marker, the
# latch-up part ended clean after 2 h 29 min in R10, and the front-end part
# did not end within 2 h 40 min in any run. See runs/ for those records.
[decks]
extra_rules = false
