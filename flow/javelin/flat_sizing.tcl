# Flat sizing of the top's drivers
set target_tag sizing
set sizing_script [file normalize [info script]]
set flat_timing [file join [file dirname $sizing_script] .. .. scripts targets flat_timing.tcl]
set flat_timing [file normalize $flat_timing]

# Print a progress line at once, also through a pipe
proc say {message} {
  puts "sizing: $message"
  flush stdout
}

# Stop before any session is loaded
proc halt {message} {
  say "ERROR $message"
  exit 1
}

# Read the settings
set margin 15.0
if {[info exists env(FLAT_SIZING_MARGIN)] && $env(FLAT_SIZING_MARGIN) != ""} {
  set margin $env(FLAT_SIZING_MARGIN)
}
if {![string is double -strict $margin]} {
  halt "FLAT_SIZING_MARGIN must be a number of ps, not $margin"
}
if {![info exists env(FLAT_SIZING_OUT)] || $env(FLAT_SIZING_OUT) == ""} {
  halt "FLAT_SIZING_OUT must name the file for the list of swaps"
}
set swap_file [file normalize $env(FLAT_SIZING_OUT)]
if {![file readable $flat_timing]} {
  halt "flat timing script not found: $flat_timing"
}

# Bound the sizing. A larger cell is legalized in place later, so each
# cell moves at most three drive steps and to at most twice its own area.
set rounds 6
set most_steps 3
set most_area_ratio 2.0

# Start one session for each step, unless this is one, and print the tables
if {![info exists env(FLAT_SIZING_SESSION)]} {
  if {![file isdirectory [file dirname $swap_file]]} {
    halt "folder for FLAT_SIZING_OUT not found: [file dirname $swap_file]"
  }

  # Remove an old list, so that a failed run leaves none behind
  file delete -force $swap_file

  set rows [dict create]
  set times {}
  set swap_types {}
  set stepped_back 0
  set new_failing 0

  # Run one session, echo its lines and keep its rows
  proc run_session {session} {
    global rows times swap_types stepped_back new_failing sizing_script
    set started [clock seconds]
    set ::env(FLAT_SIZING_SESSION) $session
    say "starting the session $session"
    set pipe [open "|sta -threads [sta::thread_count] -no_init -no_splash -exit $sizing_script 2>@1"]
    set finished 0
    set types {}
    while {[gets $pipe line] >= 0} {
      puts $line
      if {[regexp {^sizing: row (.*)$} $line -> row]} {
        dict set rows [lrange $row 0 3] [lrange $row 4 end]
      }
      if {[regexp {^sizing: swap type (\S+) (\d+)$} $line -> type count]} {
        lappend types $type $count
      }
      if {[regexp {^sizing: hold took back (\d+) steps} $line -> count]} {
        incr stepped_back $count
      }
      if {[regexp {^sizing: (\d+) hold endpoints fail after the swaps and not before} $line -> count]} {
        incr new_failing $count
      }
      if {$line == "sizing: session $session finished"} {
        set finished 1
      }
    }
    set failed [catch {close $pipe}]
    unset ::env(FLAT_SIZING_SESSION)
    set seconds [expr {[clock seconds] - $started}]
    lappend times $session $seconds
    say "session $session took $seconds s"
    if {$failed || !$finished} {
      say "ERROR the session $session did not finish"
      exit 1
    }
    if {[lindex $session 0] != "check"} {
      set swap_types $types
    }
  }

  # Size at SS, then check hold at FF in both modes that have it
  run_session {setup f1 SS}
  run_session {hold f1 FF}
  run_session {hold shift FF}

  # Time setup again if hold took any step back
  if {$stepped_back > 0} {
    run_session {check f1 SS}
  }

  # Print every row that the sessions measured
  puts ""
  puts [format "%-7s %-6s %-6s %-6s %12s %14s %8s %8s" stage mode corner check "worst (ps)" "TNS (ps)" failing "< margin"]
  foreach key [dict keys $rows] {
    lassign $key check mode corner stage
    lassign [dict get $rows $key] worst tns failing below
    puts [format "%-7s %-6s %-6s %-6s %12.1f %14.1f %8d %8s" $stage $mode $corner $check $worst $tns $failing $below]
  }

  # Print the swaps by cell type and the time of each session
  puts ""
  set total 0
  foreach {type count} $swap_types {
    puts [format "%-40s %5d" $type $count]
    incr total $count
  }
  puts [format "%-40s %5d" "swaps in $swap_file" $total]
  puts ""
  foreach {session seconds} $times {
    puts [format "%-14s %6d s" $session $seconds]
  }
  puts ""

  # Fail on negative setup, or on a hold endpoint that the swaps made
  # negative. A hold miss that was there before the swaps is only named.
  set final_setup [expr {$stepped_back > 0 ? {setup f1 SS final} : {setup f1 SS after}}]
  foreach key [list $final_setup {hold f1 FF final} {hold shift FF final}] {
    if {![dict exists $rows $key]} {
      say "ERROR no row for $key"
      exit 1
    }
  }
  foreach key {{hold f1 FF before} {hold shift FF before}} {
    if {[lindex [dict get $rows $key] 0] < 0} {
      say "note: hold in [lindex $key 1] at FF is negative before any swap"
    }
  }
  set setup_worst [lindex [dict get $rows $final_setup] 0]
  if {$new_failing > 0} {
    say "FAIL, $new_failing hold endpoints fail after the swaps and not before"
    exit 1
  }
  if {$setup_worst < 0} {
    say [format "FAIL, setup at SS is still negative (%.1f ps) after %d swaps" $setup_worst $total]
    exit 1
  }
  say [format "PASS, setup at SS %.1f ps after %d swaps, and no hold endpoint made negative" $setup_worst $total]
  exit 0
}

