# Scan chains by clock tree

# Driver of a net: {kind object}, kind being port, pin or none
proc net_driver {net} {
  if {$net == "NULL"} {
    return {none NULL}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return {none NULL}
}

proc is_flop_master {master} {
  return [regexp {^S?DFF?[HL]} [$master getName]]
}

# Follow a pin's net back through buffers, inverters and clock gates. Returns
# {kind object inversions}, the object being the first other driver.
proc trace_back {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {1} {
    lassign [net_driver $net] kind driver
    if {$kind != "pin"} {
      return [list $kind $driver $inversions]
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^ICG} $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
      continue
    }
    if {[regexp {^(INV|CKINV)} $cell]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $cell]} {
      return [list pin $driver $inversions]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Input ports that reach a clock root through logic, stopping at flops
proc root_sources {kind driver} {
  if {$kind == "port"} {
    return [list [$driver getName]]
  }
  if {$kind != "pin"} {
    return {}
  }
  set sources {}
  set visited [dict create]
  set pending [list [$driver getInst]]
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$inst getName]]} {
      continue
    }
    dict set visited [$inst getName] 1
    foreach term [$inst getITerms] {
      if {[$term getIoType] != "INPUT" || [$term isSpecial]} {
        continue
      }
      lassign [net_driver [$term getNet]] from_kind from
      if {$from_kind == "port"} {
        lappend sources [$from getName]
      } elseif {$from_kind == "pin" && ![is_flop_master [[$from getInst] getMaster]]} {
        lappend pending [$from getInst]
      }
    }
  }
  return [lsort -unique $sources]
}

# Sort every flop into the first chain whose clock ports all reach its clock
# root. Returns a dict from chain index, or "none", to a list of
# {instance falling root}.
proc scan_classify {chains} {
  set block [ord::get_db_block]
  set roots [dict create]
  set groups [dict create none {}]
  foreach chain $chains {
    dict set groups [dict get $chain index] {}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop_master $master]} {
      continue
    }
    lassign [trace_back [$inst findITerm CLK]] kind driver inversions
    switch $kind {
      port {set key "port:[$driver getName]"}
      pin {set key "pin:[[$driver getInst] getName]/[[$driver getMTerm] getName]"}
      default {set key none}
    }
    if {![dict exists $roots $key]} {
      dict set roots $key [root_sources $kind $driver]
    }
    set sources [dict get $roots $key]
    set falling [expr {([regexp {^S?DFF?L} [$master getName]] + $inversions) % 2}]
    set target none
    foreach chain $chains {
      set missing 0
      foreach port [dict get $chain clock_ports] {
        incr missing [expr {$port ni $sources}]
      }
      if {$missing == 0} {
        set target [dict get $chain index]
        break
      }
    }
    dict lappend groups $target [list $inst $falling $key]
  }
  return $groups
}

# Scan twin of a flop master, or "" where there is none
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(.*)$} $master_name -> edge drive suffix]} {
    return "SDF${edge}${drive}_$suffix"
  }
  if {[regexp {^SDF[HL]} $master_name]} {
    return $master_name
  }
  return ""
}

# Replace a flop by its scan twin, keeping name and connections
proc swap_to_scan {inst scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name == ""} {
    error "scan: [$inst getName] ([$master getName]) has no scan twin"
  }
  if {$twin_name == [$master getName]} {
    return 0
  }
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set connections {}
  foreach term [$inst getITerms] {
    if {![$term isSpecial] && [$term getNet] != "NULL"} {
      lappend connections [[$term getMTerm] getName] [$term getNet]
    }
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  return 1
}

# A flop whose D comes straight from a port or from another clock tree may be
# a synchronizer's first stage
proc maybe_first_stage {entry root_of} {
  lassign $entry inst falling key
  lassign [trace_back [$inst findITerm D]] kind driver inversions
  if {$kind == "port"} {
    return 1
  }
  if {$kind == "pin" && [is_flop_master [[$driver getInst] getMaster]]} {
    set source [[$driver getInst] getName]
    if {[dict exists $root_of $source] && [dict get $root_of $source] != $key} {
      return 1
    }
  }
  return 0
}

