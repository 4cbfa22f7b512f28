# Top global routing set-up

# Give M7 its tracks back. Over the quadrants, M7 is the only layer that the
# top may use, and it carries every band-facing signal of quadrants 0 and 3
# straight down to a pin row, with no cell or pin below it to reach. The
# platform's 25% reserve there left run r3 overflowing above quadrants 1 and 2.
set_global_routing_layer_adjustment M7 0.0

# Keep 10% of M2 to M6 in reserve, not the platform's 25%. With M7 free over
# the quadrants, the band's west part and the corridors carry the rest, and
# at 25% global routing overflowed there on M4 and M6 (run r9).
set_global_routing_layer_adjustment M2-M6 0.10

# Clock nets on M4 to M7, as the platform's MIN_CLK_ROUTING_LAYER intends
# (the flow's scripts never apply it), and as the tree's estimates assume
# (set_wire_rc -clock -layer M5). On M2 and M3 the band's tap trees and the
# trunk's legs met the crossbar lanes in the channel between the SRAMs of
# links 0 and 1: 115 of the violations left after iteration 10 of run r15g's
# detailed routing were there, shorts and end-of-line spacing on M2 to M4.
set_routing_layers -signal M2-M7 -clock M4-M7

# Obstruct M6 over each quadrant, which routes M1 to M6 inside. Its routing
# LEF leaves M6 open, because the global router blocks the layer above a
# macro's top obstruction: with the full abstract, M7 had no capacity over the
# quadrants and the outer quadrants' nets overflowed over the inner ones (run
# r6). The link and vault pins on the west and east edges lie on M6, so the
# 0.5 um next to each of those edges is obstructed too, except for a window
# around each M6 pin. In run r20 that strip was open along its whole length,
# and a top net dropped from M7 onto the quadrant's own M6 wiring 32 nm inside
# quadrant 1's east edge, which the LEF does not show: the one short of its
# sign-off (vault0_bank_closed[6] to [10]). The quadrant's nearest M6 wire of
# another net lies 0.128 um from a pin's centre line.
source $::env(PROJECT_ROOT)/flow/javelin/setup.tcl
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set pin_margin [dbu 0.5]
set window_y [dbu 0.048]
set window_x [dbu 0.1]
proc obstruct_m6 {block layer x1 y1 x2 y2} {
  if {$x2 > $x1 && $y2 > $y1} {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    return 1
  }
  return 0
}
foreach name $::quadrants {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set west_in [expr {[$box xMin] + $pin_margin}]
  set east_in [expr {[$box xMax] - $pin_margin}]
  obstruct_m6 $block $m6 $west_in [$box yMin] $east_in [$box yMax]
  # Windows at the M6 pins of each edge strip: {ylo yhi inner_x}
  set windows [dict create west {} east {}]
  foreach iterm [$inst getITerms] {
    # Supply pins: the power grid joined them before routing
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    set on_m6 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] == "M6"} { set on_m6 1 }
      }
    }
    if {!$on_m6} { continue }
    set pin [$iterm getBBox]
    if {[$pin xMax] <= $west_in} {
      dict lappend windows west [list [expr {[$pin yMin] - $window_y}] [expr {[$pin yMax] + $window_y}] [expr {[$pin xMax] + $window_x}]]
    } elseif {[$pin xMin] >= $east_in} {
      dict lappend windows east [list [expr {[$pin yMin] - $window_y}] [expr {[$pin yMax] + $window_y}] [expr {[$pin xMin] - $window_x}]]
    } else {
      error "pre_grt: M6 pin [[$iterm getMTerm] getName] of $name lies inside the quadrant's obstruction"
    }
  }
  set rects 0
  foreach side {west east} {
    if {$side == "west"} {
      set sx1 [$box xMin]; set sx2 $west_in
    } else {
      set sx1 $east_in; set sx2 [$box xMax]
    }
    set y [$box yMin]
    foreach window [lsort -integer -index 0 [dict get $windows $side]] {
      lassign $window ylo yhi inner
      if {$ylo < $y} {
        error "pre_grt: M6 pin windows overlap on the $side edge of $name at y [expr {$ylo / 1000.0}] um"
      }
      incr rects [obstruct_m6 $block $m6 $sx1 $y $sx2 $ylo]
      # Beside the pin, only the strip's part beyond the window's inner end
      if {$side == "west"} {
        incr rects [obstruct_m6 $block $m6 $inner $ylo $sx2 $yhi]
      } else {
        incr rects [obstruct_m6 $block $m6 $sx1 $ylo $inner $yhi]
      }
      set y $yhi
    }
    incr rects [obstruct_m6 $block $m6 $sx1 $y $sx2 [$box yMax]]
  }
  puts "pre_grt: M6 obstructed over $name, [llength [dict get $windows west]] west and [llength [dict get $windows east]] east pin windows, $rects edge rectangles"
}
