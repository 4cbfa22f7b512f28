# Floorplan and scan check
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/setup.tcl
source $::env(PROJECT_ROOT)/flow/lib/report.tcl

set level $::env(DESIGN_NAME)
set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set floorplan $::env(RESULTS_DIR)/2_floorplan.odb
set misses 0

# Print one item with its figure and the target, and count a miss
proc item {name figure target pass} {
  global misses
  set verdict [expr {$pass ? "pass" : "MISS"}]
  puts [format "check: %-4s %-44s %-22s target %s" $verdict $name $figure $target]
  if {!$pass} {
    incr misses
  }
}

proc core_area_um2 {block} {
  set core [$block getCoreArea]
  return [expr {[um [$core dx]] * [um [$core dy]]}]
}

proc cell_area_um2 {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match CORE* [[$inst getMaster] getType]] && [[$inst getMaster] getType] != "CORE_WELLTAP"} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

# Edge that a pin box touches
proc pin_edge {box die} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

# Every signal pin on its edge and layers, on a track, one track apart at least
proc check_pins {block rules} {
  set die [$block getDieArea]
  set wrong {}
  set off_track {}
  set positions [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set expected {}
    foreach {pattern edge layers} $rules {
      if {[string match $pattern $name]} {
        set expected [list $edge $layers]
        break
      }
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set edge [pin_edge $box $die]
        if {$expected == {} || $edge != [lindex $expected 0] || $layer ni [lindex $expected 1]} {
          lappend wrong "$name on $edge $layer"
        }
        set grid [$block findTrackGrid [$box getTechLayer]]
        set horizontal [expr {$edge in {west east}}]
        set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
        if {[lsearch -exact -integer $tracks $centre] < 0} {
          lappend off_track $name
        }
        dict lappend positions "$edge $layer" $centre
      }
    }
  }
  set crowded 0
  dict for {key centres} $positions {
    set pitch [[[[ord::get_db] getTech] findLayer [lindex $key 1]] getPitch]
    set previous ""
    foreach centre [lsort -integer $centres] {
      if {$previous != "" && $centre - $previous < $pitch} {
        incr crowded
      }
      set previous $centre
    }
  }
  item "pins on their edge and layer" "[llength $wrong] wrong" "0" [expr {$wrong == {}}]
  foreach pin [lrange $wrong 0 4] {
    puts "check:        $pin"
  }
  item "pins on a track" "[llength $off_track] off" "0" [expr {$off_track == {}}]
  item "pins at least one track apart" "$crowded too close" "0" [expr {$crowded == 0}]
}

# Pins on a net and on the nets behind the port buffers on it
proc buffered_iterms {net} {
  set pending [list $net]
  set seen {}
  set iterms {}
  while {$pending != {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net == "NULL" || [$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
      } else {
        lappend iterms $term
      }
    }
  }
  return $iterms
}

