# Before detailed placement: move each standard cell that global placement
# left inside a hard placement blockage to the nearest point outside it.
#
# Global placement treats the keep-out's blockage as density only, so a cell
# can end up inside it. In run r26 one write path flop was left at
# (194.4, 233.6) um, 25.3 um inside the keep-out's west edge, and the
# legaliser, whose search reaches 500 sites (27 um) across rows that are full
# beside the keep-out, failed on it (DPL-0036). Moved to the edge first, such
# a cell is legalised like any other. Each move is printed.
set block [ord::get_db_block]
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set core [$block getCoreArea]
set ::core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# The hooks are sourced inside a procedure, so the core is kept in a global.
# The hard blockage that holds a cell of this outline at (x, y), or nothing;
# a place outside the core counts as blocked
proc blockage_at {hard x y width height} {
  lassign $::core_box cx0 cy0 cx1 cy1
  if {$x < $cx0 || $y < $cy0 || $x + $width > $cx1 || $y + $height > $cy1} {
    return $::core_box
  }
  foreach box $hard {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {[blockage_at $hard $x $y $width $height] == ""} {
    continue
  }
  # Step out of blockage after blockage in each direction; take the nearest
  set best ""
  foreach direction {west east south north} {
    set nx $x
    set ny $y
    for {set step 0} {$step < 10} {incr step} {
      set box [blockage_at $hard $nx $ny $width $height]
      if {$box == ""} {
        break
      }
      lassign $box x0 y0 x1 y1
      switch $direction {
        west {set nx [expr {$x0 - $width}]}
        east {set nx $x1}
        south {set ny [expr {$y0 - $height}]}
        north {set ny $y1}
      }
    }
    if {[blockage_at $hard $nx $ny $width $height] != ""} {
      continue
    }
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best == "" || $distance < [lindex $best 0]} {
      set best [list $distance $nx $ny]
    }
  }
  if {$best == ""} {
    error "pre_dpl: [$inst getName] at ($x, $y) has no place outside the hard blockages"
  }
  lassign $best distance nx ny
  $inst setLocation $nx $ny
  puts [format "pre_dpl: moved %s out of a hard blockage, from (%.3f, %.3f) to (%.3f, %.3f) um" [$inst getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$nx / 1000.0}] [expr {$ny / 1000.0}]]
  incr moved
}
puts "pre_dpl: $moved cells moved out of hard blockages"
