# Top final database: the quadrant's signed-off abstract

# Give the quadrant master back the obstructions of the abstract that it was
# signed off with. The top is routed on its routing LEF, which leaves out M6
# (pre_grt.tcl obstructs M6 over the quadrants instead), and the final
# database is judged against the whole abstract.
source $::env(PROJECT_ROOT)/flow/javelin/setup.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set lef_file $::env(QUADRANT_RESULTS)/quadrant.lef
set master [[ord::get_db] findMaster quadrant]
if {$master == "NULL"} {
  error "pre_final: no quadrant master"
}

# Read the LEF's obstructions of quadrant as {layer x1 y1 x2 y2} in dbu
proc lef_obstructions {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set found {}
  set in_macro 0
  set in_obs 0
  set layer ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {$words == {}} {
      continue
    }
    if {[lrange $words 0 1] == {MACRO quadrant}} {
      set in_macro 1
    } elseif {$in_macro && [lindex $words 0] == "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [lindex $words 0] == "END"} {
      set in_obs 0
      set in_macro 0
    } elseif {$in_obs && [lindex $words 0] == "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$in_obs && [lindex $words 0] == "RECT"} {
      if {[llength $words] != 6 || [lindex $words 5] != ";"} {
        error "pre_final: unparsed obstruction line in $file: $line"
      }
      lappend found [list $layer {*}[lmap value [lrange $words 1 4] {dbu $value}]]
    } elseif {$in_obs} {
      error "pre_final: unparsed obstruction line in $file: $line"
    }
  }
  if {$found == {}} {
    error "pre_final: no obstruction of quadrant in $file"
  }
  return $found
}

proc master_obstructions {master} {
  return [lmap box [$master getObstructions] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

# Add what the master lacks, then compare
set wanted [lef_obstructions $lef_file]
set have [master_obstructions $master]
set added 0
foreach shape $wanted {
  if {$shape ni $have} {
    lassign $shape layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer == "NULL"} {
      error "pre_final: no layer $layer_name"
    }
    odb::dbBox_create $master $layer $x1 $y1 $x2 $y2
    puts "pre_final: quadrant obstruction $shape added"
    incr added
  }
}
set have [lsort [master_obstructions $master]]
if {$have != [lsort $wanted]} {
  error "pre_final: the quadrant master's obstructions differ from $lef_file"
}

# Remove the top's own M6 obstructions inside each quadrant, which the
# master's now cover
set removed 0
foreach name $::quadrants {
  set box [[$block findInst $name] getBBox]
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[[$shape getTechLayer] getName] == "M6" &&
        [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
        [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
}
puts "pre_final: $added obstructions of the signed-off abstract added to quadrant, $removed of the top's M6 obstructions over the quadrants removed"
if {$removed < [llength $::quadrants]} {
  error "pre_final: expected an M6 obstruction of the top over each quadrant, removed $removed"
}