# Order flops in vertical stripes, turning at each stripe's end, from the end
# of the spread nearer the scan input
proc serpentine {entries stripe start_x} {
  set columns [dict create]
  set xs [lmap entry $entries {
    set box [[lindex $entry 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
  }]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set from_east [expr {abs($start_x - $east) < abs($start_x - $west)}]
  foreach entry $entries x $xs {
    set box [[lindex $entry 0] getBBox]
    set column [expr {($from_east ? $east - $x : $x - $west) / $stripe}]
    dict lappend columns $column [list [expr {([$box yMin] + [$box yMax]) / 2}] $entry]
  }
  set ordered {}
  foreach column [lsort -integer [dict keys $columns]] {
    set order [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $order -index 0 [dict get $columns $column]] {
      lappend ordered [lindex $item 1]
    }
  }
  return $ordered
}

# Remove the clock gates whose enable synthesis tied to a TIEHI cell. Such a
# gate passes every edge, but OpenSTA passes none through a gate whose enable
# is held at 1, so the flow left the 60 flops behind one in the top's throttle
# untimed (run r10). Their flops go onto the gate's clock net.
proc remove_open_clock_gates {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [net_driver [[$inst findITerm ENA] getNet]] kind driver
    if {$kind != "pin" || ![regexp {^TIEHI} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    set tie [$driver getInst]
    set tie_net [$driver getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm getInst] != $inst} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $clock
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gated
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    incr removed
  }
  puts "scan: $removed clock gates with an enable tied high removed"
}

# Swap every flop of a chain's tree for its scan twin and hang its enable on
# the scan enable port
proc scan_insert {chains enable_port} {
  set block [ord::get_db_block]
  remove_open_clock_gates
  set enable [[$block findBTerm $enable_port] getNet]
  set groups [scan_classify $chains]
  foreach chain $chains {
    set index [dict get $chain index]
    set swapped 0
    foreach entry [dict get $groups $index] {
      incr swapped [swap_to_scan [lindex $entry 0] $enable]
    }
    puts "scan: chain $index, [llength [dict get $groups $index]] flops on the tree of\
      [dict get $chain clock_ports], $swapped swapped"
  }
  set left [dict get $groups none]
  puts "scan: [llength $left] flops on no chain's tree stay without scan"
  foreach entry [lrange $left 0 19] {
    puts "scan:   [[lindex $entry 0] getName] clocked from [lindex $entry 2]"
  }

  # Open every clock gate while scan_en is high, so that gated flops shift
  set gates 0
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set pin [$inst findITerm SE]
      $pin disconnect
      $pin connect $enable
      incr gates
    }
  }
  puts "scan: $gates clock gates opened by $enable_port"
}

# Stitch each chain by location: one rising-edge flop, the falling-edge
# flops, so that every bit moves one place per shift cycle, then the other
# rising-edge flops. The chain never
# ends on a flop that may be a synchronizer's first stage.
proc scan_stitch {chains stripe report} {
  set block [ord::get_db_block]
  set groups [scan_classify $chains]
  set root_of [dict create]
  dict for {index entries} $groups {
    foreach entry $entries {
      dict set root_of [[lindex $entry 0] getName] [lindex $entry 2]
    }
  }
  set channel [open $report w]
  puts $channel "chain flops falling roots in out stages"

  foreach chain $chains {
    set index [dict get $chain index]
    set entries [dict get $groups $index]
    if {$entries == {}} {
      error "scan: chain $index has no flops"
    }
    set input [$block findBTerm [dict get $chain in]]
    set output [$block findBTerm [dict get $chain out]]
    set start_x [[$input getBBox] xMin]

    # Order by location. A rising-edge flop heads a chain that has
    # falling-edge flops, because the scan input's budget leaves no time for
    # a capture on the falling edge. It passes each bit to the first
    # falling-edge flop half a cycle later, so the pair counts as one stage.
    set falling [lsearch -all -inline -index 1 $entries 1]
    set rising [lsearch -all -inline -index 1 $entries 0]
    set ordered {}
    if {$rising != {}} {
      set rising [serpentine $rising [dbu $stripe] $start_x]
    }
    if {$falling != {} && $rising != {}} {
      lappend ordered [lindex $rising 0]
      set rising [lrange $rising 1 end]
    }
    foreach part [list $falling $rising] {
      if {$part != {}} {
        lappend ordered {*}[serpentine $part [dbu $stripe] $start_x]
      }
    }

    # Move the last flop that is surely no first stage to the end
    for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
      if {![maybe_first_stage [lindex $ordered $last] $root_of]} {
        break
      }
    }
    if {$last < 0} {
      error "scan: chain $index has only possible first stages"
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

    # Connect scan inputs along the chain
    set previous [$input getNet]
    set number 0
    foreach entry $ordered {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "scan${index}_net$number"]
        [$inst findITerm QN] connect $previous
      }
      incr number
    }

    # Take the scan output off its tie cell
    set tie_net [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }

    set roots [llength [lsort -unique [lmap entry $ordered {lindex $entry 2}]]]
    set stages [expr {[llength $ordered] - ($falling != {} && [llength $ordered] > [llength $falling])}]
    puts $channel "$index [llength $ordered] [llength $falling] $roots [dict get $chain in] [dict get $chain out] $stages"
    puts "scan: chain $index stitched, [llength $ordered] flops ([llength $falling] falling-edge first),\
      $roots clock root(s), ends on [[lindex $ordered end 0] getName]"
  }
  close $channel
}

