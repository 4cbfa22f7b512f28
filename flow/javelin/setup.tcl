# Top level settings
source $::env(PROJECT_ROOT)/flow/lib/common.tcl
source $::env(PROJECT_ROOT)/flow/lib/scan.tcl
source $::env(PROJECT_ROOT)/flow/lib/pins.tcl

source $::env(PROJECT_ROOT)/flow/javelin/die.tcl
source $::env(PROJECT_ROOT)/flow/lib/die.tcl

# Quadrants from south to north, with the band between 1 and 2
set ::quadrants {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3}

# Power lattice: M8 straps over the quadrants' M6 straps, M7 straps across
# both, M9 straps under the bumps (30 um a rail, 12 um pads, so that a VDD
# and a VSS pad half a pitch apart both ways stay clear of each other)
set ::strap_pitch 5.76
set ::m7_pitch 23.04
set ::m8_width 1.6
set ::bump_pitch 30.0
set ::bump_pad 12.0

# SRAMs, with their pins on M4 tracks and their rails on rows (2.16 um is
# the least common step of the 0.048 um track and the 0.27 um row)
set ::sram_master fakeregfile_128x64
set ::sram_margin 2.0
set ::sram_x_step 0.432
set ::sram_y_step 2.16

# Scan chain of the top's own flops, on the core clock tree after the test mux
set ::scan_chains {
  {index 8 in scan_in[8] out scan_out[8] clock_ports {cclk_a cclk_b sclk}}
}
set ::scan_enable_port scan_en
set ::scan_stripe 3.0

# Reports
set ::core_clock CCLK_A

