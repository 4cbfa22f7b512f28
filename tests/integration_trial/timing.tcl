# Hand-off timing session

# Take the session's settings from the driver
set platform $env(TRIAL_PLATFORM)
set views $env(TRIAL_VIEWS)
set corner $env(TRIAL_CORNER)
set mode $env(TRIAL_MODE)
set view $env(TRIAL_VIEW)
set design $env(TRIAL_DESIGN)
set result $env(TRIAL_RESULT)
set reduce $env(TRIAL_REDUCE)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set tag "timing $design $view $mode/$corner"
if {$reduce} {
  append tag " reduced"
}

# Print a progress line
proc note {text} {
  puts "trial: $::tag: $text"
  flush stdout
}

# Write one figure to the result file
proc record {key value} {
  puts $::result_file "$key $value"
  flush $::result_file
  note "$key $value"
}

# Count the warnings that one command prints
proc counted {label script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    error "$label: $message"
  }
  # An open clock gate's SE differs from scan enable on purpose
  set gate_notes [regexp -all -line {^Warning.*differs from constraint value of 0 on pin \S+/SE\.$} $text]
  set warnings [expr {[regexp -all -line {^Warning} $text] - $gate_notes}]
  record ${label}_warnings $warnings
  if {$gate_notes > 0} {
    record ${label}_open_gate_notes $gate_notes
  }
  return $text
}

# Return the pins of the current quadrant copy that match port patterns
proc trial_ports {patterns} {
  current_instance
  set found [get_pins [lmap pattern $patterns { string cat $::path / $pattern }]]
  current_instance $::path
  return $found
}

set result_file [open $result w]

# Read the kit cells of this corner, all three thresholds
set kit_libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${kit_corner}_nldm_2*.lib*]]
note "reading [llength $kit_libs] kit libraries at $kit_corner"
counted kit_liberty {
  foreach lib $kit_libs {
    read_liberty $lib
  }
}
record kit_libraries [llength $kit_libs]

# Read the SRAM's only view
counted sram_liberty {
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}

# Read the quadrant, by its timing view or by its netlist
if {$view eq "liberty"} {
  note "reading quadrant_$corner.lib"
  counted quadrant_liberty {
    read_liberty $views/quadrant_$corner.lib
  }
} elseif {$view eq "flat"} {
  note "reading quadrant.v"
  counted quadrant_netlist {
    read_verilog $views/quadrant.v
  }
}

# Read and link the netlist
note "reading $design.v"
counted link {
  read_verilog $views/$design.v
  link_design $design
}
set leaves [get_cells -hierarchical * -filter "is_hierarchical == 0"]
record leaf_instances [llength $leaves]
set quadrants [get_cells -hierarchical * -filter "ref_name == quadrant"]
record quadrant_instances [llength $quadrants]
record sram_instances [llength [get_cells -hierarchical * -filter "ref_name == fakeregfile_128x64"]]

# Count the leaf instances that no library defines
set missing_cells 0
foreach cell $leaves {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    incr missing_cells
  }
}
record cells_without_liberty $missing_cells

# Read the level's own parasitics, reduced to pi models where a flat
# session would otherwise not fit in memory
set spef_options {}
if {$reduce} {
  set spef_options -reduce
}
note "reading ${design}_$corner.spef"
counted spef {
  read_spef {*}$spef_options $views/${design}_$corner.spef
}

# Read the quadrant's parasitics once for each copy in a flat session
if {$view eq "flat"} {
  foreach quadrant $quadrants {
    set path [get_full_name $quadrant]
    note "reading quadrant_$corner.spef for $path"
    counted spef_$path {
      read_spef {*}$spef_options -path $path $views/quadrant_$corner.spef
    }
  }
}

# Report drivers without parasitics
set annotation [counted annotation {
  report_parasitic_annotation -report_unannotated
}]
if {[regexp {Found\s+(\d+)\s+unannotated} $annotation -> unannotated]} {
  record unannotated_drivers $unannotated
}

