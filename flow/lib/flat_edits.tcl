# Edits that flat timing asks for, shared by the top's pre-route flat step
# (flow/javelin/grt_flat.tcl) and its closing ECO (flow/lib/eco.tcl). A
# partition's view can't show these paths in full, so the repair of the
# session that applies them doesn't see them.

# Apply the sizes of flow/javelin/flat_sizing.tcl ("INSTANCE MASTER" a line)
proc flat_apply_swaps {file tag} {
  set block [ord::get_db_block]
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set swapped 0
  foreach line $lines {
    if {$line == ""} {
      continue
    }
    if {[llength $line] != 2} {
      error "$tag: unparsed swap line: $line"
    }
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst == "NULL" || [[ord::get_db] findMaster $master] == "NULL"} {
      error "$tag: no instance or master for swap line: $line"
    }
    replace_cell [$inst getName] $master
    incr swapped
  }
  puts "$tag: $swapped cells sized for flat timing from $file"
  return $swapped
}

# Delay the paths that flat timing finds short of hold: the failing
# endpoints that scripts/targets/flat_timing.tcl lists (FLAT_ENDPOINTS),
# "SLACK_PS PIN ENDPOINT" a line, PIN being the top-level pin where the path
# enters a partition or ends. Buffers of the cell go in ahead of each pin
# until its hold slack in this session has risen by the worst deficit there
# and the margin. A pin whose setup slack would fall under the floor keeps no
# buffer and is named. Returns the number of buffers and the pins left short.
proc flat_apply_hold_pins {file cell margin setup_floor prefix tag} {
  set block [ord::get_db_block]
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set deficits [dict create]
  foreach line $lines {
    if {$line == ""} {
      continue
    }
    if {[llength $line] != 3 || ![string is double [lindex $line 0]] || [string match {*/\?} [lindex $line 1]]} {
      error "$tag: unparsed hold line: $line"
    }
    lassign $line slack name
    set deficit [expr {-$slack}]
    if {![dict exists $deficits $name] || [dict get $deficits $name] < $deficit} {
      dict set deficits $name $deficit
    }
  }
  set inserted 0
  set short {}
  dict for {name deficit} $deficits {
    set object [get_pins -quiet $name]
    if {$object == {}} {
      set object [get_ports -quiet $name]
    }
    if {$object == {}} {
      error "$tag: no pin or port $name of the hold list"
    }
    set start [get_property $object slack_min]
    set target [expr {$start + $deficit + $margin}]
    set count 0
    while {[get_property $object slack_min] < $target} {
      if {$count == 8} {
        error "$tag: $name still short of hold after $count buffers"
      }
      set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins [list $name] \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted]]
      incr inserted
      if {[get_property $object slack_max] < $setup_floor} {
        # Take the buffer out again and leave the pin short of hold. With a
        # name that matches nothing remove_buffers strips every buffer, so
        # check both ways.
        if {[$block findInst $buffer] == "NULL"} {
          error "$tag: hold buffer $buffer not found"
        }
        set before [llength [$block getInsts]]
        remove_buffers $buffer
        if {[llength [$block getInsts]] != $before - 1} {
          error "$tag: removing $buffer took [expr {$before - [llength [$block getInsts]]}] cells"
        }
        incr inserted -1
        lappend short $name
        break
      }
      incr count
    }
    puts [format "$tag: %s hold slack %.1f to %.1f ps with %d buffers, for %.1f ps short in flat timing%s" \
      $name $start [get_property $object slack_min] $count $deficit \
      [expr {$name in $short ? ", left short: setup slack would fall under $setup_floor ps" : ""}]]
  }
  puts "$tag: $inserted hold buffers for flat timing from $file, [llength $short] pins left short of hold"
  return [list $inserted $short]
}

# Instance count and total cell area (database units), with which the
# global-route stage stamps the files of the flat step
proc grt_flat_stamp {block} {
  set count 0
  set area 0
  foreach inst [$block getInsts] {
    incr count
    set master [$inst getMaster]
    set area [expr {$area + wide([$master getWidth]) * [$master getHeight]}]
  }
  return "$count instances, area $area"
}

