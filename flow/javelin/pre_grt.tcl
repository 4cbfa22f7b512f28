# Top global routing set-up

# Layer adjustments and routing layers (javelin_routing_layers in
# flow/javelin/setup.tcl, which the flat step's global route also uses)
source $::env(PROJECT_ROOT)/flow/javelin/setup.tcl
javelin_routing_layers

# M2 to M5 closed over the strip east of the keep-out (javelin_close_strip
# says why), for this global route and the incremental ones of the stage
javelin_close_strip

# Obstruct M6 over each quadrant, which routes M1 to M6 inside. Its routing
# LEF leaves M6 open, because the global router blocks the layer above a
# macro's top obstruction: with the full abstract, M7 had no capacity over the
# quadrants and the outer quadrants' nets overflowed over the inner ones (run
# r6). The link and vault pins on the west and east edges lie on M6, so the
# obstruction stops 0.5 um short of those edges.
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