# Take this session's step, mode and corner
lassign $env(FLAT_SIZING_SESSION) step mode corner
if {$step ni {setup hold check}} {
  halt "unknown session $env(FLAT_SIZING_SESSION)"
}

# Load the design flat and measure it as the flat timing target does
set env(FLAT_SESSION) [list $mode $corner]
source $flat_timing
set target_tag sizing

# Read the cells that the flow bars
set flow_settings [required_file [file join $project_root flow flow.mk] "flow settings"]
set stream [open $flow_settings]
set text [read $stream]
close $stream
if {![regexp -line {^FLOW_DONT_USE\s*:?=\s*(.*)$} $text -> barred]} {
  stop "no FLOW_DONT_USE in $flow_settings"
}

# Group the loaded cells by family and threshold flavor
set families [dict create]
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  if {[regexp {^([A-Z0-9]*[A-Z])x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> prefix drive fast flavor]} {
    dict lappend families "$prefix $flavor" [list $drive [expr {$fast == "f"}] $name [get_property $cell area]]
  }
}

# Find the top's buffers, inverters and registers that drive a clock. Do
# this once, before any path is held, because the first clock query of a
# session leaves the paths that find_timing_paths returned invalid.
set clock_cells [dict create]
foreach pattern {BUF* INV* SDF* DFF*} {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ $pattern" *] {
    if {[string match u_quadrant* [get_full_name $cell]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $pin clocks] != ""} {
        dict set clock_cells [get_full_name $cell] 1
      }
    }
  }
}
say "kept [dict size $clock_cells] clock cells of the top out of the sizing"

