# Top clock trunk
#
# The core clock's trunk is built here rather than by the tree builder, which
# left the top's registers 264 ps off the quadrants' in run r14: it put the
# mux at the south-edge pins, ran 250 ps of repeated wire north, padded with
# delay buffers and built an eleven-level tree below. The trunk has these
# parts, in the order in which the clock passes them (the specification's
# section "Core clock trunk"):
#
# - the source chains, from each south-edge clock pin to the mux, at most
#   trunk_reach_um apart, in the south margin, the channel between quadrants
#   0 and 1 and the band (nothing may sit over a quadrant); buffers before the
#   tree, inverter pairs after it (trunk_source_inverters says why);
# - the sclk port's buffer, which also feeds a buffer chain of its own to
#   each quadrant's sclk pin;
# - the mux, moved to the trunk's centre: on the line of the quadrants' cclk
#   pins (kept west of the keep-out), halfway between the pins of quadrants
#   1 and 2, with a driver beside it;
# - the band branch: a feed beside the mux and eight taps, each at the centre
#   of an eighth of the band's clock sinks, below which the tree builder
#   builds the local trees alone (CTS_ARGS names the taps' nets);
# - the quadrant branch: a root inverter beside the mux and an inverter beside
#   each quadrant's cclk pin, so that every pin sees the same two stages;
# - a buffer beside each SRAM for its two clock pins (in post_cts.tcl).
#
# After the tree is built, trunk_balance adds delay stages until the taps
# agree and the quadrants' registers and the band's are centred on each other.
# Every trunk net gets a rule of double spacing, and the core clock's trunk
# three times the width on M7 (trunk_rules says why).

source $::env(PROJECT_ROOT)/flow/lib/die.tcl

# SLVT cells throughout, as the requirements allow: at SS a stage of the
# trunk or the band's trees took 30 to 50 ps in LVT (experiments x1 to x5)
set ::trunk_driver BUFx12f_ASAP7_75t_SL
set ::trunk_band_root BUFx16f_ASAP7_75t_SL
set ::trunk_feed_driver BUFx24_ASAP7_75t_SL
# Taps in the band, each the root of a local tree that the tree builder builds
# The band's tree of the trunk's own: levels of fanout, the last one taps,
# each the root of a local tree that the tree builder builds
set ::trunk_band_fanout [expr {[info exists ::env(TRUNK_BAND_FANOUT)] ? $::env(TRUNK_BAND_FANOUT) : 4}]
# Registers a tap outside the band, in a channel or a margin, takes
set ::trunk_outer_tap_weight 180
set ::trunk_band_levels [expr {[info exists ::env(TRUNK_BAND_LEVELS)] ? $::env(TRUNK_BAND_LEVELS) : 3}]
set ::trunk_inverter INVx8_ASAP7_75t_SL
set ::trunk_root_inverter INVx13_ASAP7_75t_SL
# RVT at the quadrant pins. After the long leg from the branch's root, an
# SLVT pin stage rose later than it fell and cut the high pulse at the pin by
# up to 9.4 ps at SS and 15.0 ps at FF (run r15g at global route). With RVT
# the shortest pulse is 550.8 ps at SS and 548.7 ps at FF (run r16).
# Every threshold moves SS about twice as far as FF, so none zeroes both.
set ::trunk_pin_inverter INVx8_ASAP7_75t_R
# The source chains' stages before the tree, swapped to trunk_inverter after it
set ::trunk_source_buffer BUFx8_ASAP7_75t_SL
set ::trunk_port_buffer BUFx4_ASAP7_75t_SL
set ::trunk_delay_buffer BUFx4_ASAP7_75t_SL
set ::trunk_reach_um 120.0
# Share of the way from the quadrants' cclk pin line toward the centre of the
# band's clock sinks at which the mux stands
set ::trunk_band_pull [expr {[info exists ::env(TRUNK_BAND_PULL)] ? $::env(TRUNK_BAND_PULL) : 0.0}]
set ::trunk_keepout_clearance_um 4.0
set ::trunk_halo_um 1.2
set ::trunk_ndr trunk_2s_w7
set ::trunk_leg_ndr trunk_2s
# The quadrant's own skew at its registers (51.1 ps, run r10v), by which its
# earliest register comes before the view's latest insertion
set ::trunk_quadrant_skew_ps 50.0
set ::trunk_cells {}
set ::trunk_nets {}

# Point of a pin's shape, in database units
proc trunk_iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows that may hold trunk cells, as y ranges in um: the south margin, the
# two channels and the band, each inside the quadrants' halo
proc trunk_free_rows {} {
  set geometry [die_geometry]
  lassign [dict get $geometry quadrant] qw qh
  set places [dict get $geometry places]
  lassign [dict get $geometry band] band_bottom band_top
  set core [[ord::get_db_block] getCoreArea]
  set halo $::trunk_halo_um
  set y0 [lindex [lindex $places 0] 1]
  set y1 [lindex [lindex $places 1] 1]
  set y2 [lindex [lindex $places 2] 1]
  set y3 [lindex [lindex $places 3] 1]
  return [list \
    south [list [um [$core yMin]] [expr {$y0 - $halo}]] \
    channel01 [list [expr {$y0 + $qh + $halo}] [expr {$y1 - $halo}]] \
    band [list [expr {$band_bottom + $halo}] [expr {$band_top - $halo}]] \
    channel23 [list [expr {$y2 + $qh + $halo}] [expr {$y3 - $halo}]] \
    north [list [expr {$y3 + $qh + $halo}] [um [$core yMax]]]]
}

