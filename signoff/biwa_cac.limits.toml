# biwa_cac: limits from the specification (chip top with pad ring, one level)

kind = "block"
kit = "ihp-sg13g2"

# size: twice the estimate, since synthesis settings alone move the count by
# half. The estimate was corrected after first synthesis with MAC_LANES at 4
# to about 26,500 cells (first estimate 32,000).
cells = 53000

[limits]
# 2% of 1.2 V per rail at 1.25 x power-virus power, so 1.6% at the workload's own power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# corners: slow for setup at 1.08 V and 125 C, fast for hold
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "dac_clk"
modes = ["func"]
period_ns = 29.196
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "host_rx_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "host_tx_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.22]

# clocks, scan shift and capture modes (all domains on scan_clk through their muxes)
[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# ports, functional mode
[[timing.port]]
name = "adc0_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "adc1_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "host_rx_data*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "host_tx_data*"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "dac_data*"
modes = ["func"]
output_ns = [0.0, 12.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "dac_frame"
modes = ["func"]
output_ns = [0.0, 12.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "dac_clk"
modes = ["func"]
load_ff = 10000

[[timing.port]]
name = "host_tx_clk"
modes = ["func"]
load_ff = 10000

# ports, scan shift and capture modes at 20 MHz, tester strobes at 40% of the period
[[timing.port]]
name = "scan_in"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "scan_out"
modes = ["shift", "capture"]
output_ns = [0.0, 20.0]
load_ff = 10000
against = "pin"

# throughput and heater latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_window_cycles"
max = 1403

[[goal]]
figure = "bench_max_first_word_cycles"
max = 24

[[goal]]
figure = "bench_max_last_word_cycles"
max = 540

# outline at RTL freeze: core sized for 52% starting utilization at 4:1 from the
# synthesized cell, scan and SRAM area, inside the 92-pad ring (3916 x 1544 um)
[[goal]]
figure = "die_area_um2"
max = 6050000