# Name the family and flavor of a master, or nothing outside a family
proc family_of {master} {
  if {[regexp {^([A-Z0-9]*[A-Z])x(\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> prefix drive flavor]} {
    return "$prefix $flavor"
  }
  return ""
}

# List the drive steps open to a cell that started as a master. The flow
# bars SDF* and ICG* only so that synthesis does not infer them, so a
# pattern that matches the starting cell does not bar its larger siblings.
# Where a drive comes plain and as f, the f cell is the step, and of two
# cells of one area the larger drive is (BUFx5 over BUFx4f).
proc ladder {original} {
  global families barred
  set family [family_of $original]
  if {$family == "" || ![dict exists $families $family]} {
    return {}
  }
  set members [lsort -index 1 -integer [dict get $families $family]]
  set members [lsort -index 0 -integer $members]
  set fast_drives {}
  foreach member $members {
    if {[lindex $member 1]} {
      lappend fast_drives [lindex $member 0]
    }
  }
  set steps {}
  foreach member $members {
    lassign $member drive fast name
    if {!$fast && $drive in $fast_drives && $name != $original} {
      continue
    }
    set allowed 1
    foreach pattern $barred {
      if {[string match $pattern $name] && ![string match $pattern $original]} {
        set allowed 0
      }
    }
    if {!$allowed} {
      continue
    }
    set last [lindex $steps end]
    if {$last != {} && [lindex $last 1] == [lindex $member 3] && [lindex $last 0] != $original} {
      set steps [lreplace $steps end end]
    }
    lappend steps [list $name [lindex $member 3]]
  }
  return $steps
}

# Find a master on its ladder
proc ladder_index {steps master} {
  return [lsearch -exact -index 0 $steps $master]
}

# Keep the masters as loaded and as changed in this session
set original_master [dict create]
set present_master [dict create]

# Swap one instance to a master, and fail on a name that is not loaded
proc swap {instance master} {
  global original_master present_master
  set cell [sta::find_instance $instance]
  if {$cell == "NULL"} {
    stop "instance $instance not found"
  }
  if {[string match u_quadrant* $instance]} {
    stop "instance $instance is inside a quadrant, which is frozen"
  }
  set library_cells [get_lib_cells -quiet */$master]
  if {[llength $library_cells] != 1} {
    stop "unknown master $master for $instance"
  }
  set before [get_property $cell ref_name]
  if {[family_of $before] == "" || [family_of $before] != [family_of $master]} {
    stop "$master is not of the family and flavor of $instance ($before)"
  }
  if {![dict exists $original_master $instance]} {
    dict set original_master $instance $before
  }
  replace_cell $cell $library_cells
  if {[get_property $cell ref_name] != $master} {
    stop "replace_cell left $instance as [get_property $cell ref_name], not $master"
  }
  dict set present_master $instance $master
}

# Write the list of swaps and print it by cell type
proc write_swaps {} {
  global original_master present_master swap_file
  set lines {}
  set types [dict create]
  foreach instance [lsort -dictionary [dict keys $present_master]] {
    set master [dict get $present_master $instance]
    set original [dict get $original_master $instance]
    if {$master != $original} {
      lappend lines "$instance $master"
      dict incr types "$original->$master"
    }
  }
  set stream [open $swap_file w]
  foreach line $lines {
    puts $stream $line
  }
  close $stream
  foreach type [lsort -dictionary [dict keys $types]] {
    say "swap type $type [dict get $types $type]"
  }
  say "wrote [llength $lines] swaps to $swap_file"
}

# Read the list of swaps that the setup session wrote
proc read_swaps {} {
  global swap_file
  set stream [open [required_file $swap_file "list of swaps"]]
  set swaps {}
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] == ""} {
      continue
    }
    if {[llength $line] != 2} {
      stop "bad line in $swap_file: $line"
    }
    lappend swaps {*}$line
  }
  close $stream
  return $swaps
}

# Measure worst slack, TNS, failing endpoints and the paths under a bound
proc figures {side bound} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set failing [sta::endpoint_violation_count $side]
  set paths [find_timing_paths -path_delay $side -slack_max $bound -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  return [list $worst $tns $failing $paths]
}

# Print one row for the final table
proc row {check stage worst tns failing below} {
  say "row [list $check $::mode $::corner $stage $worst $tns $failing $below]"
  set line [format "%s %s at %s %s: worst %.1f ps, TNS %.1f ps, %d failing" $check $::mode $::corner $stage $worst $tns $failing]
  if {$below != "-"} {
    append line ", $below under the margin"
  }
  say $line
}

# Find the clock arrival at a register's clock pin, in ps
proc clock_arrival {instance} {
  set cell [sta::find_instance $instance]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      set edge [expr {[regexp {^(SDFL|DFFL)} [get_property $cell ref_name]] ? "fall" : "rise"}]
      set vertex [lindex [$pin vertices] 0]
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$path == "NULL"} {
        return ""
      }
      return [expr {[$path arrival] * 1e12}]
    }
  }
  return ""
}

