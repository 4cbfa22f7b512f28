# Timing models of the clock cone's cells

# Icarus keeps a specify path at its declared delay when no IOPATH reaches it.
# Declare every path at 100 ns, so that a path the SDF misses throws its clock
# out of step instead of passing with no delay.
set unannotated_delay 100000

# Verilog expression of a Liberty function
proc verilog_function {function} {
  if {![regexp {^[A-Za-z0-9_ ()!*+^]+$} $function]} {
    return ""
  }
  return [string map {! ~ * " & " + " | " ^ " ^ "} $function]
}

# Signal ports of a Liberty cell, with direction and function
proc liberty_signal_ports {cell} {
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd] || [$port is_bus]} {
      continue
    }
    set direction [get_property [get_lib_pins "[get_name $cell]/[$port name]"] direction]
    if {$direction in {input output}} {
      lappend ports [list [$port name] $direction [$port function]]
    }
  }
  $iterator finish
  return $ports
}

# Write one cell model and return the number of its specify paths. A cell
# whose arcs or state the models cannot follow stops the session.
proc write_cell_model {stream cell_name} {
  set cell [get_lib_cells $cell_name]
  if {$cell == ""} {
    stop "no Liberty view of $cell_name"
  }
  set ports [liberty_signal_ports $cell]
  set inputs {}
  set outputs {}
  foreach port $ports {
    lassign $port name direction function
    if {$direction == "input"} {
      lappend inputs $name
    } else {
      lappend outputs $name
    }
  }

  # Sort the arcs into delay paths
  set paths {}
  set clock_edge ""
  set clock_pin ""
  set data_pin ""
  foreach arc_set [$cell timing_arc_sets] {
    set from [[$arc_set from] name]
    set to [[$arc_set to] name]
    set role [$arc_set role]
    if {$role in {combinational "Reg Clk to Q"} && [$arc_set sdf_cond] != ""} {
      stop "$cell_name has conditional delay arcs, which the models do not follow"
    }
    switch -- $role {
      combinational {
        if {[list $from $to] ni $paths} {
          lappend paths [list $from $to]
        }
      }
      "Reg Clk to Q" {
        set clock_edge [expr {[[lindex [$arc_set timing_arcs] 0] from_edge_name] == "rise" ? "posedge" : "negedge"}]
        set clock_pin $from
        lappend paths [list $from $to $clock_edge]
      }
      setup {
        set data_pin $to
      }
      hold - width {
      }
      default {
        stop "$cell_name has a $role arc, which the models do not follow"
      }
    }
  }

  # Header and ports
  set declarations {}
  foreach name $outputs {
    lappend declarations "  output $name"
  }
  foreach name $inputs {
    lappend declarations "  input $name"
  }
  puts $stream "module $cell_name ("
  puts $stream "[join $declarations ",\n"]\n);"

  # Function
  if {$clock_edge != ""} {
    # Flops by family: the Liberty gives the edge, the name the output's sense
    if {![regexp {^DFF[HL]Q(N?)x} $cell_name -> inverted] || $data_pin == "" || [llength $outputs] != 1} {
      stop "no model for the sequential cell $cell_name"
    }
    set output [lindex $outputs 0]
    puts $stream "  reg state;"
    puts $stream "  always @($clock_edge $clock_pin) state <= [expr {$inverted == "N" ? "~" : ""}]$data_pin;"
    puts $stream "  assign $output = state;"
  } else {
    foreach port $ports {
      lassign $port name direction function
      if {$direction != "output"} {
        continue
      }
      set expression [verilog_function $function]
      if {$expression == ""} {
        stop "$cell_name/$name has no function that the models can read ($function)"
      }
      puts $stream "  assign $name = $expression;"
    }
  }

  # Paths, at the unannotated delay
  puts $stream "  specify"
  foreach path $paths {
    lassign $path from to edge
    if {$edge == ""} {
      puts $stream "    ($from => $to) = ($::unannotated_delay, $::unannotated_delay);"
    } else {
      puts $stream "    ($edge $from => ($to : $data_pin)) = ($::unannotated_delay, $::unannotated_delay);"
    }
  }
  puts $stream "  endspecify"
  puts $stream "endmodule\n"
  return [llength $paths]
}

# Write a macro as its clock pins alone
proc write_stub {stream master_name pins} {
  set declarations {}
  foreach pin [lsort $pins] {
    lappend declarations "  input $pin"
  }
  puts $stream "module $master_name (\n[join $declarations ",\n"]\n);\nendmodule\n"
}
