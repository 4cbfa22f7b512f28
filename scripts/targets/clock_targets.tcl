# Clock insertion and skew targets
set target_tag clock
source [file join [file dirname [info script]] flat_design.tcl]

set level [expr {[info exists env(TARGET_LEVEL)] ? $env(TARGET_LEVEL) : "javelin"}]
if {$level ni {quadrant javelin}} {
  stop "TARGET_LEVEL must be quadrant or javelin, not $level"
}
set misses 0

# Print one figure against its limit, and count a miss
proc judge {name value limit} {
  set pass [expr {$value != "" && $value <= $limit}]
  set figure [expr {$value == "" ? "none" : [format "%.1f ps" $value]}]
  puts [format "clock: %-4s %-52s %12s   limit %s ps" [expr {$pass ? "PASS" : "FAIL"}] $name $figure $limit]
  if {!$pass} {
    incr ::misses
  }
}

proc note {name text} {
  puts [format "clock: %-4s %-52s %s" note $name $text]
}

# Transition at a clock pin that its register acts on
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set edge ""
  while {[$edges has_next]} {
    set arc_edge [$edges next]
    if {[$arc_edge role] in {"Reg Clk to Q" "Latch En to Q" setup}} {
      set edge [[lindex [$arc_edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge
}

# Arrival of one transition at a pin, midway between early and late, in ps,
# keyed by scene, clock and the source edge that it comes from
proc arrivals {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set bounds [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene clock mark]} {
        dict lappend bounds [list $scene $clock $mark] [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  set found [dict create]
  dict for {key values} $bounds {
    dict set found $key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $found
}

# Load the level at the slow corner
set clock_tree_built 1
set modes [expr {$level == "javelin" ? {f1 f2} : {f1}}]
set libraries [load_netlists $level SS]
load_parasitics $level SS

# Define each mode's scene just before reading its SDC. With every scene
# defined first, OpenSTA timed only the last mode.
foreach mode $modes {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $libraries
  set sdc [required_file [file join $project_root constraints ${level}_$mode.sdc] "$mode constraints"]
  puts "clock: reading $sdc"

  # Each mode keeps its own port delays, so forget the reference pins that
  # the SDC helper recorded for the mode before.
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
}
puts "clock: timing [llength $modes] modes"
sta::worst_slack_cmd max

# Source edges at the clock pins, by scene and clock. OpenSTA puts the delay
# of the driving cell that the SDC sets on a pin after the pin, so every
# insertion below includes it (about 20 ps at the slow corner).
set source_arrival [dict create]
foreach mode $modes {
  set_mode $mode
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      foreach edge {rise fall} mark {^ v} {
        set found [arrivals $port $edge]
        set key [list $mode [get_name $clock] $mark]
        if {[dict exists $found $key]} {
          dict set source_arrival $key [dict get $found $key]
          dict set source_port $mode [get_name $clock] [get_full_name $port]
        }
      }
    }
  }
}

# Insertion of every sink, grouped by scene and clock. Clock gates pass the
# clock on to their own sinks, and the core clock mux's enable flops sit
# ahead of the mux, so neither counts. SRAM clock pins are kept apart.
proc collect {pins macros} {
  foreach pin $pins {
    set instance [sta::get_full_name [$pin instance]]
    set cell [[$pin instance] cell]
    set cell_name [expr {$cell == "NULL" ? "" : [$cell name]}]
    if {($cell_name == "fakeregfile_128x64") != $macros} {
      continue
    }
    if {[string match ICG* $cell_name] || [string match u_clock_mux/* $instance]} {
      continue
    }
    set edge [active_edge $pin]
    if {$edge == ""} {
      continue
    }
    set group insertion
    if {$cell_name == "fakeregfile_128x64"} {
      set group sram_insertion
    }
    dict for {key arrival} [arrivals $pin $edge] {
      if {[dict exists $::source_arrival $key]} {
        lassign $key mode clock
        dict lappend ::$group "$mode $clock" [list [expr {$arrival - [dict get $::source_arrival $key]}] [get_full_name $pin] $pin]
      }
    }
  }
}

set insertion [dict create]
set sram_insertion [dict create]
collect [all_registers -clock_pins] 0
collect [get_pins -quiet -hierarchical {*/wclk */rclk}] 1

# Largest insertion and spread of a list of {insertion pin}
proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [lindex $high 0] [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $high 1] [lindex $low 1]]
}

proc sinks {mode clock {instance ""}} {
  if {![dict exists $::insertion "$mode $clock"]} {
    return {}
  }
  set entries [dict get $::insertion "$mode $clock"]
  if {$instance == ""} {
    return $entries
  }
  return [lsearch -all -inline -glob -index 1 $entries $instance/*]
}

# Core clock
set core_clocks [expr {$level == "javelin" ? {f1 CCLK_A f2 CCLK_B} : {f1 CCLK}}]
foreach {mode clock} $core_clocks {
  set entries [sinks $mode $clock]
  if {$entries == {}} {
    judge "$clock insertion ($mode), no sinks found" "" 590
    continue
  }
  lassign [spread $entries] longest skew late early
  set source [dict get $source_port $mode $clock]
  note "$clock sinks ($mode)" "[llength $entries] registers, latest $late, earliest $early"
  if {$level == "javelin"} {
    judge "$clock insertion from $source ($mode)" $longest 590
    judge "$clock skew across the hierarchy ($mode)" $skew 100
    foreach copy $quadrant_copies {
      set inside [sinks $mode $clock $copy]
      judge "$clock skew within $copy ($mode)" [expr {$inside == {} ? "" : [lindex [spread $inside] 1]}] 80
    }
  } else {
    # The quadrant tree's share of the 590 ps is a plan budget, not a target
    note "$clock insertion from $source ($mode)" [format "%.1f ps (plan budget 250 ps)" $longest]
    judge "$clock skew within the quadrant ($mode)" $skew 80
  }
}

# Link clocks
set link_clocks [expr {$level == "javelin" ? {LCLK0 LCLK1 LCLK2 LCLK3} : {LCLK}}]
foreach clock $link_clocks {
  set entries [sinks f1 $clock]
  if {$entries == {}} {
    judge "$clock insertion (f1), no sinks found" "" 350
    continue
  }
  lassign [spread $entries] longest skew late early
  note "$clock sinks (f1)" "[llength $entries] registers, latest $late, earliest $early"
  judge "$clock insertion from [dict get $source_port f1 $clock] (f1)" $longest 350
  judge "$clock skew (f1)" $skew 80
}

# SRAM clock pins, and their lead over the registers that drive their inputs
if {[dict exists $sram_insertion "f1 CCLK_A"]} {
  set pins [lsort -real -index 0 [dict get $sram_insertion "f1 CCLK_A"]]
  note "SRAM clock pins (f1)" [format "%d, insertion %.1f to %.1f ps" [llength $pins] [lindex $pins 0 0] [lindex $pins end 0]]
  set register_insertion [dict create]
  foreach entry [dict get $insertion "f1 CCLK_A"] {
    dict set register_insertion [lindex $entry 1] [lindex $entry 0]
  }
  set leads {}
  foreach entry $pins {
    lassign $entry sram_arrival name clock_pin
    set patterns [expr {[get_name $clock_pin] == "wclk" ? {wen_in waddr_in* wdata_in*} : {ren_in raddr_in*}}]
    set inputs {}
    set pin_iterator [[$clock_pin instance] pin_iterator]
    while {[$pin_iterator has_next]} {
      set pin [$pin_iterator next]
      foreach pattern $patterns {
        if {[string match $pattern [get_name $pin]]} {
          lappend inputs $pin
        }
      }
    }
    $pin_iterator finish
    set drivers {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if {[dict exists $register_insertion $start_name]} {
        lappend drivers [dict get $register_insertion $start_name]
      }
    }
    if {$drivers != {}} {
      lappend leads [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers] - $sram_arrival}]
    }
  }
  if {$leads != {}} {
    set leads [lsort -real $leads]
    note "SRAM lead over the registers that drive it" [format "%.1f to %.1f ps over %d clock pins (plan 40 to 60 ps)" \
      [lindex $leads 0] [lindex $leads end] [llength $leads]]
  } else {
    note "SRAM lead over the registers that drive it" "no driving register found"
  }
}

if {$misses > 0} {
  puts "clock: $level FAIL, $misses misses"
  exit 1
}
puts "clock: $level PASS"