# List the top-level stages of a setup path that may grow: the launch
# register, buffers and inverters, but no cell of a clock tree. Each carries
# its delay to the next cell's input and the slew that it gives there.
proc path_stages {path} {
  set points [get_property $path points]
  set count [llength $points]
  set stages {}
  for {set index 0} {$index < $count - 1} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin direction] != "output" || [get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set instance [get_full_name $cell]
    if {[string match u_quadrant* $instance] || [dict exists $::clock_cells $instance]} {
      continue
    }
    set master [get_property $cell ref_name]
    set load [get_property [lindex $points [expr {$index + 1}]] pin]
    set arrival [get_property [lindex $points [expr {$index + 1}]] arrival]
    if {$index == 0} {
      set start [clock_arrival $instance]
      if {$start == ""} {
        continue
      }
    } elseif {[regexp {^(BUF|INV)x} $master]} {
      set start [get_property [lindex $points [expr {$index - 1}]] arrival]
    } else {
      continue
    }
    set delay [expr {$arrival - $start}]
    set slew [get_property $load slew_max]
    lappend stages [list $instance $master $delay $slew [expr {$delay + $slew}]]
  }
  return $stages
}

# Find the next larger master within the limits, or nothing
proc larger_master {instance master} {
  global original_master most_steps most_area_ratio
  set original [expr {[dict exists $original_master $instance] ? [dict get $original_master $instance] : $master}]
  set steps [ladder $original]
  set from [ladder_index $steps $original]
  set here [ladder_index $steps $master]
  if {$from < 0 || $here < 0 || $here + 1 >= [llength $steps]} {
    return ""
  }
  lassign [lindex $steps [expr {$here + 1}]] next area
  if {$here + 1 - $from > $most_steps || $area > $most_area_ratio * [lindex $steps $from 1]} {
    return ""
  }
  return $next
}

# Find the next smaller master, back towards the original
proc smaller_master {instance master} {
  global original_master
  set original [dict get $original_master $instance]
  set steps [ladder $original]
  set here [ladder_index $steps $master]
  if {$here <= [ladder_index $steps $original]} {
    return $original
  }
  return [lindex $steps [expr {$here - 1}] 0]
}

# Apply the swaps of the list, as a later session of this stage
proc apply_swaps {} {
  set swaps [read_swaps]
  foreach {instance master} $swaps {
    swap $instance $master
  }
  say "applied [expr {[llength $swaps] / 2}] swaps from $::swap_file"
}

