# Flat timing across the hierarchy
set target_tag flat
source [file join [file dirname [info script]] flat_design.tcl]

# Time setup at SS and hold at every corner
set modes {f1 f2 shift}
set corner_checks {SS {setup hold} TT hold FF hold}

# Start a session for each mode and corner, unless this is one, and print the table
if {![info exists env(FLAT_SESSION)]} {
  set corners [dict keys $corner_checks]
  if {[info exists env(TARGET_CORNER)] && $env(TARGET_CORNER) != ""} {
    foreach corner $env(TARGET_CORNER) {
      if {$corner ni $corners} {
        stop "TARGET_CORNER must be SS, TT or FF, not $corner"
      }
    }
    set corners $env(TARGET_CORNER)
  }
  if {[info exists env(TARGET_MODE)] && $env(TARGET_MODE) != ""} {
    foreach mode $env(TARGET_MODE) {
      if {$mode ni $modes} {
        stop "TARGET_MODE must be f1, f2 or shift, not $mode"
      }
    }
    set modes $env(TARGET_MODE)
  }

  # Run the sessions one after the other and collect their rows
  set measured [dict create]
  set broken {}
  foreach corner $corners {
    foreach mode $modes {
      set started [clock seconds]
      set env(FLAT_SESSION) [list $mode $corner]
      set session [open "|sta -threads [sta::thread_count] -no_init -no_splash -exit [info script] 2>@1"]
      set finished 0
      while {[gets $session line] >= 0} {
        puts $line
        if {[regexp {^flat: row (.*)$} $line -> row]} {
          dict set measured [lrange $row 0 2] [lrange $row 3 end]
        }
        if {$line == "flat: session $mode $corner finished"} {
          set finished 1
        }
      }
      if {[catch {close $session}] || !$finished} {
        lappend broken "$mode $corner"
      }
      puts "flat: $mode at $corner took [expr {[clock seconds] - $started}] s"
    }
  }
  unset env(FLAT_SESSION)

  # Print every expected row, and count each one that is negative or missing
  puts ""
  puts [format "%-6s %-6s %-6s %12s %16s %10s" mode corner check "worst (ps)" "TNS (ps)" failing]
  set expected 0
  set negative 0
  set missing 0
  foreach mode $modes {
    foreach corner $corners {
      foreach check [dict get $corner_checks $corner] {
        incr expected
        set key [list $mode $corner $check]
        if {![dict exists $measured $key]} {
          puts [format "%-6s %-6s %-6s %12s %16s %10s" $mode $corner $check "not timed" - -]
          incr missing
          continue
        }
        lassign [dict get $measured $key] worst tns count
        puts [format "%-6s %-6s %-6s %12.1f %16.1f %10d" $mode $corner $check $worst $tns $count]
        incr negative [expr {$worst < 0}]
      }
    }
  }
  puts ""
  if {$broken != {}} {
    puts "flat: ERROR in the sessions of [join $broken {, }]"
  }
  if {$missing > 0} {
    puts "flat: ERROR $missing of $expected rows not timed"
  }
  if {$negative > 0} {
    puts "flat: FAIL, negative slack in $negative of $expected rows"
  }
  if {$broken != {} || $missing > 0 || $negative > 0} {
    exit 1
  }
  puts "flat: PASS, $expected rows"
  exit 0
}

# Take this session's mode and corner
lassign $env(FLAT_SESSION) mode corner
if {$mode ni $modes || ![dict exists $corner_checks $corner]} {
  stop "no flat session for mode $mode at corner $corner"
}

# Exception commands of the quadrant's SDC, with the variables that they use
proc quadrant_exceptions {mode} {
  set file [required_file [file join $::project_root constraints quadrant_$mode.sdc] "quadrant $mode constraints"]
  set stream [open $file]
  set commands {}
  set command ""
  foreach line [split [read $stream] "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set command [string trim $command]
    if {$command != "" && ![string match #* $command]} {
      lappend commands $command
    }
    set command ""
  }
  close $stream

  set exceptions [lsearch -all -inline -regexp $commands {^set_(max_delay|min_delay|false_path|multicycle_path)\s}]
  set kept {}
  foreach command $commands {
    if {$command in $exceptions} {
      lappend kept $command
    } elseif {[regexp {^set\s+(\w+)\s} $command -> name] && [lsearch -regexp $exceptions "\\\$$name\\M"] >= 0} {
      lappend kept $command
    }
  }
  return $kept
}

# Issue an exception inside a quadrant copy. A bound to or from one of the
# quadrant's ports becomes a bound through that port's pin here, because a
# hierarchical pin is neither a startpoint nor an endpoint, so one exception
# may turn into two.
proc copy_exception {command arguments} {
  set common {}
  set ends [dict create -from {{}} -to {{}}]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word ni {-from -to}} {
      lappend common $word
      continue
    }
    incr index
    set leaves {}
    set pins {}
    foreach object [concat {*}[lindex $arguments $index]] {
      if {[sta::object_type $object] == "Pin" && [get_property $object is_hierarchical]} {
        lappend pins $object
      } else {
        lappend leaves $object
      }
    }
    set choices {}
    if {$leaves != {}} {
      lappend choices [list $word $leaves]
    }
    if {$pins != {}} {
      lappend choices [list -through $pins]
    }
    dict set ends $word $choices
  }

  # OpenSTA reads the caller's command text as a list, so call through eval
  foreach start [dict get $ends -from] {
    foreach end [dict get $ends -to] {
      eval [concat [list ::$command] $common $start $end]
    }
  }
}

