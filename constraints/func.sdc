# ============================================================================
# func.sdc
# Functional mode constraints for biwa_cac
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Both test pins are held low in operation, so every clock mux passes its pad
# clock and every domain reset comes from its synchronizer
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The core period is the level's: 7.299 ns for the 137 MHz grade and 6.666 ns
# for the 150 MHz grade. Each sign-off configuration gives it to this mode as
# CORE_PERIOD_NS, and make gives it to the flow, the views and the project's
# timing scripts. There is no default, so a tool that lacks it stops here.
# The DAC clock below is divided from the core clock and follows it.
set core_period $::env(CORE_PERIOD_NS)

create_clock -name core_clk    -period $core_period [get_ports core_clk]
create_clock -name adc_clk     -period 10.0         [get_ports adc_clk]
create_clock -name host_rx_clk -period 10.0         [get_ports host_rx_clk]

# dac_clk is a register of the heater port's divider, on the ungated core
# clock, and drives its pad with no gate after it. The timer traces the
# latency through that register.
create_generated_clock -name dac_clk -source [get_ports core_clk] \
    -divide_by 4 [get_ports dac_clk]

# The host clock is forwarded from the transmit leaf through its own clock
# mux, so its latency is traced along combinational arcs only
create_generated_clock -name host_tx_clk -source [get_ports host_rx_clk] \
    -divide_by 1 -combinational [get_ports host_tx_clk]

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
# ADC inputs
# ----------------------------------------------------------------------------

set adc_inputs [get_ports {adc0_data[*] adc0_frame adc1_data[*] adc1_frame}]
set_input_delay -clock adc_clk -max 4.0 $adc_inputs
set_input_delay -clock adc_clk -min 0.0 $adc_inputs

# ----------------------------------------------------------------------------
# Host link
# ----------------------------------------------------------------------------

set host_inputs [get_ports {host_rx_data[*]}]
set_input_delay -clock host_rx_clk -max 4.5 $host_inputs
set_input_delay -clock host_rx_clk -min 0.0 $host_inputs

set host_outputs [get_ports {host_tx_data[*]}]
set_output_delay -clock host_tx_clk -max 5.0 $host_outputs
set_output_delay -clock host_tx_clk -min 0.0 $host_outputs

# ----------------------------------------------------------------------------
# Heater DAC
# ----------------------------------------------------------------------------

set dac_outputs [get_ports {dac_data[*] dac_frame}]
set_output_delay -clock dac_clk -max 12.0 $dac_outputs
set_output_delay -clock dac_clk -min 0.0  $dac_outputs

# The DAC output registers load only in the core cycle after a dac_clk rising
# edge, which an assertion in the heater port and the testbench check. Data
# therefore has three core cycles to the next rising edge, and changes one
# core cycle after the edge that samples it, so hold is checked against that
# later launch.
set_multicycle_path -setup -start 3 -from [get_clocks core_clk] -to $dac_outputs
set_multicycle_path -hold  -start 3 -from [get_clocks core_clk] -to $dac_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The three source clocks are asynchronous. Every crossing goes through a
# synchronizer, a Gray pointer or a held word behind a synchronized toggle, so
# each path is bounded to one core period of wire and logic, with no hold check
foreach {launch capture} {
    adc_clk     core_clk
    core_clk    adc_clk
    host_rx_clk core_clk
    core_clk    host_rx_clk
} {
    set_max_delay $core_period -ignore_clock_latency \
        -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# ----------------------------------------------------------------------------
# Reset and test pins
# ----------------------------------------------------------------------------

# rst_n is asynchronous and only reaches the reset synchronizers in this
# mode, so it gets a bound in place of an input delay and no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan_in reaches only the scan inputs of the chain, which the timer checks
# whatever the scan enable. It is idle in this mode, so it is bounded like an
# asynchronous pin. scan_out needs no bound, because the gate in front of its
# pad holds it low while test_mode is low.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in]
set_false_path -hold -from [get_ports scan_in]