if {$step == "setup"} {

  # Measure setup before sizing
  say "sizing setup in $mode at $corner under a margin of $margin ps"
  lassign [figures max $margin] worst tns failing paths
  row setup before $worst $tns $failing [llength $paths]
  set table [list [list 0 $worst $tns $failing [llength $paths] 0]]

  # Step up one stage of each path under the margin, then time again
  for {set round 1} {$round <= $rounds && $paths != {}} {incr round} {

    # Read every path before any cell changes. Keep the endpoint as a pin,
    # because a quadrant's flat names hold the divider and cannot be found
    # again by name.
    set records {}
    foreach path $paths {
      set end_pin [get_property $path endpoint]
      lappend records [list [get_full_name $end_pin] $end_pin [get_property $path slack] [path_stages $path]]
    }

    set stepped [dict create]
    set stuck 0
    set tried 0
    foreach record $records {
      lassign $record endpoint end_pin slack stages

      # Count the path as served when a cell on it already grew this round
      set served 0
      foreach stage $stages {
        if {[dict exists $stepped [lindex $stage 0]]} {
          set served 1
        }
      }
      if {$served} {
        continue
      }

      # Step the slowest stage that may still grow, ranked by its delay
      # plus the slew that it hands on, because that slew slows the next
      # stage too. A larger cell also loads the stage before it, so keep a
      # step only if the path's endpoint gains, and else try the next stage.
      set grown 0
      foreach stage [lsort -real -decreasing -index 4 $stages] {
        lassign $stage instance master delay slew
        set next [larger_master $instance $master]
        if {$next == ""} {
          continue
        }
        set before [get_property $end_pin slack_max]
        swap $instance $next
        set after [get_property $end_pin slack_max]
        if {$after <= $before} {
          swap $instance $master
          incr tried
          continue
        }
        dict set stepped $instance 1
        say [format "round %d: %s %s -> %s (%.1f ps, slew %.1f ps), endpoint slack %.1f -> %.1f ps" \
          $round $instance $master $next $delay $slew $before $after]
        set grown 1
        break
      }
      if {!$grown} {
        incr stuck
        if {$stuck <= 5} {
          say [format "round %d: no step helps the path to %s (%.1f ps)" $round $endpoint $slack]
        }
      }
    }
    if {[dict size $stepped] == 0} {
      say "round $round: no step helps any of the $stuck remaining paths"
      break
    }

    # Time again
    lassign [figures max $margin] worst tns failing paths
    say [format "round %d: %d cells stepped, %d steps tried and taken back, %d paths without a helpful step, worst %.1f ps, TNS %.1f ps, %d failing, %d under the margin" \
      $round [dict size $stepped] $tried $stuck $worst $tns $failing [llength $paths]]
    lappend table [list $round $worst $tns $failing [llength $paths] [dict size $stepped]]
  }

  # Print the rounds and the result
  puts ""
  puts [format "%-6s %12s %14s %8s %10s %8s" round "worst (ps)" "TNS (ps)" failing "< margin" stepped]
  foreach line $table {
    puts [format "%-6s %12.1f %14.1f %8d %10d %8d" {*}$line]
  }
  puts ""
  row setup after $worst $tns $failing [llength $paths]
  if {$paths != {}} {
    set worst_path [lindex $paths 0]
    say "still under the margin: [llength $paths] endpoints, worst at [get_full_name [get_property $worst_path endpoint]]"
  }
  write_swaps
}

if {$step == "hold"} {

  # Measure hold before the swaps, and keep the failing endpoints
  say "checking hold in $mode at $corner with the swaps of $swap_file"
  lassign [figures min 0] worst tns failing paths
  row hold before $worst $tns $failing -
  set failing_before {}
  foreach path $paths {
    lappend failing_before [get_full_name [get_property $path endpoint]]
  }

  # Apply the swaps and measure again
  apply_swaps
  lassign [figures min 0] worst tns failing paths
  row hold after $worst $tns $failing -

  # Step back each swapped cell on a hold path that fails after the swaps
  # and not before, and time again
  set total_back 0
  for {set round 1} {$round <= 2 * $most_steps && $paths != {}} {incr round} {

    # Read every new failing path before any cell changes
    set records {}
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {$endpoint in $failing_before} {
        continue
      }
      set instances {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
          lappend instances [get_full_name [get_cells -of_objects $pin]]
        }
      }
      lappend records [list $endpoint [get_property $path slack] $instances]
    }

    set back [dict create]
    foreach record $records {
      lassign $record endpoint slack instances
      foreach instance $instances {
        if {![dict exists $present_master $instance] || [dict exists $back $instance]} {
          continue
        }
        set master [dict get $present_master $instance]
        if {$master == [dict get $original_master $instance]} {
          continue
        }
        set smaller [smaller_master $instance $master]
        swap $instance $smaller
        dict set back $instance 1
        say [format "stepped back %s %s -> %s for hold at %s (%.1f ps)" $instance $master $smaller $endpoint $slack]
      }
    }
    if {[dict size $back] == 0} {
      break
    }
    incr total_back [dict size $back]
    lassign [figures min 0] worst tns failing paths
  }
  say "hold took back $total_back steps in $mode at $corner"

  # Name each endpoint that fails after the swaps and not before
  set new_failing 0
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$endpoint ni $failing_before} {
      say [format "hold endpoint %s fails at %.1f ps after the swaps and not before" $endpoint [get_property $path slack]]
      incr new_failing
    }
  }
  say "$new_failing hold endpoints fail after the swaps and not before"
  row hold final $worst $tns $failing -
  write_swaps
}

if {$step == "check"} {

  # Time setup once more with the final list
  apply_swaps
  lassign [figures max $margin] worst tns failing paths
  row setup final $worst $tns $failing [llength $paths]
}

say "session $step $mode $corner finished"
