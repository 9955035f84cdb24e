# ============================================================================
# capture.sdc
# Scan capture mode constraints for biwa_cac
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode puts every domain on scan_clk through its clock mux. The tester
# holds rst_n high, so every domain reset is constant as in shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set scan_period 50.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en is not held here, so the capture pulse times the data input and
# the scan input of every flop. The tester changes scan_en only while scan_clk
# is stopped, at least one shift cycle before the next edge and after the
# last one, so it is bounded to one shift cycle with no hold check.
set_max_delay $scan_period -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

set_input_delay  -clock scan_clk -max 20.0 [get_ports scan_in]
set_input_delay  -clock scan_clk -min 0.0  [get_ports scan_in]
set_output_delay -clock scan_clk -max 20.0 [get_ports scan_out]
set_output_delay -clock scan_clk -min 0.0  [get_ports scan_out]

# ----------------------------------------------------------------------------
# Functional pins
# ----------------------------------------------------------------------------

# The tester holds the functional inputs steady through the capture pulse,
# so each gets a bound of one shift cycle and no hold check
set functional_inputs [get_ports {adc0_data[*] adc0_frame adc1_data[*] adc1_frame host_rx_data[*]}]
set_max_delay $scan_period -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs

# The functional outputs are not strobed in test, so they are bounded to one
# shift cycle instead of a tester budget
set functional_outputs [get_ports {dac_clk dac_data[*] dac_frame host_tx_data[*]}]
set_max_delay $scan_period -ignore_clock_latency -to $functional_outputs
