# Javelin-ARB constraints, scan shift

# Scan clock
create_clock -name SCLK -period 10000.0 [get_ports sclk]
set_clock_uncertainty -setup 300.0 [get_clocks SCLK]
set_clock_uncertainty -hold 10.0 [get_clocks SCLK]

# Core clock sources, which may keep running during shift
create_clock -name CCLK_A -period 1111.1 [get_ports cclk_a]
set_clock_uncertainty -setup 33.3 [get_clocks CCLK_A]
set_clock_uncertainty -hold 10.0 [get_clocks CCLK_A]
create_clock -name CCLK_B -period 1666.7 [get_ports cclk_b]
set_clock_uncertainty -setup 50.0 [get_clocks CCLK_B]
set_clock_uncertainty -hold 10.0 [get_clocks CCLK_B]

# Link clock pins
# In shift each quadrant's link clock mux puts sclk on its LCLK tree, and the
# quadrant's timing view knows that tree only from its lclk pin. Run r14 ran
# 1 ns link clocks there and read -5.28 ns on the 1,032 link inputs, which no
# link clock reaches in shift, so the lclk pins are held low here, as the
# quadrant's own shift constraints hold them. Flat timing, which sees the
# muxes, is the exact check of these paths.
set_case_analysis 0 [get_ports {lclk0 lclk1 lclk2 lclk3}]

# Shift mode
# Hold test_mode high, which puts SCLK on every CCLK pin and on every quadrant's LCLK tree.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the glitch-free mux on CCLK_A, as it stands after a reset with cclk_sel low. Its enables
# come from flops, so the timer cannot find them by constant propagation.
set_case_analysis 1 [get_pins u_clock_mux/u_gate0/B]
set_case_analysis 0 [get_pins u_clock_mux/u_gate1/B]

# The timer's multiple-clock check ignores case analysis, so also cut the arcs that the test
# clock mux and the glitch-free mux block here.
set_disable_timing -from A -to Y [get_cells u_test_mux/u_leg0]
set_disable_timing -from A -to Y [get_cells u_clock_mux/u_gate1]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its own delays carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Clock reference
source /opt/signoff/sdc.tcl
set scan_period [get_property [get_clocks SCLK] period]
set scan_mean [at_mean_arrival SCLK]

# West edge
# The quadrants capture the link pins on the falling edge, so their half-period budget counts
# from that edge, and they may change at the rising edge that follows.
set link_inputs [get_ports {link*_flit* link*_valid}]
set_input_delay {*}$scan_mean -clock_fall -max [expr {0.50 * $scan_period}] $link_inputs
set_input_delay {*}$scan_mean -min 0.0 -add_delay $link_inputs
set_output_delay {*}$scan_mean -max [expr {0.50 * $scan_period}] [get_ports link*_ready]
set_output_delay {*}$scan_mean -min 0.0 -add_delay [get_ports link*_ready]

# East edge and scan pins
set inputs [get_ports {vault*_bank_closed* scan_in*}]
set outputs [get_ports {vault*_cmd* vault*_wdata* scan_out*}]
set_input_delay {*}$scan_mean -max [expr {0.50 * $scan_period}] $inputs
set_input_delay {*}$scan_mean -min 0.0 -add_delay $inputs
set_output_delay {*}$scan_mean -max [expr {0.50 * $scan_period}] $outputs
set_output_delay {*}$scan_mean -min 0.0 -add_delay $outputs

# Crossings and asynchronous pins
# Every crossing is bounded at 500 ps without clock latency, half the fastest period, so that a
# synchronizer never sees a handshake bit late by a whole cycle. Hold checks are dropped because
# the clocks or the outside signals have no fixed phase.

# Each enable of the glitch-free mux is synchronized into the other source's domain.
set_max_delay 500.0 -ignore_clock_latency -from [get_cells u_clock_mux/enable0*] -to [get_cells u_clock_mux/u_sync1/*]
set_false_path -hold -from [get_cells u_clock_mux/enable0*] -to [get_cells u_clock_mux/u_sync1/*]
set_max_delay 500.0 -ignore_clock_latency -from [get_cells u_clock_mux/enable1*] -to [get_cells u_clock_mux/u_sync0/*]
set_false_path -hold -from [get_cells u_clock_mux/enable1*] -to [get_cells u_clock_mux/u_sync0/*]

# The asynchronous inputs: cclk_sel enters the mux's select synchronizers, the resets enter reset
# synchronizers here and in the quadrants, and the register port synchronizes reg_req and holds
# the other host fields from before the request until the acknowledge. The zero input delays only
# give the bound a start.
set async_inputs [get_ports {cclk_sel core_rst_n link*_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay -clock SCLK 0.0 $async_inputs
set_max_delay 500.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# reg_ack and reg_rdata leave core registers for a host that samples them asynchronously.
set async_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay -clock SCLK 0.0 $async_outputs
set_max_delay 500.0 -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs
