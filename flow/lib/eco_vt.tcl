# Closing ECO on a routed database that changes threshold voltages only:
# the session that finds the swaps.
#
# ASAP7's LVT, RVT and SLVT twins of a cell share their outline and every pin
# and metal shape (their LEFs differ only in the implant layer), so swapping
# one for another keeps every wire valid: the database needs no routing, only
# a new fill, extraction and GDS. This session repairs setup and slew in one
# mode against the routed parasitics, with threshold swaps alone, checks that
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
