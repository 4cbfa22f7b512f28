# Closing ECO on a routed database
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/lib/common.tcl
read_db $::env(ECO_SOURCE)/5_route.odb
set block [ord::get_db_block]

# Time the mode that misses against the routed parasitics, one SPEF a corner
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  set spef $::env(ECO_SOURCE)/6_final.spef
  # Sign-off's own extraction of this corner where it is given
  if {[info exists ::env(ECO_SPEF_[string toupper $corner])]} {
    set spef $::env(ECO_SPEF_[string toupper $corner])
  }
  puts "eco: $corner parasitics from $spef"
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
puts "eco: before the repair"
report_worst_slack -max
report_worst_slack -min

# Record every instance's master and every net's pins, to find what the
# repair touches
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
}
set pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins [$net getName] [net_pins $net]
  }
}

# Repair slew, then setup and hold, among the routes
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0

# Legalize only new and resized cells: every other cell is locked in place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, so that the
# router connects them again
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins $name] || [dict get $pins $name] != [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $masters $inst_name] && [dict get $masters $inst_name] != [[[$iterm getInst] getMaster] getName]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}

# Drop the wires of the cells beside every new or resized cell as well, whose
# pin access the new neighbour can take away
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName]} {
    lappend changed_boxes [$inst getBBox]
  }
}
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [dbu 1.0]
set neighbours {}
foreach box $changed_boxes {
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x1 x2 inst
    if {$x2 >= [$box xMin] - $reach && $x1 <= [$box xMax] + $reach} {
      lappend neighbours $inst
    }
  }
}
foreach inst [lsort -unique $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}

set added [llength [lmap inst [$block getInsts] {expr {[dict exists $masters [$inst getName]] ? [continue] : 1}}]]
puts "eco: $added instances added, $touched nets to route again"
global_route -end_incremental

# Route the touched nets and fill again. The router can stop on a pin without
# an access point (DRT-1231) on a net that the repair did not touch: drop the
# wires of every net of that pin's cell too and route again.
set log_file [glob -nocomplain $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM)*.log]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1} message]} {
    break
  }
  if {$attempt > 3 || ![string match *DRT-1231* $message] || $log_file == {}} {
    error $message
  }
  set stream [open [lindex $log_file 0]]
  set text [read $stream]
  close $stream
  set cells {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend cells [string range $pin 0 [expr {[string last / $pin] - 1}]]
  }
  foreach name [lsort -unique $cells] {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "eco: no cell $name behind DRT-1231"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: routing the nets of $name again after DRT-1231"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report the repaired mode with placement estimates for the new wires
estimate_parasitics -placement
puts "eco: after the repair, new nets estimated"
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_SOURCE)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