# Open every clock gate in shift, as the integration notes say, because
# the timer passes no edge through a gate whose SE is held at 1
if {$mode eq "shift"} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  foreach cell $gates {
    set_case_analysis 0 [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    set_false_path -to [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  }
  record clock_gates_opened [llength $gates]
}

# Read the mode's constraints with the clocks propagated
set clock_tree_built 1
note "reading ${design}_$mode.sdc"
counted sdc {
  read_sdc $views/${design}_$mode.sdc
}
set_propagated_clock [all_clocks]
record clocks [llength [all_clocks]]

# Apply each quadrant's own exceptions inside each copy in a flat session,
# because the die's constraints hold only the top's own crossings. The
# quadrant's port constraints are left out, since the die's take their place.
if {$view eq "flat" && $env(TRIAL_QUADRANT_EXCEPTIONS)} {
  set channel [open $views/quadrant_$mode.sdc]
  set commands {}
  set command ""
  foreach line [split [read $channel] \n] {
    append command $line \n
    if {[info complete $command]} {
      lappend commands [string trim $command]
      set command ""
    }
  }
  close $channel
  set exceptions {}
  set boundaries {}
  foreach command $commands {
    if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path|disable_timing)\M} $command]} {
      if {[string match {*get_ports*} $command]} {
        continue
      }
      lappend exceptions $command

      # Cut the paths that such an exception bounds at quadrant ports where
      # they pass those pins, because a hierarchical pin is no endpoint and
      # the top's half of each path is timed from the quadrant's clock pin
      # at sign-off, as in the Liberty view
      dict for {name ports} $boundaries {
        if {[string match "*-to \$$name*" $command]} {
          set through [string map [list "-to \$$name" "-through \[get_ports {$ports}\]"] $command]
          regsub {^set_max_delay\s+\S+(\s+-ignore_clock_latency)?} $through {set_false_path -setup} through
          lappend exceptions $through
        }
      }
    } elseif {[regexp {^set (\w+) \[list \[get_cells.*( \[get_ports \{([^\}]*)\}\])} $command -> name element ports]} {
      lappend exceptions [string map [list $element ""] $command]
      dict set boundaries $name $ports
    } elseif {[regexp {^set \w+ \[list \[get_cells} $command]} {
      lappend exceptions $command
    }
  }
  record quadrant_exception_commands [llength $exceptions]
  foreach quadrant $quadrants {
    set path [get_full_name $quadrant]
    counted exceptions_$path {
      foreach command $exceptions {
        current_instance $path
        regsub -all {\[get_ports } $command {[trial_ports } command
        eval $command
      }
      current_instance
    }
  }
}

# Report the registers that the port budgets were placed against
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    record reference_$clock $label
  }
}
if {[info exists core_clock] && [llength [info commands mean_clock_arrival]]} {
  record core_mean_arrival [format %.1f [mean_clock_arrival $core_clock]]
}

# Count the macro clock pins that this session takes for register clock pins
set macro_clocks 0
foreach pin [all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in {quadrant fakeregfile_128x64}} {
    incr macro_clocks
  }
}
record macro_register_clock_pins $macro_clocks

# Report worst slack, total negative slack and failing endpoints
note "updating timing"
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e20} {
    record ${check}_worst none
  } else {
    record ${check}_worst [format %.1f [sta::time_sta_ui $worst]]
  }
  record ${check}_total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  record ${check}_failing [sta::endpoint_violation_count $side]
}

# Count unconstrained endpoints and the other setup checks
foreach {name flags} {
  unconstrained_endpoints {0 0 0 0 1 0 0}
  unclocked_registers {0 0 0 1 0 0 0}
  multiple_clock_pins {0 0 1 0 0 0 0}
  combinational_loops {0 0 0 0 0 1 0}
} {
  set found 0
  foreach error [sta::check_timing_cmd {*}$flags] {
    if {![regexp {(\d+)} [lindex $error 0] -> found]} {
      set found [expr {[llength $error] - 1}]
    }
    note [lindex $error 0]
    foreach object [lrange $error 1 10] {
      note "  $object"
    }
  }
  record $name $found
}

# Show the worst path of each group
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -fields {slew cap input_pins} -digits 1

record done 1
close $result_file
note "done"
