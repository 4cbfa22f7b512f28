# Closing ECO on a routed database that changes threshold voltages only:
# the session that finds the swaps.
#
# ASAP7's LVT, RVT and SLVT twins of a cell share their outline and every pin
# and metal shape (their LEFs differ only in the implant layer), so swapping
# one for another keeps every wire valid: the database needs no routing, only
# a new fill, extraction and GDS. This session repairs setup, slew and hold
# in one mode against the routed parasitics, with threshold swaps alone (a
# faster twin for setup and slew, a slower one for hold), checks that
# nothing but the master of existing cells changed, and writes the swaps to
# eco_vt_swaps.txt. It writes no database: the resizer's swaps go through the
# global router's incremental mode, and a database written from it (run r10v)
# had the wires of 8 nets at swapped cells broken (sign-off lvs: opens).
# flow/lib/eco_vt_apply.tcl applies the list to the routed database in a
# session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/lib/common.tcl
read_db $::env(ECO_SOURCE)/5_route.odb
set block [ord::get_db_block]

# Libraries that the routed database lacks, such as the SLVT cells, whose
# twins a swap may take; the flow then runs with that threshold listed too
if {[info exists ::env(ECO_EXTRA_LEFS)]} {
  foreach lef $::env(ECO_EXTRA_LEFS) {
    read_lef -library $lef
  }
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
set_propagated_clock [all_clocks]

proc eco_report {when} {
  puts "eco: $when"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -violators
}
eco_report "before the repair"

# Every instance's master and every net's pins before the repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set net_count [llength [$block getNets]]

# The twin of a master at another threshold: the name ends in _R, _L or _SL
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

# A swap marks the cell's nets dirty for the global router, which crashes
# (signal 11 in addDirtyNet) unless its incremental mode is open
global_route -start_incremental

# Setup: the resizer, told to swap thresholds and nothing else
# (ECO_SEQUENCE names other moves only to see the check below fail)
set sequence [expr {[info exists ::env(ECO_SEQUENCE)] ? $::env(ECO_SEQUENCE) : "vt_swap"}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $sequence -skip_last_gasp -verbose

# Slew: a pin over its limit gets a faster driver (RVT to LVT to SLVT), one round for
# each remaining violator, until none is left or no driver can be swapped.
# The violators are read from the checker's own report.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set vt_order {R L SL}
for {set round 1} {$round <= 5} {incr round} {
  set swapped 0
  foreach pin_name [slew_violators] {
    set slash [string last / $pin_name]
    # the database keeps a hierarchical name's brackets escaped
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst == "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst == "NULL"} {
      error "eco: no instance for the slew violator $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master_name [[$driver getMaster] getName]
      if {![regexp {_(R|L|SL)$} $master_name -> vt]} {
        continue
      }
      set index [lsearch $vt_order $vt]
      if {$index < 0 || $index + 1 >= [llength $vt_order]} {
        continue
      }
      set twin [vt_twin $master_name [lindex $vt_order [expr {$index + 1}]]]
      if {$twin != ""} {
        $driver swapMaster $twin
        puts "eco: slew at $pin_name: [$driver getName] $master_name -> [$twin getName]"
        incr swapped
      }
    }
  }
  if {$swapped == 0} {
    break
  }
}

# Hold: on each path under the hold margin, a cell of the data path takes its
# slower twin (SLVT to LVT to RVT), the cell nearest the endpoint first. A
# swap stands only if the endpoint's hold slack rose, every pin of the cell
# still meets the setup margin (or its own setup slack from before, if that
# was already under it) and its inputs the hold margin (likewise); else the
# cell takes its old master back. Cells
# that drive a clock are left alone. Hold slack is read from the fast
# corner's parasitics loaded above, in the mode of ECO_SDC.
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
# A slower flop also has other hold and setup times at its own inputs
proc cell_input_hold_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set worst [expr {min($worst, [pin_slack $pin min])}]
  }
  return $worst
}
proc endpoint_hold_slack {pin} {
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {$ends == {}} {
    error "eco: no hold path to [get_full_name $pin]"
  }
  return [list [get_property [lindex $ends 0] slack] [lindex $ends 0]]
}
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_order {SL L R}
set hold_endpoints {}
foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
  lappend hold_endpoints [get_full_name [get_property $end endpoint]]
}
puts "eco: [llength $hold_endpoints] endpoints under the hold margin of $hold_margin ps"
set hold_swaps 0
set hold_left {}
foreach endpoint_name $hold_endpoints {
  set endpoint [get_pins $endpoint_name]
  lassign [endpoint_hold_slack $endpoint] slack end
  set points [get_property $end points]
  for {set index [expr {[llength $points] - 1}]} {$index >= 0 && $slack < $hold_margin} {incr index -1} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin direction] != "output" || [get_property $pin is_port]
        || [get_property $pin clocks] != ""} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set master_name [[$inst getMaster] getName]
    # one step slower at a time, while the cell has one
    while {$slack < $hold_margin && [regexp {_(R|L|SL)$} $master_name -> vt]} {
      set index_vt [lsearch $hold_order $vt]
      if {$index_vt + 1 >= [llength $hold_order]} {
        break
      }
      set twin [vt_twin $master_name [lindex $hold_order [expr {$index_vt + 1}]]]
      if {$twin == ""} {
        break
      }
      set setup_before [cell_setup_slack $cell]
      set hold_before [cell_input_hold_slack $cell]
      set old_master [$inst getMaster]
      $inst swapMaster $twin
      lassign [endpoint_hold_slack $endpoint] new_slack end
      set setup_after [cell_setup_slack $cell]
      set hold_after [cell_input_hold_slack $cell]
      if {$new_slack > $slack && $setup_after >= min($setup_before, $::env(ECO_SETUP_MARGIN))
          && $hold_after >= min($hold_before, $hold_margin)} {
        puts [format "eco: hold at %s: %s %s -> %s, hold %.1f -> %.1f ps, setup at the cell %.1f -> %.1f ps" \
          $endpoint_name [$inst getName] $master_name [$twin getName] $slack $new_slack $setup_before $setup_after]
        set slack $new_slack
        set master_name [$twin getName]
        incr hold_swaps
      } else {
        $inst swapMaster $old_master
        puts [format "eco: hold at %s: %s to %s not kept (hold %.1f -> %.1f ps, setup at the cell %.1f -> %.1f ps, hold at its inputs %.1f -> %.1f ps)" \
          $endpoint_name [$inst getName] [$twin getName] $slack $new_slack $setup_before $setup_after $hold_before $hold_after]
        break
      }
    }
    # the path may have changed with the swap
    lassign [endpoint_hold_slack $endpoint] slack end
    set points [get_property $end points]
    set index [expr {min($index, [llength $points])}]
  }
  if {$slack < $hold_margin} {
    lappend hold_left [format "%s %.1f" $endpoint_name $slack]
  }
}
puts "eco: $hold_swaps hold swaps; [llength $hold_left] endpoints still under the hold margin"
foreach line $hold_left {
  puts "eco: hold left: $line"
}

