# Hang the quadrants' cclk pins on the top's core clock tree, which was built
# without them (flow/javelin/pre_cts.tcl). Each quadrant clocks its own
# registers one view insertion after its cclk pin, so the pin is due that much
# ahead of the mean arrival at the top's registers. For each pin the node of
# the tree whose arrival, plus the estimated delay of a buffered wire from it
# to the pin, comes nearest that target drives a new chain of clock buffers
# to the pin.

# Estimated delay of a repeated M5 clock wire and of one stage, from the top's
# own trunk in run r10 (about 0.6 ps/um with BUFx10 to BUFx12f repeaters). A
# node may lie up to 160 um from the pin: at 110 um the outer quadrants'
# pins found no node early enough and came 70 to 83 ps late (run r13's first
# tree, on the routed quadrant's views).
set ::qclk_ps_per_um 0.55
set ::qclk_stage_ps 25.0
set ::qclk_reach_um 160.0
set ::qclk_buffer BUFx12f_ASAP7_75t_L

# Latest arrival of the core clock's rising edge at a pin, in ps, or -1
proc qclk_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {CCLK_A} [$path tag]]} {
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {$found == {}} {
    return -1
  }
  return [tcl::mathfunc::max {*}$found]
}

# The quadrant view's latest insertion from cclk at the slow corner
proc qclk_view_insertion {} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[string match *quadrant_slow.lib $file]} {
      set stream [open $file]
      set text [read $stream]
      close $stream
      if {[regexp {pin\("cclk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
        return $value
      }
      error "clock: no max_clock_tree_path on cclk in $file"
    }
  }
  error "clock: no quadrant slow view in SLOW_LIB_FILES"
}

proc hang_quadrant_clocks {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max

  # Mean arrival at the top's own registers on the core clock
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set instance [get_full_name [$pin instance]]
    if {[string match u_quadrant* $instance] || [string match u_clock_mux/* $instance]} {
      continue
    }
    set arrival [qclk_arrival [get_full_name $pin]]
    if {$arrival > 0} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock: no top register on the core clock"
  }
  set register_mean [expr {$sum / $count}]
  set insertion [qclk_view_insertion]
  set target [expr {$register_mean - $insertion}]
  puts [format "clock: top registers' mean arrival %.1f ps over %d, quadrant insertion %.1f ps, pin target %.1f ps" \
    $register_mean $count $insertion $target]

  # Free-running nodes of the core clock tree
  set nodes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(clkbuf|delaybuf|wire)} $name]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output == "NULL" || [behind_clock_gate $inst]} {
      continue
    }
    set arrival [qclk_arrival "$name/Y"]
    if {$arrival < 0} {
      continue
    }
    lassign [$output getAvgXY] found x y
    lappend nodes [list $inst $arrival $x $y]
  }
  puts "clock: [llength $nodes] free-running nodes on the core clock tree"

  set master [[ord::get_db] findMaster $::qclk_buffer]
  foreach entry $::quadrant_clock_pins {
    lassign $entry name
    set pin [[$block findInst $name] findITerm cclk]
    lassign [$pin getAvgXY] found px py
    set best ""
    set best_error 1e9
    foreach node $nodes {
      lassign $node inst arrival x y
      set distance [um [expr {abs($x - $px) + abs($y - $py)}]]
      set stages 1
      if {$distance > $::qclk_reach_um} {
        continue
      }
      set estimate [expr {$arrival + $::qclk_ps_per_um * $distance + $::qclk_stage_ps * $stages}]
      set miss [expr {abs($estimate - $target)}]
      if {$miss < $best_error} {
        set best_error $miss
        set best [list $inst $arrival $x $y $distance $stages $estimate]
      }
    }
    if {$best == ""} {
      error "clock: no node found for $name/cclk"
    }
    lassign $best inst arrival x y distance stages estimate

    # One buffer at the pin, outside the quadrant. The quadrants fill the
    # die's width, so a buffer along the way would land on one of them.
    set box [[$block findInst $name] getBBox]
    set outward [expr {$py > ([$box yMin] + [$box yMax]) / 2 ? 1 : -1}]
    set buffer [odb::dbInst_create $block $master "qclk_${name}"]
    $buffer setLocation [expr {round($px - [$master getWidth] / 2)}] [expr {round($py + $outward * [dbu 1.0] - ($outward < 0 ? [$master getHeight] : 0))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$inst findITerm Y] getNet]
    set net [odb::dbNet_create $block "qclk_${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "clock: %s/cclk from %s (%.1f ps) through %d buffer over %.1f um, estimate %.1f ps" \
      $name [$inst getName] $arrival $stages $distance $estimate]
  }
  global_connect
}

proc report_quadrant_clocks {} {
  sta::worst_slack_cmd max
  foreach entry $::quadrant_clock_pins {
    lassign $entry name
    puts [format "clock: %s/cclk arrives at %.1f ps" $name [qclk_arrival $name/cclk]]
  }
}
