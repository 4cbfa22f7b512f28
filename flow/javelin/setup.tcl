# Top level settings
source $::env(PROJECT_ROOT)/flow/lib/common.tcl
source $::env(PROJECT_ROOT)/flow/lib/scan.tcl
source $::env(PROJECT_ROOT)/flow/lib/pins.tcl

source $::env(PROJECT_ROOT)/flow/javelin/die.tcl

# Quadrants from south to north, with the band between 1 and 2
set ::quadrants {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3}

# Power lattice: M8 straps over the quadrants' M6 straps, M7 straps across
# both, M9 straps under the bumps (30 um a rail, 12 um pads, so that a VDD
# and a VSS pad half a pitch apart both ways stay clear of each other)
set ::strap_pitch 5.76
set ::m7_pitch 23.04
set ::m8_width 1.6
set ::bump_pitch 30.0
set ::bump_pad 12.0

# SRAMs, with their pins on M4 tracks and their rails on rows (2.16 um is
# the least common step of the 0.048 um track and the 0.27 um row)
set ::sram_master fakeregfile_128x64
set ::sram_margin 2.0
set ::sram_x_step 0.432
set ::sram_y_step 2.16

# Scan chain of the top's own flops, on the core clock tree after the test mux
set ::scan_chains {
  {index 8 in scan_in[8] out scan_out[8] clock_ports {cclk_a cclk_b sclk}}
}
set ::scan_enable_port scan_en
set ::scan_stripe 3.0

# Reports
set ::core_clock CCLK_A

# Units for the cell counts, first match wins
set ::units {
  crossbar {u_crossbar/*}
  write_buffer {u_write_path/g_buffer*}
  stream_arbiter {u_write_path/*}
  throttle {u_throttle/*}
  register_port {u_register_port/*}
  clock_and_reset {u_clock_mux/* u_test_mux/* u_core_reset/* u_timestamp/*}
}
