# Closing ECO on a routed database that changes threshold voltages only:
# the session that applies the swaps that flow/lib/eco_vt.tcl found
# (eco_vt_swaps.txt in this variant's results) to the routed database, with
# no router loaded, and checks that every wire stayed as it was.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_SOURCE)/5_route.odb
set block [ord::get_db_block]
if {[info exists ::env(ECO_EXTRA_LEFS)]} {
  foreach lef $::env(ECO_EXTRA_LEFS) {
    read_lef -library $lef
  }
}

# A net's wiring, as the wire's encoded entries (opcode and datum each), to
# compare before and after
proc wire_text {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return ""
  }
  set text {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend text [$wire getOpcode $i] [$wire getData $i]
  }
  return $text
}

set stream [open $::env(RESULTS_DIR)/eco_vt_swaps.txt]
set swaps [split [string trim [read $stream]] "\n"]
close $stream
if {$swaps == {}} {
  error "eco: the swap list is empty"
}
set inst_count [llength [$block getInsts]]
set net_count [llength [$block getNets]]
set nets [dict create]
foreach swap $swaps {
  lassign $swap name old new
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "eco: no instance $name in the routed database"
  }
  if {[[$inst getMaster] getName] != $old} {
    error "eco: $name is [[$inst getMaster] getName], not $old"
  }
  regsub {_(R|L|SL)$} $old "" old_stem
  regsub {_(R|L|SL)$} $new "" new_stem
  if {$old_stem != $new_stem || ![regexp {_(R|L|SL)$} $new]} {
    error "eco: $name from $old to $new is not a threshold twin"
  }
  set master [[ord::get_db] findMaster $new]
  if {$master == "NULL"} {
    error "eco: no master $new"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [wire_text $net]
    }
  }
  if {![$inst swapMaster $master]} {
    error "eco: swapMaster failed on $name"
  }
}
foreach name [dict keys $nets] {
  if {[wire_text [$block findNet $name]] != [dict get $nets $name]} {
    error "eco: the wiring of net $name changed"
  }
}
if {[llength [$block getInsts]] != $inst_count || [llength [$block getNets]] != $net_count} {
  error "eco: the instance or net count changed"
}
puts "eco: [llength $swaps] threshold swaps applied, the wiring of their [dict size $nets] nets unchanged"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_SOURCE)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
