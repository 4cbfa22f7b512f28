# Top: the band's early clock leaves trimmed by threshold, in the threshold
# ECO's session (flow/lib/eco_vt.tcl sources this where ECO_CLOCK_TRIM_TCL
# names it, after its repairs and with the global router's incremental mode
# open).
#
# The skew across the hierarchy is the quadrants' latest register against
# the band's earliest. The band's earliest registers sit on a few leaf
# drivers of its local trees that come early: run r27v's sign-off read the
# band from 476.6 ps (a crossbar lane's send_data[4]) with its 2nd
# percentile at 491.8 ps and its median at 526.3 ps at SS, and the
# quadrants' latest at 589.8 ps, a skew of 113.2 ps against 100 ps
# (scripts/targets/clock_targets.tcl). Each leaf driver of the band,
# buffer or clock gate, whose earliest register comes before the band's
# ECO_CLOCK_TRIM_SHARE percentile takes its slower twin (SLVT to LVT to
# RVT), one step at a time, while its earliest register stays under that
# floor. A step stands only if the leaf's earliest register came later, its
# latest stays at or under the band's 98th percentile, every register on the
# leaf keeps the setup margin at each pin (or its own slack from before, if
# that was already under it) and the hold margin at its inputs (likewise);
# else the leaf takes its old master back. The quadrants, the clock mux and
# the SRAMs are left alone, as the trunk's own trim after the tree leaves
# them (trunk_trim in flow/javelin/clock_trunk.tcl). Arrivals are the core
# clock's latest at the slow corner, in the session's mode.

# Latest arrival of the core clock's rising edge at a pin, in ps, or -1
proc trim_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {CCLK_A} [$path tag]]} {
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {$found == {}} {
    return -1
  }
  return [tcl::mathfunc::max {*}$found]
}

# The band's registers by leaf driver: driver name -> list of register instances
proc trim_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set instance [get_full_name [$pin instance]]
    if {[string match u_quadrant* $instance] || [string match u_clock_mux/* $instance]
        || [string match *u_sram* $instance]} {
      continue
    }
    set driver ""
    foreach term [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver == ""} {
      continue
    }
    dict lappend leaves [$driver getName] [list $instance [get_full_name $pin]]
  }
  return $leaves
}

# Earliest and latest arrival over a leaf's registers. The vertices' own
# paths are read, which the timer brings up to date only when a slack is
# asked for: without the query first, each step read the arrivals from
# before its swap (the LVT step of every leaf read no change in the first
# trial, on variant r27v).
proc trim_span {registers} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach entry $registers {
    set arrival [trim_arrival [get_pins [lindex $entry 1]]]
    if {$arrival > 0} {
      lappend arrivals $arrival
    }
  }
  if {$arrivals == {}} {
    return {-1 -1}
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Worst setup slack over every pin and worst hold slack over the data inputs
# of a leaf's registers
proc trim_slacks {registers} {
  set setup 1e30
  set hold 1e30
  foreach entry $registers {
    set cell [get_cells [lindex $entry 0]]
    set setup [expr {min($setup, [cell_setup_slack $cell])}]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] == "CLK"} {
        continue
      }
      set hold [expr {min($hold, [pin_slack $pin min])}]
    }
  }
  return [list $setup $hold]
}

proc trim_percentile {sorted share} {
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]]
}

set trim_share [expr {[info exists ::env(ECO_CLOCK_TRIM_SHARE)] ? $::env(ECO_CLOCK_TRIM_SHARE) : 0.02}]
set leaves [trim_leaves]
sta::worst_slack_cmd max
set all {}
dict for {name registers} $leaves {
  foreach entry $registers {
    set arrival [trim_arrival [get_pins [lindex $entry 1]]]
    if {$arrival > 0} {
      lappend all $arrival
    }
  }
}
if {$all == {}} {
  error "eco: clock trim found no band register with a core clock arrival"
}
set all [lsort -real $all]
set floor [trim_percentile $all $trim_share]
set ceiling [trim_percentile $all 0.98]
puts [format "eco: clock trim, band %d registers on %d leaves, %.1f to %.1f ps, floor %.1f ps (%.0f%%), ceiling %.1f ps (98%%)" \
  [llength $all] [dict size $leaves] [lindex $all 0] [lindex $all end] $floor [expr {100 * $trim_share}] $ceiling]

# Slow one clock driver a threshold step at a time while the earliest of
# its registers stays under the floor; returns the steps kept
proc trim_node {name registers floor ceiling} {
  set trim_order {SL L R}
  lassign [trim_span $registers] early late
  if {$early < 0 || $early >= $floor} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $name]
  set master_name [[$inst getMaster] getName]
  set kept 0
  while {$early < $floor && [regexp {_(R|L|SL)$} $master_name -> vt]} {
    set step [lsearch $trim_order $vt]
    if {$step + 1 >= [llength $trim_order]} {
      break
    }
    set twin [vt_twin $master_name [lindex $trim_order [expr {$step + 1}]]]
    if {$twin == ""} {
      break
    }
    lassign [trim_slacks $registers] setup_before hold_before
    set old_master [$inst getMaster]
    $inst swapMaster $twin
    lassign [trim_span $registers] new_early new_late
    lassign [trim_slacks $registers] setup_after hold_after
    if {$new_early > $early && $new_late <= max($late, $ceiling)
        && $setup_after >= min($setup_before, $::env(ECO_SETUP_MARGIN))
        && $hold_after >= min($hold_before, $::env(ECO_HOLD_MARGIN))} {
      puts [format "eco: clock trim %s (%d registers): %s -> %s, earliest %.1f -> %.1f ps, latest %.1f -> %.1f ps, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
        $name [llength $registers] $master_name [$twin getName] $early $new_early $late $new_late \
        $setup_before $setup_after $hold_before $hold_after]
      set early $new_early
      set late $new_late
      set master_name [$twin getName]
      incr kept
    } else {
      $inst swapMaster $old_master
      puts [format "eco: clock trim %s to %s not kept (earliest %.1f -> %.1f ps, latest %.1f -> %.1f ps, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps)" \
        $name [$twin getName] $early $new_early $late $new_late \
        $setup_before $setup_after $hold_before $hold_after]
      break
    }
  }
  return $kept
}

# The leaves first; then, for leaves still under the floor, the clock buffer
# that drives them, if every leaf that it drives is a leaf of the band's
# registers (a tap's buffers and the trunk are left alone)
set trim_swaps 0
dict for {name registers} $leaves {
  incr trim_swaps [trim_node $name $registers $floor $ceiling]
}
set parents [dict create]
dict for {name registers} $leaves {
  lassign [trim_span $registers] early late
  if {$early < 0 || $early >= $floor} {
    continue
  }
  set inst [[ord::get_db_block] findInst $name]
  set input [lindex [lsearch -all -inline -not [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : ""}}] ""] 0]
  if {$input == "" || [$input getNet] == "NULL"} {
    continue
  }
  foreach term [[$input getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set parent [[$term getInst] getName]
      if {[string match clkbuf_* $parent]} {
        dict set parents $parent 1
      }
    }
  }
}
foreach parent [dict keys $parents] {
  set inst [[ord::get_db_block] findInst $parent]
  set children {}
  set registers {}
  set all_leaves 1
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] == "NULL"} {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      if {[$load isInputSignal]} {
        set child [[$load getInst] getName]
        if {![dict exists $leaves $child]} {
          set all_leaves 0
        } else {
          lappend registers {*}[dict get $leaves $child]
        }
      }
    }
  }
  if {$all_leaves && $registers != {}} {
    incr trim_swaps [trim_node $parent $registers $floor $ceiling]
  }
}
sta::worst_slack_cmd max
set all {}
dict for {name registers} $leaves {
  foreach entry $registers {
    set arrival [trim_arrival [get_pins [lindex $entry 1]]]
    if {$arrival > 0} {
      lappend all $arrival
    }
  }
}
set all [lsort -real $all]
puts [format "eco: clock trim, %d threshold steps, band now %.1f to %.1f ps" $trim_swaps [lindex $all 0] [lindex $all end]]
