# Derated arcs of a quadrant view

# write_timing_model sets every derate aside while it searches, so each arc
# that it writes is underated. This searches the same design again with the
# SDC's derates. Each setup check becomes a table over the data pin's
# transition at the points of $setup_transitions, each hold check takes the
# fastest edge, and each delay table moves by the difference. It takes $lib,
# $corner and $setup_transitions from abstract.tcl.
set started [clock seconds]

# Read the view's timing groups: each delay or check table by pin, related
# pin, timing type and edge
set stream [open $lib]
set lines [split [read $stream] "\n"]
close $stream
set tables [dict create]
set pin ""
set related ""
set type ""
set templates ""
set index 0
foreach line $lines {
  if {$templates == "" && [regexp {^\s*lu_table_template\(} $line]} {
    set templates $index
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]
            || [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set table [list $pin $related $type $edge]
  } elseif {[regexp {^\s*values\(} $line] && [info exists table]} {
    if {![regexp {^\s*values\("[^"]*"\);\s*$} $line]} {
      error "abstract: table of [join $table { }] spans lines in $lib"
    }
    dict lappend tables $table $index
    unset table
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    unset -nocomplain table
  }
  incr index
}
if {$templates == ""} {
  error "abstract: no lu_table_template in the header of $lib"
}
proc table_values {line} {
  regexp {values\("([^"]*)"\)} $line -> text
  return [lmap value [split $text ","] { string trim $value }]
}

# Sort the groups: checks at the inputs, clock to output, input to output
set checks [dict create]
set outputs [dict create]
set paths [dict create]
dict for {table where} $tables {
  lassign $table pin related type edge
  if {[string match setup_* $type] || [string match hold_* $type]} {
    set values [table_values [lindex $lines $where]]
    if {[llength $where] != 1 || [llength $values] != 1} {
      error "abstract: check [join $table { }] is not one scalar in $lib"
    }
    dict set checks $table [lindex $values 0]
  } elseif {$type == "rising_edge"} {
    dict set outputs $table $where
  } elseif {$type == "combinational"} {
    dict set paths $table $where
  } elseif {![string match *_clock_tree_path $type]} {
    error "abstract: unexpected timing type $type at $pin in $lib"
  }
}
puts "abstract: [dict size $checks] check, [dict size $outputs] clock to output and [dict size $paths] input to output tables"

# Keep the model's conditions: no load on the outputs and no arrival at the
# inputs but the searched one
set_operating_conditions -analysis_type on_chip_variation
set_load 0 [all_outputs]
unset_input_delay [all_inputs]
set clocks [dict create]
foreach clock [all_clocks] {
  dict set clocks [get_name [lindex [get_property $clock sources] 0]] $clock
}

# Find each check arc as write_timing_model does, with the derates: the
# latest data less the earliest capture clock plus the setup time, or the
# latest capture clock less the earliest data plus the hold time, the worst
# over the registers that the input reaches. Each input is launched by the
# clock of its checks, so that no edge of another clock enters the times.
# Hold takes the inputs' fastest edge (their -min transition is 0) at the
# first point. Each search goes only to the input's fanout, which is eight
# times as fast as a search of every endpoint and finds the same arcs.
set related [dict create]
foreach table [dict keys $checks] {
  dict set related [lindex $table 0] [lindex $table 1] 1
}
set derated [dict create]
set searched 0
dict for {name pins} $related {
  set port [get_ports $name]
  set reached [get_fanout -from $port -endpoints_only -flat]
  foreach pin [dict keys $pins] {
    set clock [dict get $clocks $pin]
    set_input_delay 0 -clock $clock $port
    foreach point $setup_transitions {
      set_input_transition -max $point $port
      set sides [expr {$point == [lindex $setup_transitions 0] ? "min_max" : "max"}]
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -to $reached -path_delay $sides \
          -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
          set capture [$end target_clk_edge]
          if {$capture == "NULL" || [$capture clock] != $clock || [$end is_output_delay]} {
            continue
          }
          set side [$end min_max]
          set type [expr {$side == "max" ? "setup" : "hold"}]
          append type [expr {[$capture transition] in {rise ^} ? "_rising" : "_falling"}]
          set key [list $name $pin $type $edge [expr {$side == "max" ? $point : 0}]]
          set data [expr {[[$end path] arrival] * 1e12}]
          set latency [expr {[$end target_clk_delay] * 1e12}]
          set check [expr {[$end margin] * 1e12}]
          set arc [expr {$side == "max" ? $data - $latency + $check : $latency - $data + $check}]
          if {![dict exists $derated $key] || $arc > [dict get $derated $key]} {
            dict set derated $key $arc
          }
        }
      }
    }
    set_input_transition -max [lindex $setup_transitions 0] $port
    unset_input_delay $port
  }
  incr searched
  if {$searched % 400 == 0} {
    puts "abstract: searched $searched of [dict size $related] inputs in [expr {[clock seconds] - $started}] s"
  }
}
puts "abstract: derated checks found in [expr {[clock seconds] - $started}] s"

# Give each check its derated values: setup at every point, hold at 0 ps
set values [dict create]
set missing 0
dict for {table value} $checks {
  set points [expr {[string match setup_* [lindex $table 2]] ? $setup_transitions : 0}]
  set found [lmap point $points {
    if {![dict exists $derated [list {*}$table $point]]} break
    dict get $derated [list {*}$table $point]
  }]
  if {[llength $found] == [llength $points]} {
    dict set values $table $found
  } else {
    incr missing
  }
}
if {$missing > 0} {
  puts "abstract: $missing checks not found by the derated search keep their values"
}

# Time the delay arcs underated. The top derates a view's delay arcs as it
# derates every cell, so derated times here would count the derate twice.
# One timing group serves the top's early and late paths, and
# write_timing_model fills it with the latest arrival. The fast and typical
# views take the earliest arrival instead, because at the top they judge hold.
unset_timing_derate
set side [expr {$corner == "slow" ? "max" : "min"}]
set moves [dict create]
if {$corner != "slow"} {
  set arrival [dict create]
  foreach limit {max min} {
    foreach clock [all_clocks] {
      foreach edge {rise fall} {
        set ends [find_timing_paths -from [all_registers -clock $clock -clock_pins] -${edge}_to [all_outputs] -path_delay $limit \
          -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
          set table [list [get_full_name [$end pin]] [get_name [lindex [get_property $clock sources] 0]] rising_edge $edge]
          dict set arrival $limit $table [expr {[[$end path] arrival] * 1e12}]
        }
      }
    }
  }
  foreach table [dict keys $outputs] {
    if {[dict exists $arrival max $table] && [dict exists $arrival min $table]} {
      dict set moves $table [expr {[dict get $arrival min $table] - [dict get $arrival max $table]}]
    } else {
      incr missing
    }
  }
}

# Index the input to output arcs by the input's transition too. Each row is
# the written table moved by the arrival at its point less the written
# arrival, which is the latest at the first point.
set rows [dict create]
foreach table [dict keys $paths] {
  lassign $table output input type edge
  set port [get_ports $input]
  set_input_delay 0 -clock [dict get $clocks cclk] $port
  set found {}
  foreach point [list written {*}$setup_transitions] {
    set limit [expr {$point == "written" ? "max" : $side}]
    set_input_transition [expr {$point == "written" ? [lindex $setup_transitions 0] : $point}] $port
    set end [lindex [find_timing_paths -from $port -${edge}_to [get_ports $output] -path_delay $limit] 0]
    if {$end == ""} {
      break
    }
    lappend found [expr {[[$end path] arrival] * 1e12}]
  }
  set_input_transition -max [lindex $setup_transitions 0] $port
  set_input_transition -min 0 $port
  unset_input_delay $port
  if {[llength $found] == [llength $setup_transitions] + 1} {
    dict set rows $table [lmap arrival [lrange $found 1 end] { expr {$arrival - [lindex $found 0]} }]
  } else {
    incr missing
  }
}
puts "abstract: delay arcs timed in [expr {[clock seconds] - $started}] s"

# Write the checks, with setup over the data pin's transition
set points_text [join [lmap point $setup_transitions { format %.5f $point }] ", "]
dict for {table found} $values {
  set where [dict get $tables $table]
  set text [join [lmap value $found { format %.5f $value }] ", "]
  lset lines $where [regsub {values\("[^"]*"\)} [lindex $lines $where] "values(\"$text\")"]
  if {[llength $found] > 1} {
    set header [expr {$where - 1}]
    if {![regsub {_constraint\(scalar\)} [lindex $lines $header] "_constraint(constrained_transition)" line]} {
      error "abstract: no scalar header above the check [join $table { }] in $lib"
    }
    lset lines $header $line
  }
}

# Move the clock to output tables in every entry
dict for {table move} $moves {
  foreach where [dict get $tables $table] {
    set line [lindex $lines $where]
    set entries [lmap value [table_values $line] { format %.5f [expr {$value + $move}] }]
    lset lines $where [regsub {values\("[^"]*"\)} $line "values(\"[join $entries {, }]\")"]
  }
}

# Write the input to output tables, one row a point
set loads ""
dict for {table shifts} $rows {
  set where [dict get $tables $table]
  set written [table_values [lindex $lines $where]]
  set header [expr {$where - 2}]
  if {![regexp {^(\s*)index_1\(("[^"]*")\);\s*$} [lindex $lines [expr {$where - 1}]] -> indent loads]
      || ![regsub {^(\s*cell_(rise|fall))\(\w+\)} [lindex $lines $header] {\1(transition_load)} line]} {
    error "abstract: unexpected layout of the table [join $table { }] in $lib"
  }
  lset lines $header $line
  lset lines [expr {$where - 1}] "${indent}index_1(\"$points_text\");\n${indent}index_2($loads);"
  set table_rows [lmap shift $shifts {
    format {"%s"} [join [lmap value $written { format %.5f [expr {$value + $shift}] }] ", "]
  }]
  lset lines $where "${indent}values([join $table_rows {, }]);"
}

# Add the templates to the header
set template_lines [list \
  "  lu_table_template(constrained_transition) \{" \
  "    variable_1 : constrained_pin_transition;" \
  "    index_1(\"$points_text\");" \
  "  \}"]
if {$loads != ""} {
  lappend template_lines \
    "  lu_table_template(transition_load) \{" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1(\"$points_text\");" \
    "    index_2($loads);" \
    "  \}"
}
set lines [linsert $lines $templates {*}$template_lines]
set stream [open $lib w]
puts -nonewline $stream [join $lines "\n"]
close $stream

# Report the changes by kind
proc spread {label sizes} {
  set sizes [lsort -real $sizes]
  set count [llength $sizes]
  if {$count > 0} {
    puts [format "abstract: %s, %d tables, median %.1f ps, from %.1f to %.1f ps" $label $count \
      [lindex $sizes [expr {$count / 2}]] [lindex $sizes 0] [lindex $sizes end]]
  }
}
foreach {kind point} [list setup [lindex $setup_transitions 0] hold 0] {
  spread "$kind moved at $point ps" [lmap {table found} $values {
    if {![string match $kind* [lindex $table 2]]} continue
    expr {[lindex $found 0] - [dict get $checks $table]}
  }]
}
spread "setup rise from [lindex $setup_transitions 0] to [lindex $setup_transitions end] ps" [lmap {table found} $values {
  if {[llength $found] < 2} continue
  expr {[lindex $found end] - [lindex $found 0]}
}]
spread "clock to output moved" [dict values $moves]
spread "input to output moved at [lindex $setup_transitions end] ps" [lmap shifts [dict values $rows] { lindex $shifts end }]
if {$missing > 0} {
  puts "abstract: $missing tables in all keep their written values"
}
puts "abstract: derated $lib, setup over [join $setup_transitions {, }] ps on [dict size $related] inputs, in [expr {[clock seconds] - $started}] s"