# A level's own threshold trim of its clock leaves, where one is named
# (flow/javelin/eco_clock_trim.tcl at the top); it uses the procedures above
if {[info exists ::env(ECO_CLOCK_TRIM_TCL)] && $::env(ECO_CLOCK_TRIM_TCL) != ""} {
  source $::env(ECO_CLOCK_TRIM_TCL)
}

# A level's own threshold trims of named port paths, where one is named
# (flow/javelin/eco_port_trim.tcl at the top); it uses the procedures above
if {[info exists ::env(ECO_PORT_TRIM_TCL)] && $::env(ECO_PORT_TRIM_TCL) != ""} {
  source $::env(ECO_PORT_TRIM_TCL)
}

global_route -end_incremental
eco_report "after the repair"

# Nothing may change but the threshold of existing cells
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: a threshold ECO added the instance $name"
  }
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  if {$old != $new} {
    regsub {_(R|L|SL)$} $old "" old_stem
    regsub {_(R|L|SL)$} $new "" new_stem
    if {$old_stem != $new_stem} {
      error "eco: $name changed from $old to $new, not a threshold twin"
    }
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $masters] || [llength [$block getNets]] != $net_count} {
  error "eco: a threshold ECO changed the instance or net count"
}
puts "eco: $changed instances changed threshold, none added or removed"

set stream [open $::env(RESULTS_DIR)/eco_vt_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set new [[$inst getMaster] getName]
  if {[dict get $masters $name] != $new} {
    puts $stream [list $name [dict get $masters $name] $new]
  }
}
close $stream
