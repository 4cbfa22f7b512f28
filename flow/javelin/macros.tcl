# Top level macros and keep-out
source $::env(PROJECT_ROOT)/flow/javelin/setup.tcl
source $::env(PROJECT_ROOT)/flow/lib/die.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set geometry [die_geometry]

# Place the quadrants as stripes, 2 and 3 mirrored so that their band-facing edge faces the band
foreach quadrant $::quadrants place [dict get $geometry places] {
  lassign $place x y orientation
  place_macro -macro_name $quadrant -location [list $x $y] -orientation $orientation -exact
  puts [format "macros: %s at (%.3f, %.3f) %s" $quadrant $x $y $orientation]
}

# Block placement and every routing layer over the keep-out
lassign [dict get $geometry keepout] x1 y1 x2 y2
create_blockage -region [list $x1 $y1 $x2 $y2]
foreach layer [$tech getLayers] {
  if {[$layer getType] == "ROUTING"} {
    odb::dbObstruction_create $block $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
}

# Cut the rows in a box, because the global placer spreads cells over a
# placement blockage and the detailed placer then cannot legalize them. The
# rows that touch it go as well, since an obstruction cuts their outer rail.
proc cut_rows {block x1 y1 x2 y2} {
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < [dbu $y1] || [$box yMin] > [dbu $y2] || [$box xMax] <= [dbu $x1] || [$box xMin] >= [dbu $x2]} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left_sites [expr {([dbu $x1] - [$box xMin]) / $site_width}]
    set right_start [expr {[$box xMin] + int(ceil(double([dbu $x2] - [$box xMin]) / $site_width)) * $site_width}]
    set right_sites [expr {([$box xMax] - $right_start) / $site_width}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $left_sites $site_width
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start [$box yMin] $orient HORIZONTAL $right_sites $site_width
    }
    incr cut
  }
  return $cut
}
set cut [cut_rows $block $x1 $y1 $x2 $y2]
puts [format "macros: keep-out (%.3f, %.3f) to (%.3f, %.3f), %d rows cut" $x1 $y1 $x2 $y2 $cut]

# Keep cells 0.5 um off the keep-out's west edge. In run r20 the cells stood
# against the edge, and their pins' access on M2 and the M6 wires that turned
# there came within the spacing rule of the routing obstruction: four of the
# seven violations left by detailed routing were at x 169.1 um, as were run
# r14's three.
set west_gap 0.5
create_blockage -region [list [expr {$x1 - $west_gap}] $y1 $x1 $y2]
set cut [cut_rows $block [expr {$x1 - $west_gap}] $y1 $x1 $y2]
puts [format "macros: %.1f um west of the keep-out, %d rows cut" $west_gap $cut]

# Keep cells out of the strip east of the keep-out, between the corridors.
# Nets from there to the band's west part can only pass through the corridors,
# yet global routing first takes the straight line through the keep-out: in
# run r1 the write-flit registers placed there left 20,000 overflowing edges
# inside it.
set core_east [um [[$block getCoreArea] xMax]]
create_blockage -region [list $x2 $y1 $core_east $y2]
set cut [cut_rows $block $x2 $y1 $core_east $y2]
puts [format "macros: east strip (%.3f, %.3f) to (%.3f, %.3f), %d rows cut" $x2 $y1 $core_east $y2 $cut]

# Soft blockages where run r15g's detailed routing stalled (its record in
# runs/): 135 of the 682 violations left after iteration 10 sat at the
# keep-out's south-west corner, where the south corridor's nets turn into the
# band's west part past packed throttle and write-path cells, and 115 in the
# channel between the SRAM rows of links 0 and 1 at x 90 to 100 um, where the
# crossbar lanes pack the channel. Both held cells at 50% to 64% of their
# bins' area in run r16's placement. The global placer keeps logic out of a
# soft blockage, and repair and the tree may still use it. Partial blockages
# (a density limit) did not serve: the detailed placer took them as full, and
# failed on the tap and end cells under them.
set soft_boxes [list \
  [list [expr {$x1 - 12.0}] [expr {$y1 - 8.0}] $x1 [expr {$y1 + 8.0}]] \
  [list $x1 [expr {$y1 - 8.0}] [expr {$x1 + 8.0}] $y1] \
  [list 87.0 [expr {$y1 + 14.0}] 103.0 [expr {$y1 + 30.0}]]]
foreach box $soft_boxes {
  create_blockage -region $box -soft
  puts [format "macros: soft blockage over (%.2f, %.2f) to (%.2f, %.2f)" {*}$box]
}

# SRAM groups in the band's west part, one quarter of the band each from
# south to north for links 0 to 3, so that links 0 and 1 sit in the south
# half. The eight SRAMs of a link are spread evenly across the west part with
# their pins facing east, toward the logic between them and the corridors.
lassign [dict get $geometry band] band_bottom band_top
set west [expr {$::core_inset + $::sram_margin}]
set east [expr {$x1 - $::sram_margin}]
set quarter [expr {($band_top - $band_bottom) / 4}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $::sram_master} {
    regexp {g_buffer\\?\[([0-9]+)\\?\]} [$inst getName] -> link
    dict lappend groups $link [$inst getName]
  }
}
foreach link [lsort -integer [dict keys $groups]] {
  set names [lsort -dictionary [dict get $groups $link]]
  set master [[$block findInst [lindex $names 0]] getMaster]
  set sram_width [um [$master getWidth]]
  set sram_height [um [$master getHeight]]
  set slot [expr {($east - $west) / [llength $names]}]
  set y [snap_nearest [expr {$band_bottom + ($link + 0.5) * $quarter - $sram_height / 2}] $::sram_y_step]
  set index 0
  foreach name $names {
    set x [snap_nearest [expr {$west + ($index + 0.5) * $slot - $sram_width / 2}] $::sram_x_step]
    place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
    incr index
  }
  puts "macros: link $link, [llength $names] SRAMs at y $y, [format %.2f $slot] um apart"
}

# Swap the top's flops for scan flops
source $::env(PROJECT_ROOT)/flow/javelin/scan.tcl
