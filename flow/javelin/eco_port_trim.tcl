# Top: threshold trims of named port paths for flat timing, in the threshold
# ECO's session (flow/lib/eco_vt.tcl sources this where ECO_PORT_TRIM_TCL
# names it, after its repairs and the clock trim, with the global router's
# incremental mode open). It uses that session's procedures.
#
# Flat timing across the hierarchy counts a port's budget from the mean
# clock arrival at the registers of both levels, where the top on the
# quadrant's views sees only its own registers. Two kinds of port path
# therefore read differently there:
#
# - ECO_PORT_FAST_INPUTS, the odd scan inputs. In f1 their budget counts from
#   LCLK, whose registers are all inside the quadrants, so at the top it
#   counts from the clock's source, about 240 ps before the quadrant's link
#   registers from which flat timing counts it. The top's hold repair put
#   ten buffers on each against that early budget, and flat timing reads
#   their f1 setup short at SS. Each cell on the path from the port to the
#   quadrant takes its faster twin (RVT to LVT, then LVT to SLVT), one step
#   at a time in path order, while the port's hold slack at the top, at
#   every loaded corner, stays at or over the hold margin. Flat timing reads
#   that hold about 240 ps better than the top does.
# - ECO_PORT_SLOW_OUTPUTS, the link ready outputs and the odd scan outputs.
#   In shift the link registers, the last of each odd chain among them, take
#   sclk through the quadrant's link clock mux, about 120 ps before the core
#   registers from which flat timing counts the port's budget, and the top's
#   views cannot time them in shift at all. Each top cell on the path from
#   the quadrant to the port takes its slower twin (SLVT to LVT to RVT)
#   while the port's f1 setup slack stays at or over the setup margin. That
#   adds hold at the port in shift.
# - ECO_PORT_SHIFT_CELLS, cells that carry only the scan clock: each takes its
#   slowest twin (RVT). The sclk leg into quadrant 0 is the shortest of the
#   four, one buffer against two to five, and brings sclk to that quadrant's
#   link clock mux earliest, which sets the hold of link0_ready in shift.
#   The quadrant's own sign-off in shift puts SCLK on its sclk and cclk pins
#   at once, and at the top sclk comes about 100 ps ahead of the trunk's
#   cclk, so a later sclk leg moves towards the quadrant's own case. Sclk is
#   held low in f1, so this session times nothing through these cells, and
#   the script stops if it does; flat timing in shift judges the step.
#
# A step stands only if the port's own slack moved the right way and every
# pin of the cell keeps the setup margin (or its slack from before, if that
# was already under it) and its inputs the hold margin (likewise).

# The top's cells on the port's path, in path order, from the worst path of
# the given kind through the port
proc port_trim_cells {port delay} {
  if {[get_property $port direction] == "input"} {
    set paths [find_timing_paths -path_delay $delay -from $port -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $delay -to $port -group_path_count 1 -endpoint_path_count 1]
  }
  if {$paths == {}} {
    error "eco: port trim found no $delay path through [get_full_name $port]"
  }
  set cells {}
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] != "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    # the quadrants and the SRAMs are blocks, not twins
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lappend cells $cell
  }
  return $cells
}

# The port's worst slack of one kind, in ps
proc port_trim_slack {port delay} {
  if {[get_property $port direction] == "input"} {
    set paths [find_timing_paths -path_delay $delay -from $port -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $delay -to $port -group_path_count 1 -endpoint_path_count 1]
  }
  if {$paths == {}} {
    error "eco: port trim found no $delay path through [get_full_name $port]"
  }
  return [get_property [lindex $paths 0] slack]
}