# The trunk's centre line and centre, in um: the mean x of the quadrants'
# cclk pins, moved west of the keep-out when it falls over it, and halfway
# between the pins of quadrants 1 and 2
proc trunk_centre {} {
  set block [ord::get_db_block]
  # Once the mux's driver stands, the centre is where it was put
  set driver [$block findInst cclk_trunk]
  if {$driver != "NULL"} {
    set centre [odb::dbStringProperty_find $block trunk_centre]
    if {$centre != "NULL"} {
      return [$centre getValue]
    }
  }
  set xs {}
  set ys {}
  foreach name $::quadrants {
    lassign [trunk_iterm_point [[$block findInst $name] findITerm cclk]] x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]

  # Toward the centre of the band's clock sinks by the given share, since
  # the band's branch is the longer one
  if {$::trunk_band_pull > 0} {
    set sx 0.0
    set count 0
    set mux_out [[$block findInst u_test_mux/u_out] findITerm Y]
    foreach iterm [[$mux_out getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set sx [expr {$sx + [lindex [trunk_iterm_point $iterm] 0]}]
        incr count
      }
    }
    if {$count > 0} {
      set x [expr {$x + $::trunk_band_pull * ([um [expr {$sx / $count}]] - $x)}]
    }
  }
  lassign [dict get [die_geometry] keepout] kx0 ky0 kx1 ky1
  if {$x > $kx0 - $::trunk_keepout_clearance_um && $x < $kx1} {
    set x [expr {$kx0 - $::trunk_keepout_clearance_um}]
  }
  set centre [list $x [expr {([lindex $ys 1] + [lindex $ys 2]) / 2}]]
  set property [odb::dbStringProperty_find $block trunk_centre]
  if {$property == "NULL"} {
    odb::dbStringProperty_create $block trunk_centre $centre
  }
  return $centre
}

# The nearest height in um to y that lies in a free row range
proc trunk_legal_y {y} {
  set best $y
  set best_distance 1e9
  dict for {key range} [trunk_free_rows] {
    lassign $range lo hi
    set candidate [expr {min(max($y, $lo + 0.5), $hi - 0.5)}]
    if {abs($candidate - $y) < $best_distance} {
      set best $candidate
      set best_distance [expr {abs($candidate - $y)}]
    }
  }
  return $best
}

