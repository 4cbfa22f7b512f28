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

# Register clock slew: sign-off judges it at TT, which this session does not
# load, so the limit is given at the slow corner (ECO_CLOCK_SLEW_SLOW, ps).
# The driver of each clock net with a register clock pin over it is sized up
# one step in its own family and threshold.
set clock_upsized 0
if {[info exists ::env(ECO_CLOCK_SLEW_SLOW)]} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
             INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew == "" || $slew <= $::env(ECO_CLOCK_SLEW_SLOW)} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    puts [format "eco: clock pin %s slew %.1f ps, driver %s" [get_full_name $pin] $slew [get_full_name $driver]]
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
  }
  foreach name [lsort -unique $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^((?:BUF|INV)x[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> size suffix]} {
      error "eco: clock driver $name is a $master, which this step does not size"
    }
    set family [string range $size 0 2]
    set steps [lsearch -all -inline -glob $sizes ${family}*]
    set next [lindex $steps [expr {[lsearch $steps $size] + 1}]]
    if {$next == ""} {
      error "eco: clock driver $name is already the largest $family"
    }
    replace_cell $name $next$suffix
    puts "eco: clock driver $name from $master to $next$suffix"
    incr clock_upsized
  }
  puts "eco: $clock_upsized clock drivers sized up"
}

# Apply the sizes that flat timing asks for (ECO_SWAPS), and delay the paths
# that it finds short of hold (ECO_HOLD_PINS), as flow/lib/flat_edits.tcl
# describes: buffers of ECO_HOLD_CELL until the hold slack here has risen by
# the deficit and ECO_FLAT_HOLD_MARGIN, none where setup would fall under
# ECO_HOLD_SETUP_FLOOR
source $::env(PROJECT_ROOT)/flow/lib/flat_edits.tcl
if {[info exists ::env(ECO_SWAPS)] && $::env(ECO_SWAPS) != ""} {
  flat_apply_swaps $::env(ECO_SWAPS) eco
}
if {[info exists ::env(ECO_HOLD_PINS)] && $::env(ECO_HOLD_PINS) != ""} {
  flat_apply_hold_pins $::env(ECO_HOLD_PINS) $::env(ECO_HOLD_CELL) $::env(ECO_FLAT_HOLD_MARGIN) \
    $::env(ECO_HOLD_SETUP_FLOOR) flat_hold_$::env(FLOW_VARIANT) eco
}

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
# pin access the new neighbour can take away: in its row, and in the rows
# above and below, whose pins meet it at the shared rail. Run r23's closing
# ECO dropped only those in the same row, and its detailed routing stopped
# four times on a flop pin without an access point (DRT-1231, three SE pins
# and one D pin of SDFHx1 flops), each time on a net that this step had not
# opened, until the attempts ran out after 2 h 17 min.
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $inst]
}
proc drop_wires_beside {boxes reach} {
  upvar rows rows
  set row_height [dbu 0.27]
  set neighbours {}
  foreach box $boxes {
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [$box yMax]] {
      if {![dict exists $rows $y]} {
        continue
      }
      foreach entry [dict get $rows $y] {
        lassign $entry x1 x2 - inst
        if {$x2 >= [$box xMin] - $reach && $x1 <= [$box xMax] + $reach} {
          lappend neighbours $inst
        }
      }
    }
  }
  set dropped 0
  foreach inst [lsort -unique $neighbours] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
      }
    }
  }
  return $dropped
}
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName]} {
    lappend changed_boxes [$inst getBBox]
  }
}
incr touched [drop_wires_beside $changed_boxes [dbu 1.0]]