# The swap replaces flop instances, which empties the exceptions that named
# them, and write_sdc then writes a file that cannot be read back. Write the
# project's own constraints in its place; they name the new instances alike.
proc keep_project_constraints {sdc} {
  if {[info commands ::write_sdc_from_sta] != ""} {
    return
  }
  set ::project_sdc $sdc
  rename ::write_sdc ::write_sdc_from_sta
  proc ::write_sdc {args} {
    file copy -force $::project_sdc [lindex $args end]
  }
}

# Scan inputs and nets reached from a net through buffers
proc buffered_fanout {net} {
  set inputs {}
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin == "SI"} {
        lappend inputs $iterm
      } elseif {$pin == "A" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next != "NULL"} {
          lappend nets $next
          lappend pending $next
        }
      }
    }
  }
  return [list $inputs $nets]
}

# Flops of a chain in order, walked from its scan input port through port
# and repair buffers. Returns {first_net flops}, first_net being the net on
# the first flop's scan input.
proc chain_flops {input output} {
  set flops {}
  set net [$input getNet]
  set first_net ""
  while {1} {
    lassign [buffered_fanout $net] inputs nets
    if {[llength $inputs] > 1} {
      error "scan: [$net getName] reaches [llength $inputs] scan inputs"
    }
    if {[llength $inputs] == 0} {
      break
    }
    set next [lindex $inputs 0]
    if {$first_net == ""} {
      set first_net [$next getNet]
    }
    lappend flops [$next getInst]
    set net [[[$next getInst] findITerm QN] getNet]
  }
  if {[lsearch $nets [$output getNet]] < 0} {
    error "scan: chain from [$input getName] does not end on [$output getName]"
  }
  return [list $first_net $flops]
}

# Centre of a group of instances
proc group_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Restitch each chain once the tree is built, so that neighbours in a chain
# share a leaf clock net wherever possible. Neighbours on different leaves see
# the tree's skew on a path of one wire, which would need a hold buffer each.
# The chain keeps its first and last flops, so the scan output keeps its
# driver, and the falling-edge flops stay right behind the first.
proc scan_restitch_by_leaf {chains stripe} {
  set block [ord::get_db_block]
  foreach chain $chains {
    set index [dict get $chain index]
    set input [$block findBTerm [dict get $chain in]]
    set output [$block findBTerm [dict get $chain out]]
    lassign [chain_flops $input $output] first_net flops
    set head [lindex $flops 0]
    set last [lindex $flops end]
    set flops [lrange $flops 1 end-1]

    # Group by leaf net, falling-edge flops apart
    set groups [dict create]
    foreach inst $flops {
      set falling [regexp {^SDFL} [[$inst getMaster] getName]]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups [list $falling $leaf] $inst
    }

    # Order the groups in vertical stripes from the scan input, then each group's flops
    set start_x [[$input getBBox] xMin]
    set ordered [list $head]
    set leaves 0
    foreach falling {1 0} {
      set placed {}
      dict for {key insts} $groups {
        if {[lindex $key 0] != $falling} {
          continue
        }
        lassign [group_centre $insts] x y
        set column [expr {int(abs($x - $start_x) / [dbu $stripe])}]
        lappend placed [list $column $y $insts]
      }
      foreach item [lsort -integer -index 0 [lsort -real -index 1 $placed]] {
        lappend ordered {*}[lindex $item 2]
        incr leaves
      }
    }
    lappend ordered $last

    # Connect scan inputs along the new order
    set previous $first_net
    foreach inst $ordered {
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    puts "scan: chain $index restitched over $leaves leaf nets, [llength $ordered] flops,\
      ends on [$last getName]"
  }
}