# One threshold step of one cell on a port's path; returns 1 if it stood.
# kind: fast (the port's hold must stay at the margin) or slow (its setup)
proc port_trim_step {port cell kind} {
  set inst [sta::sta_to_db_inst $cell]
  set master_name [[$inst getMaster] getName]
  if {![regexp {_(R|L|SL)$} $master_name -> vt]} {
    return 0
  }
  set order [expr {$kind == "fast" ? {R L SL} : {SL L R}}]
  set index [lsearch $order $vt]
  if {$index < 0 || $index + 1 >= [llength $order]} {
    return 0
  }
  set twin [vt_twin $master_name [lindex $order [expr {$index + 1}]]]
  if {$twin == ""} {
    return 0
  }
  set setup_before [cell_setup_slack $cell]
  set hold_before [cell_input_hold_slack $cell]
  set port_setup_before [port_trim_slack $port max]
  set port_hold_before [port_trim_slack $port min]
  set old_master [$inst getMaster]
  $inst swapMaster $twin
  set setup_after [cell_setup_slack $cell]
  set hold_after [cell_input_hold_slack $cell]
  set port_setup_after [port_trim_slack $port max]
  set port_hold_after [port_trim_slack $port min]
  if {$kind == "fast"} {
    set gained [expr {$port_setup_after > $port_setup_before}]
    set bound [expr {$port_hold_after >= $::env(ECO_HOLD_MARGIN)}]
  } else {
    set gained [expr {$port_hold_after > $port_hold_before}]
    set bound [expr {$port_setup_after >= $::env(ECO_SETUP_MARGIN)}]
  }
  set name [get_full_name $port]
  if {$gained && $bound
      && $setup_after >= min($setup_before, $::env(ECO_SETUP_MARGIN))
      && $hold_after >= min($hold_before, $::env(ECO_HOLD_MARGIN))} {
    puts [format "eco: port trim %s: %s %s -> %s, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
      $name [$inst getName] $master_name [$twin getName] \
      $port_setup_before $port_setup_after $port_hold_before $port_hold_after]
    return 1
  }
  $inst swapMaster $old_master
  puts [format "eco: port trim %s: %s to %s not kept (setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, setup at the cell %.1f -> %.1f ps, hold at its inputs %.1f -> %.1f ps)" \
    $name [$inst getName] [$twin getName] $port_setup_before $port_setup_after \
    $port_hold_before $port_hold_after $setup_before $setup_after $hold_before $hold_after]
  return 0
}

# Each port: pass over its cells in path order, one step each, until a pass
# keeps nothing; a step that fails its bound ends the port
proc port_trim_port {port_name kind} {
  set port [get_ports $port_name]
  if {$port == ""} {
    error "eco: port trim names no port $port_name"
  }
  set delay [expr {$kind == "fast" ? "min" : "max"}]
  set cells [port_trim_cells $port $delay]
  if {$cells == {}} {
    error "eco: port trim found no top cell on the path of $port_name"
  }
  set kept 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set pass_kept 0
    foreach cell $cells {
      if {[port_trim_step $port $cell $kind]} {
        incr pass_kept
      } else {
        set inst [sta::sta_to_db_inst $cell]
        # stop at the first step that a bound refused; a cell without a
        # further twin is passed over
        set vt ""
        regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> vt
        if {($kind == "fast" && $vt != "SL") || ($kind == "slow" && $vt != "R")} {
          incr kept $pass_kept
          return $kept
        }
      }
    }
    incr kept $pass_kept
    if {$pass_kept == 0} {
      break
    }
  }
  return $kept
}

set port_steps 0
if {[info exists ::env(ECO_PORT_FAST_INPUTS)]} {
  foreach port_name $::env(ECO_PORT_FAST_INPUTS) {
    incr port_steps [port_trim_port $port_name fast]
  }
}
if {[info exists ::env(ECO_PORT_SLOW_OUTPUTS)]} {
  foreach port_name $::env(ECO_PORT_SLOW_OUTPUTS) {
    incr port_steps [port_trim_port $port_name slow]
  }
}
if {[info exists ::env(ECO_PORT_SHIFT_CELLS)]} {
  foreach name $::env(ECO_PORT_SHIFT_CELLS) {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst == "NULL"} {
      error "eco: port trim names no instance $name"
    }
    set cell [get_cells $name]
    foreach pin [get_pins -of_objects $cell] {
      if {[pin_slack $pin max] < 1e29 || [pin_slack $pin min] < 1e29} {
        error "eco: port trim: $name is timed in this mode at [get_full_name $pin], so it carries more than the scan clock"
      }
    }
    set master_name [[$inst getMaster] getName]
    set twin [vt_twin $master_name R]
    if {$twin == ""} {
      error "eco: port trim: $name ($master_name) has no RVT twin"
    }
    if {[$twin getName] != $master_name} {
      $inst swapMaster $twin
      puts "eco: port trim, scan clock only: $name $master_name -> [$twin getName]"
      incr port_steps
    }
  }
}
sta::worst_slack_cmd max
puts "eco: port trim, $port_steps threshold steps"
