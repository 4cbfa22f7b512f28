# Quadrant abstract for one corner
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_ODB)

# Ignore set_driving_cell while the SDC is read. write_timing_model would
# count the clock port's driver into every arc, and the top adds its own.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Views from the tree on carry its insertion in every arc. The placed view
# has ideal clocks, so it carries no latency.
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::env(ABSTRACT_ODB) == "3_place.odb"} {
  set_clock_latency -source 0 [all_clocks]
} else {
  set_propagated_clock [all_clocks]
}

set corner $::env(ABSTRACT_CORNER)
set lib $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $lib
puts "abstract: wrote $lib"
if {$corner == "slow"} {
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  puts "abstract: wrote $lef"

  # Write the top's routing copy without the M6 obstruction. The global router
  # blocks the layer above a macro's top obstruction, which took M7 away over
  # every quadrant (run r6). The top obstructs M6 over the quadrants itself.
  set stream [open $lef]
  set text [read $stream]
  close $stream
  set count [regsub {\n    LAYER M6 ;\n( +RECT [^\n]*\n)+} $text "\n" text]
  if {$count != 1} {
    error "abstract: $count M6 obstructions in $lef, expected one"
  }
  set routing_lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_routing.lef
  set stream [open $routing_lef w]
  puts -nonewline $stream $text
  close $stream
  puts "abstract: wrote $routing_lef"
}