# Units for the cell counts, first match wins
set ::units {
  crossbar {u_crossbar/*}
  write_buffer {u_write_path/g_buffer*}
  stream_arbiter {u_write_path/*}
  throttle {u_throttle/*}
  register_port {u_register_port/*}
  clock_and_reset {u_clock_mux/* u_test_mux/* u_core_reset/* u_timestamp/*}
}

# Global routing: layer adjustments and routing layers
proc javelin_routing_layers {} {
  # Give M7 its tracks back. Over the quadrants, M7 is the only layer that
  # the top may use, and it carries every band-facing signal of quadrants 0
  # and 3 straight down to a pin row, with no cell or pin below it to reach.
  # The platform's 25% reserve there left run r3 overflowing above quadrants
  # 1 and 2.
  set_global_routing_layer_adjustment M7 0.0

  # Keep 10% of M2 to M6 in reserve, not the platform's 25%. With M7 free
  # over the quadrants, the band's west part and the corridors carry the
  # rest, and at 25% global routing overflowed there on M4 and M6 (run r9).
  set_global_routing_layer_adjustment M2-M6 0.10

  # M2 and M3 serve the cells' pins. With 10% kept on them, run r23's
  # detailed routing left 39,107 violations after its first pass, 18,000 of
  # them on M2 (8,039 end-of-line keep-out, 3,495 shorts) and 9,400 on M3,
  # and its first four passes took 95 of its 177 minutes. Its global route
  # used 18.7% of M2 and 24.9% of M3 over the die, and its congestion map
  # shows the band's west part, among the SRAM columns, as the crowded
  # region. Run r24 kept more of both there, to leave room for pin access
  # and send the longer wires to M4 and up; config.mk gives the shares and
  # why they are back at 0.10. Only there: with the shares over the whole
  # die (run r24's first global route), most of the 1,703 congested cells
  # after five congestion iterations lay over the keep-out, where no
  # horizontal track is free, and one overflow on M6 over quadrant 1 stayed
  # after all 30. The regions keep clear of the SRAMs and of the band's
  # edges by a margin: the global router's region adjustment wraps round on
  # a cell whose capacity is already zero (GRT-0113, "underflow in
  # reduce"), and over the band as a whole it gave M2 and M3 eight times
  # their real capacity (run r24's second global route, stopped).
  # At the M2 to M6 share itself no region is set, which leaves the global
  # route as it was before run r24.
  if {$::env(GRT_M2_ADJUSTMENT) != 0.10 || $::env(GRT_M3_ADJUSTMENT) != 0.10} {
    set rects [band_west_free_rects 1.0]
    foreach rect $rects {
      set_global_routing_region_adjustment $rect -layer M2 -adjustment $::env(GRT_M2_ADJUSTMENT)
      set_global_routing_region_adjustment $rect -layer M3 -adjustment $::env(GRT_M3_ADJUSTMENT)
    }
    puts [format "routing layers: M2 %.2f and M3 %.2f kept in the band's west part, %d rectangles clear of the SRAMs" \
      $::env(GRT_M2_ADJUSTMENT) $::env(GRT_M3_ADJUSTMENT) [llength $rects]]
  }

  # Clock nets on M4 to M7, as the platform's MIN_CLK_ROUTING_LAYER intends
  # (the flow's scripts never apply it), and as the tree's estimates assume
  # (set_wire_rc -clock -layer M5). On M2 and M3 the band's tap trees and the
  # trunk's legs met the crossbar lanes in the channel between the SRAMs of
  # links 0 and 1: 115 of the violations left after iteration 10 of run
  # r15g's detailed routing were there, shorts and end-of-line spacing on M2
  # to M4.
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# The strip east of the keep-out, in um: from 1 um inside the keep-out's east
# edge (so that the global router's cell column that the edge cuts is closed
# too; experiment r26s) to the core's east edge, between the corridors. The
# floorplan cuts its rows (flow/javelin/macros.tcl), so no repeater can stand
# there, and a net from the north corridor to the south corridor runs its
# whole height, about 153 um, between repeaters at the keep-out's edges.
proc javelin_strip {} {
  lassign [dict get [die_geometry] keepout] kx1 ky1 kx2 ky2
  set core_east [um [[[ord::get_db_block] getCoreArea] xMax]]
  return [list [expr {$kx2 - 1.0}] $ky1 $core_east $ky2]
}

# Close M2 to M5 over that strip to the global router, so that the nets that
# cross it take M7 (vertical) and M6. On M3 and M5 such nets read about
# 1.8 times slower in sign-off's extraction than in the global route's
# estimate on which the repair at global route judges them (experiment r26s:
# 409 ps at a repeater input on M5 against 223 ps estimated), and run r27v
# left ten of its 29 pins over the slew limit there (up to 471.9 ps). The
# wiring ECO that closed the strip on the routed top (run r27r) had its
# global route put the same nets on M7 at an estimated 104 to 171 ps. No
# cell, port or pin lies in the strip, so no net needs those layers there.
proc javelin_close_strip {} {
  set strip [javelin_strip]
  foreach layer {M2 M3 M4 M5} {
    set_global_routing_region_adjustment $strip -layer $layer -adjustment 1.0
  }
  puts [format "routing layers: M2 to M5 closed over the strip east of the keep-out, (%.2f, %.2f) to (%.2f, %.2f) um" {*}$strip]
}

# The band's west part, between the quadrants and west of the keep-out,
# less the SRAMs, as rectangles (um) that keep margin um from the SRAMs and
# from the part's edges: the strips between SRAM columns at full height, and
# in each column the gaps between its SRAMs
proc band_west_free_rects {margin} {
  set geometry [die_geometry]
  lassign [dict get $geometry band] band_bottom band_top
  lassign [dict get $geometry keepout] keepout_west
  set x1 [expr {$::core_inset + $margin}]
  set x2 [expr {$keepout_west - $margin}]
  set y1 [expr {$band_bottom + $margin}]
  set y2 [expr {$band_top - $margin}]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] != $::sram_master} {
      continue
    }
    set box [$inst getBBox]
    set bx1 [expr {[um [$box xMin]] - $margin}]
    set bx2 [expr {[um [$box xMax]] + $margin}]
    set by1 [expr {[um [$box yMin]] - $margin}]
    set by2 [expr {[um [$box yMax]] + $margin}]
    if {$bx2 > $x1 && $bx1 < $x2 && $by2 > $y1 && $by1 < $y2} {
      lappend boxes [list $bx1 $by1 $bx2 $by2]
    }
  }
  # Columns: the union of the SRAMs' x spans
  set columns {}
  foreach box [lsort -real -index 0 $boxes] {
    lassign $box bx1 - bx2
    if {$columns != {} && $bx1 <= [lindex $columns end 1]} {
      lset columns end 1 [expr {max([lindex $columns end 1], $bx2)}]
    } else {
      lappend columns [list $bx1 $bx2]
    }
  }
  set rects {}
  set x $x1
  foreach column $columns {
    lassign $column cx1 cx2
    if {$cx1 > $x} {
      lappend rects [list $x $y1 [expr {min($cx1, $x2)}] $y2]
    }
    # The gaps between this column's SRAMs
    set spans {}
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 < $cx2 && $bx2 > $cx1} {
        lappend spans [list $by1 $by2]
      }
    }
    set y $y1
    foreach span [lsort -real -index 0 $spans] {
      lassign $span sy1 sy2
      if {$sy1 > $y} {
        lappend rects [list [expr {max($cx1, $x1)}] $y [expr {min($cx2, $x2)}] $sy1]
      }
      set y [expr {max($y, $sy2)}]
    }
    if {$y < $y2} {
      lappend rects [list [expr {max($cx1, $x1)}] $y [expr {min($cx2, $x2)}] $y2]
    }
    set x [expr {max($x, $cx2)}]
  }
  if {$x < $x2} {
    lappend rects [list $x $y1 $x2 $y2]
  }
  set kept {}
  foreach rect $rects {
    lassign $rect rx1 ry1 rx2 ry2
    if {$rx2 - $rx1 > 0.5 && $ry2 - $ry1 > 0.5} {
      lappend kept $rect
    }
  }
  return $kept
}