# Load the top and its four quadrants flat at this corner
set clock_tree_built 1
load_netlists javelin $corner
load_parasitics javelin $corner

# Stop on a driver that has loads but no parasitics. The unloaded ones, such
# as tie cells, the tree's dummy loads and unused input ports, may stay bare.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name == "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin == "NULL"} {
    stop "cannot find the unannotated driver $name"
  }
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] == "wire"} {
      puts "flat: no parasitics on the loaded net of $name"
      incr bare
      break
    }
  }
  $edges finish
}
if {$bare > 0} {
  stop "$bare loaded nets have no parasitics at $corner"
}

# Open every clock gate in shift. Scan enable holds each gate's SE at 1 there,
# and the timer passes no clock edge through a gate whose SE is held at 1, so
# without this every register behind a gate goes untimed in shift. SE at 0
# lets the edge through, and the gates' enables, which shift does not use,
# are left untimed.
if {$mode == "shift"} {
  set gate_tests {}
  set gate_enables {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gate_tests {*}[get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    lappend gate_enables {*}[get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  }
  if {$gate_tests == {} || [llength $gate_tests] != [llength $gate_enables]} {
    stop "shift: found [llength $gate_tests] clock gate SE pins and [llength $gate_enables] enables"
  }
  set_case_analysis 0 $gate_tests
  set_false_path -to $gate_enables
  puts "flat: shift holds the SE pins of [llength $gate_tests] clock gates at 0 and leaves their enables untimed"
}

# Read the mode's constraints in this session alone, as sign-off does. The
# SDC helper that places the port budgets walks every path at each register
# clock pin and looks its clock up in the current mode, so with a second mode
# loaded it met clocks that this mode lacks and stopped.
set sdc [required_file [file join $project_root constraints javelin_$mode.sdc] "$mode constraints"]
puts "flat: reading $sdc"
sta::redirect_string_begin
set failed [catch {
  read_sdc $sdc

  # The top's SDC sees each quadrant as a block, so give every copy the
  # crossing bounds of the quadrant's own SDC. Inside a copy the
  # quadrant's ports are pins of that copy.
  set exceptions [quadrant_exceptions $mode]
  rename ::get_ports ::flat_get_ports
  proc ::get_ports {args} {
    return [eval [concat get_pins $args]]
  }
  foreach copy $quadrant_copies {
    current_instance $copy
    foreach command $exceptions {
      regexp {^(\S+)\s+(.*)$} $command -> name rest
      if {$name == "set"} {
        eval $command
      } else {
        copy_exception $name [eval "list $rest"]
      }
    }
  }
  current_instance
  rename ::get_ports ""
  rename ::flat_get_ports ::get_ports
} message]
set log [sta::redirect_string_end]
set gate_notes 0
foreach line [split $log "\n"] {
  if {[regexp {^Warning.*differs from constraint value of 0 on pin \S+/SE\.$} $line]} {
    incr gate_notes
  } elseif {[regexp {^(Warning|Error)} $line]} {
    puts $line
  }
}
if {$gate_notes > 0} {
  puts "flat: $gate_notes clock gates' SE pins held at 0 against scan enable, as set above"
}
if {$failed} {
  stop "mode $mode: $message"
}
set unmatched [regexp -all -line {not found|no valid objects} $log]
if {$unmatched > 0} {
  stop "mode $mode: $unmatched warnings of names that match nothing in the flat design"
}
puts "flat: $mode has [llength $exceptions] quadrant exception commands in each of 4 copies"

# Name the registers that the port budgets count from
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock register
  puts "flat: $clock port budgets from $register"
}

# The SRAM has a typical view alone, so its own delays take twice the OCV.
# The top's SDC says the same, and this repeats it in case a mode lacks it.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_propagated_clock [all_clocks]

# Count the endpoints that no check reaches
set unconstrained 0
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  regexp {(\d+)} [lindex $error 0] -> unconstrained
}
puts "flat: $unconstrained unconstrained endpoints in $mode at $corner"

# Time recovery, removal and clock gating as well, as sign-off does
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Measure each check of this corner
foreach check [dict get $corner_checks $corner] {
  puts "flat: timing $check in $mode at $corner"
  set side [dict get {setup max hold min} $check]
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  if {abs($worst) > 1e9} {
    stop "mode $mode has no constrained $check path at $corner"
  }
  set tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set failing [sta::endpoint_violation_count $side]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  puts [format "flat: worst %s %s %.1f ps at %s from %s" $mode $check $worst \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  puts "flat: row [list $mode $corner $check $worst $tns $failing]"

  # List the failing endpoints where asked, each with the top-level pin at
  # which its path enters a quadrant, or the endpoint itself
  if {[info exists env(FLAT_ENDPOINTS)] && $env(FLAT_ENDPOINTS) != "" && $failing > 0} {
    set file $env(FLAT_ENDPOINTS).$mode.$corner.$check
    set stream [open $file w]
    foreach path [find_timing_paths -path_delay $side -group_path_count $failing -endpoint_path_count 1 -slack_max 0] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set entry $endpoint
      set outside ""
      foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {![regexp {^(u_quadrant[0-9])/} $name -> copy]} {
          set outside $name
        } elseif {$outside != ""} {
          set net [get_full_name [get_nets -of_objects [get_property $point pin]]]
          set entry [expr {[get_pins -quiet $net] != {} ? $net : "$copy/?"}]
          break
        }
      }
      puts $stream [format "%.1f %s %s" [get_property $path slack] $entry $endpoint]
    }
    close $stream
    puts "flat: $failing failing $check endpoints listed in $file"
  }
}
puts "flat: session $mode $corner finished"
