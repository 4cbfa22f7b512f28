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

# Write the setup checks of the views from the tree on at these transitions
# of the data pin (ps), up to the design's slew limit, so that the top
# interpolates at its own edge. The points are closer below 100 ps, where
# the checks bend most. Hold checks take the fastest edge.
set setup_transitions {10 40 100 180 320}
if {$::env(ABSTRACT_ODB) != "3_place.odb"} {
  set data_inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]] && [get_name $port] != "sclk"} {
      lappend data_inputs $port
    }
  }
  set_input_transition -max [lindex $setup_transitions 0] $data_inputs
  set_input_transition -min 0 $data_inputs
}

set corner $::env(ABSTRACT_CORNER)
set lib $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $lib

# Derate the arcs of the views from the tree on. The search takes minutes a
# corner, so the placed view, which CI writes, stays as written.
if {$::env(ABSTRACT_ODB) != "3_place.odb"} {
  source $::env(PROJECT_ROOT)/flow/quadrant/derate_view.tcl
}

# The placed view carries no insertion, but write_timing_model still gives its
# clock pins clock tree paths through the unbuffered clock nets (cclk 322 ps,
# lclk 1,481 ps at the slow corner in run r10). The top's placement takes a
# macro's insertion off its arcs while clocks are ideal, and read its link
# paths 564 ps short. Drop those timing groups from the placed view.
if {$::env(ABSTRACT_ODB) == "3_place.odb"} {
  set stream [open $lib]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set group {}
  set dropped 0
  foreach line $lines {
    if {$group == {} && [regexp {^ +timing\(\) \{$} $line]} {
      set group [list $line]
      regexp {^( +)} $line -> indent
      continue
    }
    if {$group != {}} {
      lappend group $line
      if {$line == "$indent\}"} {
        if {[regexp {timing_type : (min|max)_clock_tree_path;} [join $group "\n"]]} {
          incr dropped
        } else {
          lappend kept {*}$group
        }
        set group {}
      }
      continue
    }
    lappend kept $line
  }
  if {$dropped != 4} {
    error "abstract: $dropped clock tree paths in the placed view $lib, expected four"
  }
  set stream [open $lib w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
  puts "abstract: dropped $dropped clock tree paths from the placed view"
}
puts "abstract: wrote $lib"
if {$corner == "slow"} {
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  puts "abstract: wrote $lef"

  # Write the top's routing copy without the M6 obstruction. The global router
  # blocks the layer above a macro's top obstruction, which took M7 away over
  # every quadrant (run r6), so the top obstructs M6 over the quadrants
  # itself. The routed views describe M6 along the pin edges as it is drawn:
  # each pin with the wiring of its own net that joins it there, and the
  # other nets' shapes as obstructions (also listed for the top).
  set routing_lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_routing.lef
  if {$::env(ABSTRACT_ODB) == "6_final.odb"} {
    exec python3 $::env(PROJECT_ROOT)/flow/quadrant/edge_abstract.py $::env(RESULTS_DIR)/6_final.def 0.5 \
      $lef $routing_lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_m6.txt >@ stdout
  } else {
    set stream [open $lef]
    set text [read $stream]
    close $stream
    set count [regsub {\n    LAYER M6 ;\n( +RECT [^\n]*\n)+} $text "\n" text]
    if {$count != 1} {
      error "abstract: $count M6 obstructions in $lef, expected one"
    }
    set stream [open $routing_lef w]
    puts -nonewline $stream $text
    close $stream
  }
  puts "abstract: wrote $routing_lef"
}
