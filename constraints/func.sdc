# ---------------------------------------------------------------------------
# func.sdc   Functional mode constraints
# ---------------------------------------------------------------------------

set clk_period 8.695

# ===========================================================================
# Core clock
# ===========================================================================

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ===========================================================================
# Lane clocks
# ===========================================================================

create_clock -name rxclk_a -period 20.0 [get_ports rxclk_a]
create_clock -name rxclk_b -period 20.0 [get_ports rxclk_b]
set_clock_uncertainty -setup 0.4 [get_clocks {rxclk_a rxclk_b}]
set_clock_uncertainty -hold  0.4 [get_clocks {rxclk_a rxclk_b}]

# ===========================================================================
# SPI clock
# ===========================================================================

create_clock -name sclk -period 40.0 [get_ports sclk]
set_clock_uncertainty -setup 0.8 [get_clocks sclk]
set_clock_uncertainty -hold  0.8 [get_clocks sclk]

# ===========================================================================
# Mode
# ===========================================================================

# Test inputs are held low in functional use, so the test multiplexers pass
# the pad clocks and the reset synchronizers, and scan flip-flops take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer still sees clk at the test input of each clock multiplexer behind
# the constant select and reports those registers as clocked twice, so the
# unused arc is disabled.
set_disable_timing -from A1 -to X [get_cells {
  u_core.u_clock_reset.u_rxclk_a_mux.u_cell
  u_core.u_clock_reset.u_rxclk_b_mux.u_cell
  u_core.u_clock_reset.u_sclk_mux.u_cell
}]

# ===========================================================================
# Derates and port electrical
# ===========================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ===========================================================================
# Lane interfaces
# ===========================================================================

# Data is centre-aligned, valid 2.25 ns either side of each clock edge.
set lane_a_data [get_ports {rxd_a[*]}]
set_input_delay -clock rxclk_a -min 2.25 $lane_a_data
set_input_delay -clock rxclk_a -max 7.75 $lane_a_data
set_input_delay -clock rxclk_a -clock_fall -add_delay -min 2.25 $lane_a_data
set_input_delay -clock rxclk_a -clock_fall -add_delay -max 7.75 $lane_a_data

set lane_b_data [get_ports {rxd_b[*]}]
set_input_delay -clock rxclk_b -min 2.25 $lane_b_data
set_input_delay -clock rxclk_b -max 7.75 $lane_b_data
set_input_delay -clock rxclk_b -clock_fall -add_delay -min 2.25 $lane_b_data
set_input_delay -clock rxclk_b -clock_fall -add_delay -max 7.75 $lane_b_data

# ===========================================================================
# Host port
# ===========================================================================

# The cs_n input delay also times the release of the shifter's asynchronous
# clear as a recovery check against the first sclk rise.
set_input_delay -clock sclk -min 3.0  [get_ports {mosi cs_n}]
set_input_delay -clock sclk -max 30.0 [get_ports {mosi cs_n}]

# The falling-edge miso register leaves its clear one sclk fall later than
# the shifter does, because cs_n falls at least 10 ns before the first rise.
# Its recovery check therefore moves to the second falling edge after the
# launching rise, and its removal check stays on the first.
# An assertion in spi_slave holds that the first falling edge of a frame
# loads the cleared value, so the first edge needs no recovery margin.
set_multicycle_path -setup 2 -from [get_ports cs_n] -fall_to [get_clocks sclk]
set_multicycle_path -hold 1  -from [get_ports cs_n] -fall_to [get_clocks sclk]

# cs_n also enters a clk synchronizer that enables the decoder again after a
# core reset. That path is asynchronous. Like rst_n, it is bounded at one core
# period through the clk-referenced copy of the port's arrival (2 ns outside
# the chip, so at most 6.695 ns from the pad to the first stage, its setup
# included).
set_input_delay -clock clk -add_delay -min 0.0 [get_ports cs_n]
set_input_delay -clock clk -add_delay -max 2.0 [get_ports cs_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -through [get_ports cs_n] -to [get_clocks clk]
# The sclk-referenced copy of the same arrival (30 ns of host timing, for the
# shifter's clear above) has no relation to clk at the synchronizer, and the
# clk-referenced copy already bounds that wire, so the sclk copy is not timed
# into clk. Without this line the general sclk-to-clk bound below would hold
# 30 ns of host timing to one core period.
set_false_path -from [get_clocks sclk] -through [get_ports cs_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports cs_n] -to [get_clocks clk]

# miso leaves on the falling edge and is sampled on the next rise.
set_output_delay -clock sclk -min 0.0 [get_ports miso]
set_output_delay -clock sclk -max 9.0 [get_ports miso]

# ===========================================================================
# Test ports
# ===========================================================================

set_input_delay  -clock clk -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay  -clock clk -max 2.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -max 2.0 [get_ports {scan_out[*]}]

# ===========================================================================
# Reset
# ===========================================================================

# rst_n is asynchronous and every domain releases it through a synchronizer,
# so its paths keep only a one-period bound in place of the port budget.
set_input_delay -clock clk -min 0.0 [get_ports rst_n]
set_input_delay -clock clk -max 2.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ===========================================================================
# Crossings
# ===========================================================================

# Every crossing below passes a synchronizer or is qualified by one, so each
# path keeps a bound of one core period in place of its timing and loses its
# hold check.

# lane A words, Gray write pointer, overflow and alignment into the core
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks rxclk_a] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rxclk_a] -to [get_clocks clk]

# Gray read pointer and lane-pair reset into lane A
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks rxclk_a]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rxclk_a]

# lane B words, Gray write pointer, overflow and alignment into the core
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks rxclk_b] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rxclk_b] -to [get_clocks clk]

# Gray read pointer and lane-pair reset into lane B
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks rxclk_b]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rxclk_b]

# host request toggle with its held command, address and data
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks clk]

# acknowledge toggle, read data, and the spi_enable and core-reset clears of
# the sclk flip-flops
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sclk]