# Follow a chain from a net through buffers to the next SI pin, or else to
# the chain's scan output, past the functional loads and ports on the way
proc chain_next {net output} {
  set pending [list $net]
  set seen {}
  set reached 0
  while {$pending != {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net == "NULL" || [$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach term [$net getITerms] {
      set pin [[$term getMTerm] getName]
      if {$pin == "SI"} {
        return [list pin $term]
      }
      if {$pin == "A" && [regexp {^(BUF|HB|INV)} [[[$term getInst] getMaster] getName]]} {
        lappend pending [[[$term getInst] findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] == $output} {
        set reached $bterm
      }
    }
  }
  return [expr {$reached != 0 ? [list port $reached] : {none NULL}}]
}

proc check_chains {block chains} {
  set groups [scan_classify $chains]
  set root_of [dict create]
  dict for {index entries} $groups {
    foreach entry $entries {
      dict set root_of [[lindex $entry 0] getName] [lindex $entry 2]
    }
  }
  foreach chain $chains {
    set index [dict get $chain index]
    set tree [dict create]
    foreach entry [dict get $groups $index] {
      dict set tree [[lindex $entry 0] getName] $entry
    }
    set members {}
    set order_breaks 0
    set seen_rising 0
    lassign [chain_next [[$block findBTerm [dict get $chain in]] getNet] [dict get $chain out]] kind next
    while {$kind == "pin"} {
      set inst [$next getInst]
      set entry [expr {[dict exists $tree [$inst getName]] ? [dict get $tree [$inst getName]] : {}}]
      if {$entry == {}} {
        lappend members "outside:[$inst getName]"
      } else {
        lappend members [$inst getName]
        if {[lindex $entry 1] && $seen_rising} {
          incr order_breaks
        }
        set seen_rising [expr {$seen_rising || (![lindex $entry 1] && [llength $members] > 1)}]
      }
      set last $entry
      lassign [chain_next [[$inst findITerm QN] getNet] [dict get $chain out]] kind next
    }
    set reaches [expr {$kind == "port" && [$next getName] == [dict get $chain out]}]
    set outside [llength [lsearch -all $members outside:*]]
    set missing [expr {[dict size $tree] - ([llength $members] - $outside)}]
    item "chain $index reaches [dict get $chain out]" [expr {$reaches ? "yes" : "no"}] "yes" $reaches
    item "chain $index length" "[llength $members] flops" "[dict size $tree] on its tree" \
      [expr {$missing == 0 && $outside == 0}]
    item "chain $index falling-edge flops behind the head" "$order_breaks out of order" "0" [expr {$order_breaks == 0}]
    set ends_first [expr {$members == {} || [maybe_first_stage $last $root_of]}]
    item "chain $index end" [expr {$members == {} ? "empty" : [lindex $members end]}] "no first stage" [expr {!$ends_first}]
  }
  set left [llength [dict get $groups none]]
  puts "check: note [format %-44s "flops on no chain's tree"] $left"
}

# Load the placed design
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
puts "check: $level, $placed"

# Routing layers
item "lowest routing layer" $::env(MIN_ROUTING_LAYER) "M2" [expr {$::env(MIN_ROUTING_LAYER) == "M2"}]
set top_layer [expr {$level == "quadrant" ? "M6" : "M7"}]
item "highest routing layer" $::env(MAX_ROUTING_LAYER) $top_layer [expr {$::env(MAX_ROUTING_LAYER) == $top_layer}]

if {$level == "quadrant"} {
  # Utilization of the synthesized cells with scan, and after placement
  item "utilization setting" [format %.2f $::core_utilization] "0.58" [expr {$::core_utilization == 0.58}]
  set placed_block $block
  set placed_util [expr {100 * [cell_area_um2 $block] / [core_area_um2 $block]}]
  set scan_util "-"
  if {[file exists $floorplan]} {
    set fp_db [odb::dbDatabase_create]
    odb::read_db $fp_db $floorplan
    set fp_block [[$fp_db getChip] getBlock]
    set scan_util [expr {100 * [cell_area_um2 $fp_block] / [core_area_um2 $fp_block]}]
  }
  item "utilization at floorplan (cells with scan)" [expr {$scan_util == "-" ? "none" : [format %.1f%% $scan_util]}] \
    "58 +- 2%" [expr {$scan_util != "-" && abs($scan_util - 58) <= 2}]
  item "utilization after placement" [format %.1f%% $placed_util] "70% at most" [expr {$placed_util <= 70}]

  # Pins
  check_pins $block {
    link_* west {M4 M6}
    lclk west {M4 M6}
    vault* east {M4 M6}
    * north {M5}
  }
  set order {}
  for {set vault 0} {$vault < 4} {incr vault} {
    set ys [lmap bterm [$block getBTerms] {
      expr {[string match vault${vault}_* [$bterm getName]] ? [[$bterm getBBox] yMin] : [continue]}
    }]
    lappend order [expr {[lsort -integer $ys] == {} ? 0 : [lindex [lsort -integer $ys] 0]}]
  }
  item "vault pins 0 to 3 from south to north" [join $order " < "] "increasing" \
    [expr {$order == [lsort -integer $order] && [llength [lsort -unique $order]] == 4}]

  # Supply pins on M6
  set supply_layers {}
  foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  item "supply pins" [join $supply_layers ,] "M6" [expr {$supply_layers == "M6"}]
  item "macros" [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] "0" 1
}

if {$level == "javelin"} {
  set width [um [$die dx]]
  set height [um [$die dy]]
  item "die aspect (height / width)" [format %.3f [expr {$height / $width}]] "1.5 +- 0.01" \
    [expr {abs($height / $width - 1.5) <= 0.01}]

  # Quadrants: stripes from south to north, 2 and 3 mirrored, narrow channels, margins for port buffers
  set quadrants [lsort -real -index 1 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] == "quadrant" ? [list [$inst getName] [um [[$inst getBBox] yMin]] $inst] : [continue]}
  }]]
  set names [lmap entry $quadrants {lindex $entry 0}]
  item "quadrants from south to north" [join $names ,] "u_quadrant0 to 3" \
    [expr {$names == {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3}}]
  set orients [lmap entry $quadrants {[lindex $entry 2] getOrient}]
  item "quadrant orientations" [join $orients ,] "R0,R0,MX,MX" [expr {$orients == {R0 R0 MX MX}}]
  set boxes [lmap entry $quadrants {[lindex $entry 2] getBBox}]
  if {[llength $boxes] == 4} {
    foreach {lower upper label} [list 0 1 "channel between quadrants 0 and 1" 2 3 "channel between quadrants 2 and 3"] {
      set gap [um [expr {[[lindex $boxes $upper] yMin] - [[lindex $boxes $lower] yMax]}]]
      item $label [format "%.2f um" $gap] "12 um at most" [expr {$gap >= 0 && $gap <= 12}]
    }
    set west [um [[lindex $boxes 0] xMin]]
    set east [expr {$width - [um [[lindex $boxes 0] xMax]]}]
    set south [um [[lindex $boxes 0] yMin]]
    foreach label {west east south} margin [list $west $east $south] {
      item "$label margin" [format "%.2f um" $margin] "about 4 um (3 to 5)" [expr {$margin >= 3 && $margin <= 5}]
    }
    set band_bottom [um [[lindex $boxes 1] yMax]]
    set band_top [um [[lindex $boxes 2] yMin]]
  } else {
    item "quadrant count" [llength $boxes] "4" 0
    set band_bottom 0
    set band_top $height
  }

  # Keep-out: a placement blockage and an obstruction on every routing layer
  # over one box, and a placement blockage over the strip east of it
  set blockages [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} \
    [lmap blockage [$block getBlockages] {$blockage getBBox}]]
  set area 0.0
  set kx1 0
  set kx2 0
  if {[llength $blockages] == 2} {
    set box [lindex $blockages 0]
    set strip [lindex $blockages 1]
    set core [$block getCoreArea]
    item "strip east of the keep-out without cells" \
      [format "%.2f %.2f %.2f %.2f" [um [$strip xMin]] [um [$strip yMin]] [um [$strip xMax]] [um [$strip yMax]]] \
      "keep-out's east edge to the core's, its height" \
      [expr {[$strip xMin] == [$box xMax] && [$strip xMax] == [$core xMax] && [$strip yMin] == [$box yMin] && [$strip yMax] == [$box yMax]}]
    set kx1 [um [$box xMin]]
    set kx2 [um [$box xMax]]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set missing {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if {[$layer getType] != "ROUTING"} {
        continue
      }
      set covered 0
      foreach obstruction [$block getObstructions] {
        set obox [$obstruction getBBox]
        if {[$obox getTechLayer] == $layer && [$obox xMin] <= [$box xMin] && [$obox yMin] <= [$box yMin] &&
            [$obox xMax] >= [$box xMax] && [$obox yMax] >= [$box yMax]} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend missing [$layer getName]
      }
    }
    item "keep-out share of the die" [format %.2f%% [expr {100 * $area / ($width * $height)}]] "10 +- 0.5%" \
      [expr {abs(100 * $area / ($width * $height) - 10) <= 0.5}]
    item "keep-out centre from the east edge" [format "%.2f um" [expr {$width - $centre}]] \
      [format "%.2f um +- 1" [expr {$width / 3}]] [expr {abs($width - $centre - $width / 3) <= 1}]
    item "keep-out off the vertical centre line" [format "west edge %.2f um" $kx1] \
      [format "%.2f um or more" [expr {$width / 2}]] [expr {$kx1 >= $width / 2 - 0.1}]
    item "keep-out inside the band" [format "%.2f to %.2f um" [um [$box yMin]] [um [$box yMax]]] \
      [format "%.2f to %.2f um" $band_bottom $band_top] \
      [expr {[um [$box yMin]] >= $band_bottom && [um [$box yMax]] <= $band_top}]
    item "keep-out blocks every routing layer" [expr {$missing == {} ? "all" : "not $missing"}] "all" [expr {$missing == {}}]
  } else {
    item "keep-out and strip placement blockages" [llength $blockages] "2" 0
  }

  # SRAMs: four groups of eight in the band's west part, links 0 and 1 south, pins facing east
  set groups [dict create]
  set misplaced {}
  set wrong_orient 0
  set off_track 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != $::sram_master} {
      continue
    }
    regexp {g_buffer\\?\[([0-9]+)\\?\]} [$inst getName] -> link
    set box [$inst getBBox]
    dict lappend groups $link [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {[um [$box xMax]] > $kx1 || [um [$box yMin]] < $band_bottom || [um [$box yMax]] > $band_top} {
      lappend misplaced [$inst getName]
    }
    incr wrong_orient [expr {[$inst getOrient] != "MY"}]
    incr off_track [expr {[$box yMin] % 48 != 0}]
  }
  set sizes [lmap link [lsort -integer [dict keys $groups]] {llength [dict get $groups $link]}]
  item "SRAMs per link" [join $sizes ,] "8,8,8,8" [expr {$sizes == {8 8 8 8}}]
  item "SRAMs in the band's west part" "[llength $misplaced] outside" "0" [expr {$misplaced == {}}]
  item "SRAM pins facing east (MY)" "$wrong_orient otherwise" "0" [expr {$wrong_orient == 0}]
  item "SRAM pins on M4 tracks" "$off_track off" "0" [expr {$off_track == 0}]
  if {[llength $sizes] == 4} {
    set middle [expr {($band_bottom + $band_top) / 2}]
    set halves [lmap link {0 1 2 3} {
      set ys [dict get $groups $link]
      expr {[tcl::mathfunc::max {*}$ys] < $middle ? "south" : ([tcl::mathfunc::min {*}$ys] > $middle ? "north" : "split")}
    }]
    item "SRAM groups of links 0 to 3" [join $halves ,] "south,south,north,north" \
      [expr {$halves == {south south north north}}]
  }
  set illegal [macro_problems]
  item "macros legal" "[llength $illegal] problems" "0" [expr {$illegal == {}}]

  # Pins: links west and vaults east, level with their quadrant pins, the
  # quadrants' scan ports west beside them, and the rest south on M7
  check_pins $block {
    link* west {M4 M6}
    lclk* west {M4 M6}
    vault* east {M4 M6}
    {scan_in\[8\]} south {M7}
    {scan_out\[8\]} south {M7}
    scan_in* west {M4}
    scan_out* west {M4}
    * south {M7}
  }

  set uneven 0
  set counted 0
  foreach bterm [$block getBTerms] {
    if {![string match link* [$bterm getName]] && ![string match lclk* [$bterm getName]] && ![string match vault* [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    foreach iterm [buffered_iterms [$bterm getNet]] {
      if {[[[$iterm getInst] getMaster] getName] == "quadrant"} {
        set pin [$iterm getBBox]
        incr counted
        incr uneven [expr {[$box yMin] + [$box yMax] != [$pin yMin] + [$pin yMax]}]
      }
    }
  }
  item "link and vault pins level with quadrant pins" "$uneven of $counted not" "0" [expr {$counted > 0 && $uneven == 0}]

  # Power: M8 and M9 carry the mesh
  set layers {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  item "supply straps on M8 and M9" [join $layers ,] "M8 and M9 among them" [expr {"M8" in $layers && "M9" in $layers}]
}

# Scan chains
check_chains $block $::scan_chains

if {$misses > 0} {
  puts "check: $level FAIL, $misses misses"
  exit 1
}
puts "check: $level PASS"
