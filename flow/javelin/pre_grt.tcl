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
# obstruction stops 0.5 um short of those edges.
source $::env(PROJECT_ROOT)/flow/javelin/setup.tcl
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set pin_margin [dbu 0.5]
foreach name $::quadrants {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block $m6 [expr {[$box xMin] + $pin_margin}] [$box yMin] \
    [expr {[$box xMax] - $pin_margin}] [$box yMax]
}

# Obstruct the other nets' M6 wiring of the quadrant inside those 0.5 um
# strips, which its abstract lists (quadrant_m6.txt). Each pin's abstract
# already carries the wiring of its own net there. In run r20 a top net
# dropped from M7 onto such a wire 32 nm inside quadrant 1's east edge, the
# one short of its sign-off. As net-less obstructions, the pins' own wires
# (run r21) stood against the pins' ends: 660 end-of-line keep-out
# violations to the end of detailed routing.
set shapes_file $::env(QUADRANT_RESULTS)/quadrant_m6.txt
set stream [open $shapes_file]
set shapes [split [string trim [read $stream]] "\n"]
close $stream
foreach name $::quadrants {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    error "pre_grt: $name placed $orient, where only R0 and MX are expected"
  }
  foreach shape $shapes {
    lassign $shape x1 y1 x2 y2
    if {$orient == "MX"} {
      lassign [list [expr {[$box yMax] - $y2}] [expr {[$box yMax] - $y1}]] y1 y2
    } else {
      lassign [list [expr {[$box yMin] + $y1}] [expr {[$box yMin] + $y2}]] y1 y2
    }
    odb::dbObstruction_create $block $m6 [expr {[$box xMin] + $x1}] $y1 [expr {[$box xMin] + $x2}] $y2
  }
  puts "pre_grt: M6 obstructed over $name, with [llength $shapes] of its other nets' M6 shapes along the pin edges"
}