# Place a cell's centre at a point in um, inside the core and off the
# quadrants, and keep it there
proc trunk_place {inst x y} {
  set y [trunk_legal_y $y]
  # Off the keep-out and the strip east of it, where no cell may stand
  lassign [dict get [die_geometry] keepout] kx0 ky0 kx1 ky1
  if {$x > $kx0 - 1.0 && $y > $ky0 - 1.0 && $y < $ky1 + 1.0} {
    set x [expr {$kx0 - 2.0}]
  }
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  $inst setPlacementStatus PLACED
  set lx [expr {min(max([dbu $x] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set ly [expr {min(max([dbu $y] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $lx $ly
  $inst setPlacementStatus PLACED
}

# A new trunk cell at a point, its input on a net; returns the cell, whose
# output drives a new clock net of the same name with _net
proc trunk_cell {master_name name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "trunk: no cell $master_name"
  }
  if {[$block findInst $name] != "NULL"} {
    error "trunk: a cell $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  trunk_place $inst $x $y
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $net
  return $inst
}

proc trunk_output {inst} {
  return [[$inst findITerm Y] getNet]
}

# Stage points in um along a path from (x0, y0) north or south to (x1, y1):
# first along x0 through the free rows, then to the end point, no two stages
# more than the reach apart and never over a quadrant. The count is even.
proc trunk_stage_points {x0 y0 x1 y1} {
  set rows [trunk_free_rows]
  set reach $::trunk_reach_um
  set points [list [list $x0 $y0]]
  set north [expr {$y1 > $y0}]

  # Cross the quadrants between the start and the band: one stage in each
  # channel that the path passes, at its middle
  foreach key [expr {$north ? {channel01} : {channel23}}] {
    lassign [dict get $rows $key] lo hi
    set mid [expr {($lo + $hi) / 2}]
    if {($north && $mid > $y0 && $mid < $y1) || (!$north && $mid < $y0 && $mid > $y1)} {
      lappend points [list $x0 $mid]
    }
  }

  # Enter the band at its edge, then go on to the end point in steps within the reach
  lassign [dict get $rows band] band_lo band_hi
  set edge [expr {$north ? $band_lo + 0.6 : $band_hi - 0.6}]
  if {($north && $y0 < $band_lo) || (!$north && $y0 > $band_hi)} {
    lappend points [list $x0 $edge]
  }
  lassign [lindex $points end] px py
  set length [expr {abs($x1 - $px) + abs($y1 - $py)}]
  set steps [expr {max(1, int(ceil($length / $reach)))}]
  if {([llength $points] + $steps) % 2 != 0} {
    incr steps
  }
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    # Go along x first, then y, so that no stage leaves the band
    set run [expr {$share * $length}]
    set dx [expr {abs($x1 - $px)}]
    if {$run <= $dx} {
      set x [expr {$px + ($x1 > $px ? $run : -$run)}]
      set y $py
    } else {
      set x $x1
      set y [expr {$py + ($y1 > $py ? 1 : -1) * ($run - $dx)}]
    }
    lappend points [list $x $y]
  }
  return $points
}

# Before the tree: the mux to the trunk's centre, a driver beside it, and the
# band tap with every remaining sink of the core clock below it. Returns the
# band tap's net for the tree builder.
proc trunk_pre_cts {} {
  set block [ord::get_db_block]
  lassign [trunk_centre] cx cy
  puts [format "trunk: centre at (%.2f, %.2f)" $cx $cy]

  # The mux's cells, flops and gates alike, to the centre
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_clock_mux/* $name] || [string match u_test_mux/* $name]} {
      trunk_place $inst $cx $cy
      incr moved
    }
  }
  puts "trunk: $moved cells of u_clock_mux and u_test_mux moved to the centre"

  # The mux's output net keeps only the driver beside the mux
  set mux_out [[$block findInst u_test_mux/u_out] findITerm Y]
  set cclk [$mux_out getNet]
  set sinks {}
  foreach iterm [$cclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  set driver [trunk_cell $::trunk_driver cclk_trunk $cclk $cx [expr {$cy + 1.0}]]
  if {[llength $sinks] == 0} {
    error "trunk: the core clock has no sinks left for the band"
  }

  # The band's feed beside the mux, then a tree of the trunk's own down to
  # the taps: each level cuts its sinks into trunk_band_fanout groups of equal
  # count and drives each group's centre, through repeaters at most the
  # reach apart; the last level's cells are the taps
  set feed [trunk_cell $::trunk_feed_driver cclk_band_feed [trunk_output $driver] [expr {$cx - 1.0}] [expr {$cy + 1.0}]]
  set entries [lmap iterm $sinks {concat [list $iterm] [trunk_iterm_point $iterm] [trunk_sink_weight $iterm]}]
  set ::trunk_tap_count 0
  set ::trunk_tap_nets {}

  # Sinks by the free rows that hold them. Those outside the band (the lane
  # registers that face quadrants 0 and 3 in the channels, the register port
  # in the south margin) get taps of their own: a tree that mixes them with
  # the band's spans a quadrant with no place for a buffer, and such taps
  # were 80 to 160 ps later than the rest (experiment r15e).
  # Sinks in no free row's range sit in the die's west or east margin beside
  # a quadrant (the timestamp's and register port's flops by their pins):
  # they get taps of their own as well, reached along the band's nearer edge.
  # Mixed into the band's nearest tap, 38 such flops beside quadrants 0 and 1
  # drew its tree 70 um down the west margin and back, and its registers
  # spread from 579.2 to 657.3 ps, the latest of the band (run r16).
  set rows [trunk_free_rows]
  lassign [dict get $rows band] band_lo band_hi
  set regions [dict create]
  foreach entry $entries {
    set y [um [lindex $entry 2]]
    set found ""
    dict for {key range} $rows {
      lassign $range lo hi
      if {$y >= $lo - $::trunk_halo_um && $y <= $hi + $::trunk_halo_um} {
        set found $key
      }
    }
    if {$found == ""} {
      set found [expr {$y < $band_lo ? "margin_south" : "margin_north"}]
    }
    dict lappend regions $found $entry
  }
  set band_entries [expr {[dict exists $regions band] ? [dict get $regions band] : {}}]
  trunk_band_level $band_entries [trunk_output $feed] $cx $cy $::trunk_band_levels cclk_node
  set band_taps [llength $::trunk_tap_nets]

  # Outside the band: waypoints at the band's edge and in each channel on
  # the way, at the region's centre line, then taps of about
  # trunk_outer_tap_weight registers along the region
  lassign [dict get $rows channel01] c01_lo c01_hi
  lassign [dict get $rows channel23] c23_lo c23_hi
  lassign [dict get $rows south] s_lo s_hi
  lassign [dict get $rows north] n_lo n_hi
  set ways [dict create \
    channel01 [list [expr {$band_lo + 0.6}] [expr {($c01_lo + $c01_hi) / 2}]] \
    south [list [expr {$band_lo + 0.6}] [expr {($c01_lo + $c01_hi) / 2}] [expr {($s_lo + $s_hi) / 2}]] \
    channel23 [list [expr {$band_hi - 0.6}] [expr {($c23_lo + $c23_hi) / 2}]] \
    north [list [expr {$band_hi - 0.6}] [expr {($c23_lo + $c23_hi) / 2}] [expr {($n_lo + $n_hi) / 2}]]]
  foreach region {margin_south margin_north} edge [list [expr {$band_lo + 0.6}] [expr {$band_hi - 0.6}]] {
    if {[dict exists $regions $region]} {
      lassign [trunk_group_centre [dict get $regions $region]] gx gy
      dict set ways $region [list $edge $gy]
    }
  }
  foreach region {channel01 south channel23 north margin_south margin_north} {
    if {![dict exists $regions $region]} {
      continue
    }
    set group [dict get $regions $region]
    lassign [trunk_group_centre $group] gx gy
    set net [trunk_output $feed]
    set x $cx
    set y $cy
    set index 0
    foreach wy [dict get $ways $region] {
      set length [expr {abs($gx - $x) + abs($wy - $y)}]
      set repeaters [expr {int(ceil($length / $::trunk_reach_um)) - 1}]
      for {set r 1} {$r <= $repeaters} {incr r} {
        set share [expr {double($r) / ($repeaters + 1)}]
        set net [trunk_output [trunk_cell $::trunk_driver cclk_${region}_${index}_repeater$r $net \
          [expr {$x + $share * ($gx - $x)}] [expr {$y + $share * ($wy - $y)}]]]
      }
      set net [trunk_output [trunk_cell $::trunk_driver cclk_${region}_$index $net $gx $wy]]
      set x $gx
      set y $wy
      incr index
    }
    set weight 0
    foreach entry $group {
      incr weight [lindex $entry 3]
    }
    set parts [expr {max(1, round(double($weight) / $::trunk_outer_tap_weight))}]
    trunk_tap_level $group $net $x $y $parts cclk_${region}
    puts [format "trunk: %s, %d registers, reached through %d waypoints, %d taps" $region $weight $index $parts]
  }
  puts "trunk: [llength $::trunk_tap_nets] taps, $band_taps in the band over $::trunk_band_levels levels of $::trunk_band_fanout"
  return $::trunk_tap_nets
}

# Taps below a net driven at (x, y): the group cut in parts, each tap at
# its part's centre through repeaters at most the reach apart
proc trunk_tap_level {entries input x y parts prefix} {
  set block [ord::get_db_block]
  set index 0
  foreach group [trunk_split $entries $parts] {
    if {$group == {}} {
      continue
    }
    lassign [trunk_group_centre $group] bx by
    set length [expr {abs($bx - $x) + abs($by - $y)}]
    set repeaters [expr {int(ceil($length / $::trunk_reach_um)) - 1}]
    set net $input
    for {set r 1} {$r <= $repeaters} {incr r} {
      set share [expr {double($r) / ($repeaters + 1)}]
      set net [trunk_output [trunk_cell $::trunk_driver ${prefix}_tap${index}_repeater$r $net \
        [expr {$x + $share * ($bx - $x)}] [expr {$y + $share * ($by - $y)}]]]
    }
    trunk_new_tap $group $net $bx $by
    incr index
  }
}

# A tap at (x, y) on a net, driving its group's sinks on a net of its own
proc trunk_new_tap {group net x y} {
  set block [ord::get_db_block]
  set tap $::trunk_tap_count
  incr ::trunk_tap_count
  set root [trunk_cell $::trunk_band_root cclk_tap$tap $net $x $y]
  set root_net [trunk_output $root]
  [$root findITerm Y] disconnect
  odb::dbNet_destroy $root_net
  set ::trunk_nets [lrange $::trunk_nets 0 end-1]
  set band_net [odb::dbNet_create $block cclk_band_$tap]
  $band_net setSigType CLOCK
  [$root findITerm Y] connect $band_net
  foreach entry $group {
    [lindex $entry 0] connect $band_net
  }
  lappend ::trunk_tap_nets cclk_band_$tap
}

# The centre of a group of {item x y} entries, in um
proc trunk_group_centre {group} {
  set sx 0.0
  set sy 0.0
  foreach entry $group {
    set sx [expr {$sx + [lindex $entry 1]}]
    set sy [expr {$sy + [lindex $entry 2]}]
  }
  set count [llength $group]
  return [list [um [expr {$sx / $count}]] [um [expr {$sy / $count}]]]
}

# One level of the band's tree below a net driven at (x, y)
proc trunk_band_level {entries input x y levels prefix} {
  set block [ord::get_db_block]
  set index 0
  foreach group [trunk_split $entries $::trunk_band_fanout] {
    if {$group == {}} {
      continue
    }
    lassign [trunk_group_centre $group] bx by
    set length [expr {abs($bx - $x) + abs($by - $y)}]
    set repeaters [expr {int(ceil($length / $::trunk_reach_um)) - 1}]
    set net $input
    set name ${prefix}_$index
    for {set r 1} {$r <= $repeaters} {incr r} {
      set share [expr {double($r) / ($repeaters + 1)}]
      set repeater [trunk_cell $::trunk_driver ${name}_repeater$r $net \
        [expr {$x + $share * ($bx - $x)}] [expr {$y + $share * ($by - $y)}]]
      set net [trunk_output $repeater]
    }
    if {$levels > 1} {
      set node [trunk_cell $::trunk_driver $name $net $bx $by]
      trunk_band_level $group [trunk_output $node] $bx $by [expr {$levels - 1}] $name
    } else {
      trunk_new_tap $group $net $bx $by
    }
    incr index
  }
}

# Cut a list of {item x y weight} into parts of equal weight by halving
# across the longer side, until there are the given number of parts
proc trunk_split {entries parts} {
  if {$parts <= 1 || [llength $entries] < 2} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $entries]
  set rest [expr {$parts / 2}]
  set total 0
  foreach entry $sorted {
    incr total [lindex $entry 3]
  }
  set goal [expr {double($total) * ($parts - $rest) / $parts}]
  set sum 0
  set half 0
  foreach entry $sorted {
    if {$sum >= $goal && $half > 0} {
      break
    }
    incr sum [lindex $entry 3]
    incr half
  }
  set half [expr {min($half, [llength $sorted] - 1)}]
  return [concat \
    [trunk_split [lrange $sorted 0 [expr {$half - 1}]] [expr {$parts - $rest}]] \
    [trunk_split [lrange $sorted $half end] $rest]]
}

# The registers that a clock sink stands for: a clock gate's flops, else one
proc trunk_sink_weight {iterm} {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net != "NULL"} {
      return [expr {max(1, [llength [$net getITerms]] - 1)}]
    }
  }
  return 1
}

# A chain of new cells from a net, one at each point {x y} in um; returns
# the last cell
proc trunk_chain_from {net master_name prefix points} {
  set input $net
  set index 0
  foreach point $points {
    lassign $point x y
    set cell [trunk_cell $master_name "${prefix}_$index" $input $x $y]
    set input [trunk_output $cell]
    incr index
  }
  return $cell
}

# Put a chain between a net's driver and all its loads; returns the last cell
proc trunk_chain {net master_name prefix points} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set cell [trunk_chain_from $net $master_name $prefix $points]
  foreach iterm $loads {
    $iterm connect [trunk_output $cell]
  }
  return $cell
}

# Put a chain ahead of one input pin alone; returns the last cell
proc trunk_chain_before {iterm master_name prefix points} {
  set net [$iterm getNet]
  $iterm disconnect
  set cell [trunk_chain_from $net $master_name $prefix $points]
  $iterm connect [trunk_output $cell]
  return $cell
}

# After the tree: the source nets from the pins to the mux, by inverter
# pairs. sclk also feeds the quadrants' scan clock pins, which stay on a
# buffer at its pin, and its chain to the test mux hangs on that buffer.
proc trunk_source_chains {} {
  set block [ord::get_db_block]
  lassign [trunk_centre] cx cy
  lassign [dict get [trunk_free_rows] south] lo hi
  foreach port {cclk_a cclk_b sclk} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found px py
    set x0 [um $px]
    set y0 [expr {($lo + $hi) / 2}]
    set points [trunk_stage_points $x0 $y0 $cx $cy]
    if {$port == "sclk"} {
      set port_buffer [trunk_chain $net $::trunk_port_buffer sclk_port [list [list $x0 $y0]]]
      set points [concat [lrange $points 1 end] [list [list $cx [expr {$cy + 0.6}]]]]
      set leg [[$block findInst u_test_mux/u_leg1] findITerm A]
      trunk_chain_before $leg $::trunk_source_buffer sclk_chain $points
      trunk_scan_clock_legs $port_buffer
    } else {
      trunk_chain $net $::trunk_source_buffer ${port}_chain $points
    }
    set stages [llength $points]
    if {$stages % 2 != 0} {
      error "trunk: $port chain has an odd $stages inverters"
    }
    puts [format "trunk: %s to the mux through %d stages from (%.2f, %.2f)" $port $stages $x0 $y0]
  }
}

# The quadrants' sclk pins, each on a buffer chain of its own from the sclk
# port's buffer, through the south margin, the channels and the band, at most
# the reach apart: one buffer on all four pins left up to 430 um of wire to
# quadrant 3 unrepeated
proc trunk_scan_clock_legs {port_buffer} {
  set block [ord::get_db_block]
  set rows [trunk_free_rows]
  lassign [dict get $rows channel01] c01_lo c01_hi
  lassign [dict get $rows band] band_lo band_hi
  lassign [dict get $rows channel23] c23_lo c23_hi
  set c01 [expr {($c01_lo + $c01_hi) / 2}]
  set c23 [expr {($c23_lo + $c23_hi) / 2}]
  set band_in [expr {$band_lo + 0.6}]
  set band_out [expr {$band_hi - 0.6}]
  set source [trunk_output $port_buffer]
  foreach name $::quadrants ys [list [list $c01] [list $c01 $band_in] [list $c01 $band_in BAND $band_out] [list $c01 $band_in BAND $band_out $c23]] {
    set iterm [[$block findInst $name] findITerm sclk]
    lassign [trunk_iterm_point $iterm] px py
    set x [um $px]
    set points {}
    foreach y $ys {
      if {$y == "BAND"} {
        set steps [expr {int(ceil(($band_out - $band_in) / $::trunk_reach_um)) - 1}]
        for {set step 1} {$step <= $steps} {incr step} {
          lappend points [list $x [expr {$band_in + $step * ($band_out - $band_in) / ($steps + 1)}]]
        }
        continue
      }
      lappend points [list $x $y]
    }
    $iterm disconnect
    set last [trunk_chain_from $source $::trunk_source_buffer sclk_$name $points]
    $iterm connect [trunk_output $last]
    puts [format "trunk: %s/sclk through %d buffers from the sclk port's buffer" $name [llength $points]]
  }
}

# After the tree: the quadrant branch from the mux's driver to every
# quadrant cclk pin, four inverters each
proc trunk_quadrant_branch {} {
  set block [ord::get_db_block]
  lassign [trunk_centre] cx cy
  set rows [trunk_free_rows]
  lassign [dict get $rows band] band_lo band_hi
  set trunk_net [trunk_output [$block findInst cclk_trunk]]
  set root [trunk_cell $::trunk_root_inverter qclk_root $trunk_net $cx [expr {$cy - 1.0}]]
  foreach name $::quadrants channel {channel01 band band channel23} {
    set iterm [[$block findInst $name] findITerm cclk]
    lassign [trunk_iterm_point $iterm] px py
    lassign [dict get $rows $channel] lo hi
    if {$channel == "band"} {
      set y [expr {[um $py] < $cy ? $lo + 0.6 : $hi - 0.6}]
    } else {
      set y [expr {($lo + $hi) / 2}]
    }
    set pin_stage [trunk_cell $::trunk_pin_inverter qclk_$name [trunk_output $root] [um $px] $y]
    $iterm connect [trunk_output $pin_stage]
    puts [format "trunk: %s/cclk from qclk_%s at (%.2f, %.2f)" $name $name [um $px] $y]
  }
}

# After the tree: the source chains become inverter pairs. They go in as
# buffers before the tree, because the tree builder's inverter repair clones
# every clock inverter beside its load, which put each stage one segment
# further on and left the pins' nets unrepeated.
proc trunk_source_inverters {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trunk_inverter]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^(cclk_a|cclk_b|sclk)_chain_[0-9]+$} [$inst getName]]} {
      $inst setPlacementStatus PLACED
      $inst swapMaster $master
      incr count
    }
  }
  puts "trunk: $count source chain buffers swapped to $::trunk_inverter"
  trunk_fix
}

# Late arrivals at the band's registers on the core clock, in ps, by tap:
# a dict of tap index to a sorted list (tap -1 for registers on no tap)
proc trunk_band_arrivals {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    set instance [get_full_name [$pin instance]]
    if {[string match u_quadrant* $instance] || [string match u_clock_mux/* $instance]} {
      continue
    }
    set arrival [qclk_arrival [get_full_name $pin]]
    if {$arrival <= 0} {
      continue
    }
    dict lappend found [trunk_tap_of [sta::sta_to_db_pin $pin]] $arrival
  }
  if {[dict size $found] == 0} {
    error "trunk: no band register on the core clock"
  }
  dict for {tap values} $found {
    dict set found $tap [lsort -real $values]
  }
  return $found
}

# The band tap above a sink pin, found by walking up its clock drivers
proc trunk_tap_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver == ""} {
      return -1
    }
    if {[regexp {^cclk_tap([0-9]+)$} [$driver getName] -> tap]} {
      return $tap
    }
    set input [$driver findITerm A]
    if {$input == "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      return -1
    }
    set iterm $input
  }
  return -1
}

proc trunk_percentile {sorted share} {
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]]
}

# The quadrants' registers, late arrivals in ps: from the earliest pin plus
# the view's latest insertion less the quadrant's own skew, to the latest pin
# plus the view's latest insertion
proc trunk_quadrant_range {} {
  set late [qclk_view_insertion]
  set early [expr {$late - $::trunk_quadrant_skew_ps}]
  set arrivals {}
  foreach name $::quadrants {
    lappend arrivals [qclk_arrival $name/cclk]
  }
  set lo [expr {[tcl::mathfunc::min {*}$arrivals] + $early}]
  set hi [expr {[tcl::mathfunc::max {*}$arrivals] + $late}]
  return [list $lo $hi $arrivals $early $late]
}

# Print the band by tap and the quadrants; returns {band_lo band_hi q_lo q_hi taps},
# with the band's bounds at its 2nd and 98th percentiles and taps a dict of
# each tap's median
proc trunk_measure {{parasitics placement}} {
  # After cells were added in the global router's incremental mode, the
  # estimator's state read as inconsistent to the next repair (EST-0104 in
  # repair_design, experiment r26g) unless placement parasitics were
  # estimated once before those of the global route
  if {$parasitics == "global_routing"} {
    estimate_parasitics -placement
  }
  estimate_parasitics -$parasitics
  sta::worst_slack_cmd max
  set found [trunk_band_arrivals]
  set all {}
  set medians [dict create]
  dict for {tap values} $found {
    lappend all {*}$values
    dict set medians $tap [trunk_percentile $values 0.5]
    puts [format "trunk: tap %2d  %5d registers  %.1f / %.1f / %.1f / %.1f / %.1f ps (min, 2%%, median, 98%%, max)" $tap [llength $values] \
      [lindex $values 0] [trunk_percentile $values 0.02] [trunk_percentile $values 0.5] [trunk_percentile $values 0.98] [lindex $values end]]
  }
  set all [lsort -real $all]
  set band_lo [trunk_percentile $all 0.02]
  set band_hi [trunk_percentile $all 0.98]
  lassign [trunk_quadrant_range] q_lo q_hi pins early late
  puts [format "trunk: band %.1f to %.1f ps (2%% to 98%%, all %.1f to %.1f), quadrant pins %s, quadrant registers %.1f to %.1f ps" \
    $band_lo $band_hi [lindex $all 0] [lindex $all end] [join [lmap a $pins {format %.1f $a}] " "] $q_lo $q_hi]
  return [list $band_lo $band_hi $q_lo $q_hi $medians]
}

# Delay buffers ahead of one input pin; returns the count
proc trunk_delay_before {iterm count prefix} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    lappend points [list [expr {[um $x] - 1.0 - 0.6 * $i}] [expr {[um $y] + 0.3}]]
  }
  trunk_chain_before $iterm $::trunk_delay_buffer $prefix $points
  return $count
}

# Balance in two steps, measured again after each insertion: first the taps
# to the latest tap's median, by delay buffers ahead of each tap; then the
# quadrants' registers and the band's centred on each other, by inverter
# pairs ahead of the quadrant branch or buffers ahead of the band's feed
proc trunk_balance {tolerance rounds} {
  set block [ord::get_db_block]
  lassign [trunk_centre] cx cy
  set buffer_ps 20.0
  # A delay buffer ahead of the band's feed, which drives the band's whole
  # tree, measured 23.9 ps in runs r16 and r17. From the 20 ps of a tap's
  # buffer, two went in for a 33 ps offset there, the band overshot by
  # 14.8 ps, and an inverter pair then went ahead of the quadrant branch:
  # 17.3 ps that run r19's insertion (599.1 ps at global route) did not need.
  set feed_ps 23.9
  set pair_ps 30.0
  # The target is the latest tap's median before any delay: raised each
  # round, it ratcheted the band up by 45 ps over four rounds (run r15's
  # first tree), since every buffer came out a little later than estimated
  set latest ""
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [trunk_measure] band_lo band_hi q_lo q_hi medians
    if {$latest == ""} {
      set latest [tcl::mathfunc::max {*}[dict values [dict remove $medians -1]]]
    }
    set moved 0
    dict for {tap median} $medians {
      if {$tap < 0 || $latest - $median <= $tolerance} {
        continue
      }
      set count [expr {max(1, int(($latest - $median) / $buffer_ps))}]
      trunk_delay_before [[$block findInst cclk_tap$tap] findITerm A] $count cclk_tap${tap}_delay$round
      puts [format "trunk: %d delay buffers ahead of tap %d, %.1f ps early" $count $tap [expr {$latest - $median}]]
      incr moved
    }
    if {$moved == 0} {
      break
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [trunk_measure] band_lo band_hi q_lo q_hi medians
    set offset [expr {($q_lo + $q_hi) / 2 - ($band_lo + $band_hi) / 2}]
    puts [format "trunk: round %d, quadrant registers' centre %+.1f ps from the band's" $round $offset]
    if {abs($offset) <= $tolerance} {
      return $offset
    }
    if {$offset < 0} {
      set pairs [expr {max(1, round(-$offset / $pair_ps))}]
      set points {}
      for {set i 0} {$i < 2 * $pairs} {incr i} {
        lappend points [list [expr {$cx - 2.0 - 0.6 * $i}] [expr {$cy - 1.0}]]
      }
      trunk_chain_before [[$block findInst qclk_root] findITerm A] $::trunk_inverter qclk_delay_$round $points
      lassign [trunk_measure] band_lo band_hi q_lo q_hi medians
      set after [expr {($q_lo + $q_hi) / 2 - ($band_lo + $band_hi) / 2}]
      set pair_ps [expr {max(5.0, ($after - $offset) / $pairs)}]
      puts [format "trunk: %d inverter pairs ahead of the quadrant branch, %.1f ps a pair" $pairs $pair_ps]
    } else {
      set count [expr {max(1, round($offset / $feed_ps))}]
      trunk_delay_before [[$block findInst cclk_band_feed] findITerm A] $count cclk_band_delay_$round
      lassign [trunk_measure] band_lo band_hi q_lo q_hi medians
      set after [expr {($q_lo + $q_hi) / 2 - ($band_lo + $band_hi) / 2}]
      set feed_ps [expr {max(5.0, ($offset - $after) / $count)}]
      puts [format "trunk: %d buffers ahead of the band's feed, %.1f ps each" $count $feed_ps]
    }
  }
  lassign [trunk_measure] band_lo band_hi q_lo q_hi medians
  set offset [expr {($q_lo + $q_hi) / 2 - ($band_lo + $band_hi) / 2}]
  puts [format "trunk: after %d rounds the quadrant registers' centre is %+.1f ps from the band's" $rounds $offset]
  return $offset
}

# After global routing: centre the quadrants' registers on the band's again,
# on the global route's parasitics. The balance after the tree estimates
# every clock wire as default-width M5 (set_wire_rc -clock -layer M5), but
# the quadrant legs run from the branch's root to the pins, 100 um and more
# without a repeater, three times the width on M7 (trunk_rules), and are far
# faster routed: on run r26's global route quadrant 1's pin came at 231.9 ps
# at SS against the 331.9 ps estimated after the tree (run r25: 276.2), the
# quadrants' registers ran about 80 ps ahead of the band's, and 2,098
# endpoints from the quadrants into the band missed the hold margin at FF,
# of which the repair at global route could mend few within setup. Each
# round puts inverter pairs ahead of the quadrant branch, or buffers ahead
# of the band's feed, and routes the new nets before the next measurement.
# Run ahead of any repair on the global route.
proc trunk_rebalance_routed {tolerance rounds} {
  set block [ord::get_db_block]
  lassign [trunk_centre] cx cy
  set pair_ps 30.0
  set feed_ps 23.9
  set ndr [$block findNonDefaultRule $::trunk_ndr]

  # First the legs: the same global route put quadrants 2 and 3's pins about
  # 40 ps after those of quadrants 0 and 1 (run r26), where the estimate
  # after the tree had them within 17 ps. Each round, a pin more than the
  # tolerance before the latest gets an inverter pair ahead of its pin
  # stage, at the branch's root, whose second inverter then drives the long
  # leg. Beside the pin stage in the channel, such cells left the
  # incremental route congested (GRT-0116), and two delay buffers at the
  # root, the second driving the leg, moved the pin by about 130 ps for the
  # 40 ps asked (experiment r26g).
  for {set round 0} {$round < $rounds} {incr round} {
    trunk_measure global_routing
    set pins {}
    foreach name $::quadrants {
      lappend pins [qclk_arrival $name/cclk]
    }
    set latest [tcl::mathfunc::max {*}$pins]
    set legs {}
    foreach name $::quadrants arrival $pins {
      if {$latest - $arrival > $tolerance} {
        lappend legs $name
      }
    }
    puts [format "trunk: global route, legs round %d, quadrant pins %s ps" $round [join [lmap a $pins {format %.1f $a}] " "]]
    if {$legs == {}} {
      break
    }
    global_route -start_incremental
    foreach name $legs {
      set k [lsearch $::quadrants $name]
      set points [list [list [expr {$cx - 2.0}] [expr {$cy - 5.0 - 1.5 * $k}]] [list [expr {$cx - 2.6}] [expr {$cy - 5.0 - 1.5 * $k}]]]
      trunk_chain_before [[$block findInst qclk_$name] findITerm A] $::trunk_inverter qclk_leg_grt${round}_$name $points
      puts "trunk: global route, an inverter pair ahead of the pin stage of $name"
    }
    trunk_fix
    foreach net $::trunk_nets {
      if {[$net getNonDefaultRule] == "NULL"} {
        $net setNonDefaultRule $ndr
      }
    }
    global_route -end_incremental
  }

  # Then the quadrants' registers and the band's, centred on each other, or
  # the quadrants' centre put TRUNK_CENTRE_AIM ps from the band's, since
  # this estimate reads the band's clock later than sign-off does.
  set aim [expr {[info exists ::env(TRUNK_CENTRE_AIM)] ? $::env(TRUNK_CENTRE_AIM) : 0.0}]
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [trunk_measure global_routing] band_lo band_hi q_lo q_hi medians
    set offset [expr {($q_lo + $q_hi) / 2 - ($band_lo + $band_hi) / 2 - $aim}]
    puts [format "trunk: global route, round %d, quadrant registers' centre %+.1f ps from the aim, %+.1f ps from the band's" \
      $round $offset [expr {$offset + $aim}]]
    if {abs($offset) <= $tolerance} {
      return $offset
    }
    global_route -start_incremental
    if {$offset < 0} {
      set pairs [expr {max(1, round(-$offset / $pair_ps))}]
      set points {}
      for {set i 0} {$i < 2 * $pairs} {incr i} {
        lappend points [list [expr {$cx - 2.0 - 0.6 * $i}] [expr {$cy - 3.0}]]
      }
      trunk_chain_before [[$block findInst qclk_root] findITerm A] $::trunk_inverter qclk_grt$round $points
      puts [format "trunk: global route, %d inverter pairs ahead of the quadrant branch" $pairs]
    } else {
      set count [expr {max(1, round($offset / $feed_ps))}]
      trunk_delay_before [[$block findInst cclk_band_feed] findITerm A] $count cclk_band_delay_grt$round
      puts [format "trunk: global route, %d buffers ahead of the band's feed" $count]
    }
    trunk_fix
    # The new nets take the core clock trunk's rule
    foreach net $::trunk_nets {
      if {[$net getNonDefaultRule] == "NULL"} {
        $net setNonDefaultRule $ndr
      }
    }
    global_route -end_incremental
  }
  lassign [trunk_measure global_routing] band_lo band_hi q_lo q_hi medians
  set offset [expr {($q_lo + $q_hi) / 2 - ($band_lo + $band_hi) / 2 - $aim}]
  puts [format "trunk: global route, after %d rounds the quadrant registers' centre is %+.1f ps from the aim" $rounds $offset]
  return $offset
}

# Trim the band's early leaves. The balance centres the taps' medians, but a
# tap's local tree leaves a few leaf drivers early, and the earliest register
# of the band then sets the skew across the hierarchy against the quadrants'
# latest: in run r17's tree 32 leaf drivers (143 registers) clocked their
# registers up to 16 ps before the quadrants' earliest register. Each leaf
# driver, buffer or clock gate, whose earliest register comes more than the
# tolerance before the quadrants' earliest gets delay buffers ahead of its
# input, as many as fit before its latest register passes the quadrants'
# latest. SRAMs are left to lead, as planned.
proc trunk_trim {tolerance} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [trunk_quadrant_range] q_lo q_hi
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set instance [get_full_name [$pin instance]]
    if {[string match u_quadrant* $instance] || [string match u_clock_mux/* $instance] || [string match *u_sram* $instance]} {
      continue
    }
    set arrival [qclk_arrival [get_full_name $pin]]
    if {$arrival <= 0} {
      continue
    }
    set driver ""
    foreach term [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver != ""} {
      dict lappend leaves [$driver getName] $arrival
    }
  }
  set buffer_ps 20.0
  set trimmed 0
  set registers 0
  dict for {name arrivals} $leaves {
    set arrivals [lsort -real $arrivals]
    set early [expr {$q_lo - [lindex $arrivals 0]}]
    if {$early <= $tolerance} {
      continue
    }
    set room [expr {$q_hi - [lindex $arrivals end]}]
    set count [expr {min(int(ceil(($early - $tolerance) / $buffer_ps)), int(floor($room / $buffer_ps)))}]
    if {$count < 1} {
      continue
    }
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    if {$input == "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input == "NULL"} {
      continue
    }
    regsub -all {[^A-Za-z0-9_]} $name _ label
    trunk_delay_before $input $count cclk_trim_$label
    puts [format "trunk: %d delay buffers ahead of leaf %s, its %d registers %.1f ps before the quadrants' earliest" \
      $count $name [llength $arrivals] $early]
    incr trimmed
    incr registers [llength $arrivals]
  }
  puts "trunk: $trimmed leaf drivers trimmed, $registers registers"
  return $trimmed
}

# Legalize the trunk's cells, then hold them, their sizes and their nets
proc trunk_fix {} {
  detailed_placement
  foreach inst $::trunk_cells {
    $inst setPlacementStatus FIRM
  }
}

# Double spacing on every layer, three times the width on M7 alone, for the
# core clock's trunk and quadrant legs. With double width on every layer, the
# wide wires' joins to vias and to default-width jogs broke the kit's
# rectangle-only rule: 388 of the 682 violations left after iteration 10 of
# run r15g's detailed routing were "Rect Only" on trunk nets, on M2 to M5.
# With default width everywhere (run r17), the long legs over the quadrants,
# which only M7 can carry, slowed: the mux's output came 29.6 ps later and the
# quadrant pins 64 ps after it instead of 113 ps (global route, against run
# r16). Double width on M6 and M7 (run r20) broke the deck's width rules
# M6.W.3 and M7.W.3 at 50 shapes near the mux, since the deck allows no width
# that is an even multiple of the minimum, and the rectangle-only rule on M6
# at three jogs of a scan clock leg. Three times the minimum width is allowed,
# and only M7 carries it.
#
# The source chains from the clock pins to the mux and the scan clock legs
# get default width with double spacing. At three times the width (0.096 um,
# which the kit spaces 0.072 um from its neighbours) a leg takes 3.75 M7
# tracks, against 2.5, and over quadrant 1 run r21 left two pairs of such
# legs and signals on one track, shorted, with V6 drops onto the quadrant's
# supply pins. Neither sets the core clock's skew.
proc trunk_rules {} {
  set block [ord::get_db_block]
  set ndr [$block findNonDefaultRule $::trunk_ndr]
  if {$ndr == "NULL"} {
    create_ndr -name $::trunk_ndr -spacing {*2} -width {M7 *3}
    set ndr [$block findNonDefaultRule $::trunk_ndr]
  }
  set leg_ndr [$block findNonDefaultRule $::trunk_leg_ndr]
  if {$leg_ndr == "NULL"} {
    create_ndr -name $::trunk_leg_ndr -spacing {*2}
    set leg_ndr [$block findNonDefaultRule $::trunk_leg_ndr]
  }
  set count 0
  set legs 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^(cclk_a_chain|cclk_b_chain|sclk_chain|sclk_port|sclk_u_quadrant)} $name]} {
      $net setNonDefaultRule $leg_ndr
      incr legs
    } elseif {[regexp {^(cclk_trunk|cclk_band_feed|cclk_node|cclk_channel|cclk_south|cclk_north|cclk_margin|cclk_tap[0-9]+_delay|qclk_|cclk_band_delay)} $name]} {
      $net setNonDefaultRule $ndr
      incr count
    }
  }
  puts "trunk: $count trunk nets on the rule $::trunk_ndr, $legs source and scan clock legs on $::trunk_leg_ndr"
}
