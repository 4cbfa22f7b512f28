# The port trims' guards (flow/javelin/eco_port_trim.tcl) on a routed top:
# each bad list must stop the script, and a good one must run. An ORFS run
# script (make javelin-eco-port-guards), in f1 with the slow and fast
# corners, on GUARD_DIR's final database and parasitics; it exits 1 unless
# every case ends as it should.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GUARD_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/javelin_f1.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach c $::env(CORNERS) { read_spef -corner $c $::env(GUARD_DIR)/6_final.spef }
set_propagated_clock [all_clocks]
# The ECO session's procedures that the script uses, as in flow/lib/eco_vt.tcl
proc vt_twin {master_name vt} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem old]} {
    return ""
  }
  set twin [[ord::get_db] findMaster "$stem$vt"]
  if {$twin == "NULL"} {
    return ""
  }
  return $twin
}
proc pin_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value]} {
    return 1e30
  }
  return $value
}
proc cell_setup_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set worst [expr {min($worst, [pin_slack $pin max])}]
  }
  return $worst
}
proc cell_input_hold_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set worst [expr {min($worst, [pin_slack $pin min])}]
  }
  return $worst
}
set ::env(ECO_SETUP_MARGIN) 15
set ::env(ECO_HOLD_MARGIN) 6
set failed 0
foreach {case vars expected} {
  timed_shift_cell {ECO_PORT_SHIFT_CELLS cclk_trunk} stopped
  missing_shift_cell {ECO_PORT_SHIFT_CELLS no_such_cell} stopped
  missing_port {ECO_PORT_FAST_INPUTS no_such_port} stopped
  good_shift_cell {ECO_PORT_SHIFT_CELLS sclk_u_quadrant1_0} ran
} {
  foreach v {ECO_PORT_SHIFT_CELLS ECO_PORT_FAST_INPUTS ECO_PORT_SLOW_OUTPUTS} { unset -nocomplain ::env($v) }
  array set ::env $vars
  if {[catch {source $::env(PROJECT_ROOT)/flow/javelin/eco_port_trim.tcl} message]} {
    set outcome stopped
    puts "guards: $case stopped: $message"
  } else {
    set outcome ran
    puts "guards: $case ran"
  }
  if {$outcome != $expected} {
    puts "guards: ERROR $case $outcome where it should have $expected"
    set failed 1
  }
}
if {$failed} {
  puts "guards: FAIL"
  exit 1
}
puts "guards: PASS"