# Open the cells that an earlier attempt of this ECO found without an access
# point (ECO_ACCESS_LOG, that attempt's log; see DRT-1231 below), with the
# cells beside them. Run r23's second attempt stopped first on the same pin
# as its first, so the router's misses repeat from one attempt to the next.
set access_cells {}
if {[info exists ::env(ECO_ACCESS_LOG)] && $::env(ECO_ACCESS_LOG) != ""} {
  set stream [open $::env(ECO_ACCESS_LOG)]
  set text [read $stream]
  close $stream
  set boxes {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {$name in $access_cells} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "eco: no cell $name of $::env(ECO_ACCESS_LOG)"
    }
    lappend access_cells $name
    lappend boxes [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  incr touched [drop_wires_beside $boxes [dbu 3.0]]
  puts "eco: [llength $access_cells] cells without an access point in $::env(ECO_ACCESS_LOG) opened, with their neighbours"
}

# Route again every net of a violation in sign-off's routing check
# (ECO_VIOLATIONS, its violations list: "RULE/LAYER: NET and NET at X Y um").
# Trunk nets among them that match a pattern of ECO_LIGHT_RULE_NETS (globs)
# are given the rule ECO_LIGHT_RULE: default width, double spacing. Every line must parse and
# every named net must exist.
set rerouted 0
if {[info exists ::env(ECO_VIOLATIONS)] && $::env(ECO_VIOLATIONS) != ""} {
  set stream [open $::env(ECO_VIOLATIONS)]
  set lines [split [read $stream] \n]
  close $stream
  set names {}
  foreach line $lines {
    if {[string trim $line] == ""} {
      continue
    }
    if {![regexp {^[^:]+/[^:/]+: (.*) at -?[0-9.]+ -?[0-9.]+ um$} $line -> objects]} {
      error "eco: unparsed violation line: $line"
    }
    foreach name [split [string map {" and " "\n"} $objects] \n] {
      # An obstruction, a supply or a macro ("inst:NAME", such as a
      # quadrant's abstract that a net shorts) names no net to route again
      if {$name ni {obstruction: VDD VSS} && ![string match inst:* $name]} {
        lappend names $name
      }
    }
  }
  set light_ndr "NULL"
  if {[info exists ::env(ECO_LIGHT_RULE)]} {
    set light_ndr [$block findNonDefaultRule $::env(ECO_LIGHT_RULE)]
    if {$light_ndr == "NULL"} {
      create_ndr -name $::env(ECO_LIGHT_RULE) -spacing {*2}
      set light_ndr [$block findNonDefaultRule $::env(ECO_LIGHT_RULE)]
    }
  }
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net == "NULL"} {
      error "eco: no net $name of the violations list"
    }
    set light 0
    foreach pattern [expr {$light_ndr == "NULL" ? {} : $::env(ECO_LIGHT_RULE_NETS)}] {
      if {[string match $pattern $name]} {
        set light 1
      }
    }
    if {$light} {
      $net setNonDefaultRule $light_ndr
      puts "eco: $name on the rule $::env(ECO_LIGHT_RULE)"
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
      incr rerouted
    }
  }
  puts "eco: $rerouted nets of the violations list routed again"
}

set added [llength [lmap inst [$block getInsts] {expr {[dict exists $masters [$inst getName]] ? [continue] : 1}}]]
puts "eco: $added instances added, $touched nets to route again"
# Stop before routing where only the edits are wanted
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) == 1} {
  orfs_write_db $::env(RESULTS_DIR)/5_9_eco_edits.odb
  puts "eco: dry run, edits written to 5_9_eco_edits.odb without routing"
  exit 0
}
global_route -end_incremental

# Or route every net again from its guides (ECO_ROUTE_ALL = 1), as a fresh
# detailed routing does. On the top every pass of the ECO's routing covers
# the whole die anyway (26 to 27 minutes a pass in run r23's ECO, as in a
# full routing's first passes), and a fresh routing has never stopped on
# DRT-1231.
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) == 1} {
  set opened 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr opened
    }
  }
  puts "eco: every net routed again from its guides, $opened wires dropped"
}

# Route the touched nets and fill again. The router can stop on a pin without
# an access point (DRT-1231) on a net that the repair did not touch: drop the
# wires of every net of that pin's cell and of the cells beside it (3 um, and
# the rows above and below) and route again, up to ECO_ROUTE_ATTEMPTS times.
set log_file [glob -nocomplain $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM)*.log]
set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 8}]
set seen_1231 $access_cells
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1} message]} {
    break
  }
  if {$attempt >= $attempts || ![string match *DRT-1231* $message] || $log_file == {}} {
    error $message
  }
  set stream [open [lindex $log_file 0]]
  set text [read $stream]
  close $stream
  set cells {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {$cell ni $seen_1231} {
      lappend cells $cell
    }
  }
  set boxes {}
  foreach name [lsort -unique $cells] {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "eco: no cell $name behind DRT-1231"
    }
    lappend seen_1231 $name
    lappend boxes [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: routing the nets of $name and of its neighbours again after DRT-1231 (attempt $attempt)"
  }
  puts "eco: [drop_wires_beside $boxes [dbu 3.0]] more nets opened beside them"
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
