# Quadrant outline
source $::env(PROJECT_ROOT)/flow/quadrant/setup.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set db [ord::get_db]
set outline_file $::env(RESULTS_DIR)/outline.txt
file delete $outline_file

# Measure the synthesized cells
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  incr cell_count
}

# Add the growth from the scan flops that will replace them
set groups [scan_classify $::scan_chains]
set scan_growth 0.0
set scan_flops 0
foreach chain $::scan_chains {
  foreach entry [dict get $groups [dict get $chain index]] {
    set master [[lindex $entry 0] getMaster]
    set twin [$db findMaster [scan_twin [$master getName]]]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    incr scan_flops
  }
}

# Area of the core at the target utilization, with a tap or end cap for about
# every 40 um of row
set site [find_site $::env(PLACE_SITE)]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set logic_area [expr {$cell_area + $scan_growth}]
set tap_area [expr {$logic_area / $::core_utilization / $row_height / 40.0 * [master_area $tap]}]
set core_area [expr {($logic_area + $tap_area) / $::core_utilization}]

# Size the corridors around the top's keep-out for the write streams of two
# quadrants, which are the only band-facing pins east of its west edge
source $::env(PROJECT_ROOT)/flow/javelin/die.tcl
set tracks_per_um 0.0
foreach layer_name {M4 M6} {
  set tracks_per_um [expr {$tracks_per_um + 1.0 / [um [[$tech findLayer $layer_name] getPitch]]}]
}
set stream_pins [llength [ports_matching $::east_end_ports]]
set corridor [expr {2 * $stream_pins / ($::corridor_track_share * $tracks_per_um)}]

# Choose the die width that makes the die 1.5 times as tall as wide, with
# four stripes, two channels, the south margin, and a band that holds the
# keep-out (a tenth of the die, a third of its width) and the two corridors
proc quadrant_height {die_width core_area} {
  set core_width [expr {$die_width - 2 * $::edge_margin - 2 * $::core_margin_x}]
  return [expr {$core_area / $core_width + 2 * $::core_margin_y}]
}
proc die_height_shortfall {die_width core_area corridor} {
  set keepout_height [expr {$::keepout_share * $::die_aspect * $die_width / $::keepout_width_share}]
  set band [expr {$keepout_height + 2 * $corridor}]
  set stack [expr {$::edge_margin + $::core_inset + 2 * $::channel_max + $band + 4 * [quadrant_height $die_width $core_area]}]
  return [expr {$::die_aspect * $die_width - $stack}]
}
set low 50.0
set high 5000.0
while {$high - $low > 0.01} {
  set middle [expr {($low + $high) / 2}]
  if {[die_height_shortfall $middle $core_area $corridor] < 0} {
    set low $middle
  } else {
    set high $middle
  }
}
set die_height_from_aspect [quadrant_height $high $core_area]

# The east edge sets the least height: 576 vault pins on the M4 and M6 tracks
set east_pins [llength [ports_matching {vault*}]]
set die_height_from_pins [expr {$east_pins / ($::east_track_share * $tracks_per_um)}]

set derived_height [snap_up [expr {max($die_height_from_aspect, $die_height_from_pins)}] $row_height]
set derived_width [expr {[snap_up [expr {$core_area / ($derived_height - 2 * $::core_margin_y)}] $site_width] + 2 * $::core_margin_x}]

# Keep the frozen outline, which RTL changes after the freeze must fit
lassign $::frozen_outline die_width die_height
set core_height [expr {$die_height - 2 * $::core_margin_y}]
set rows [expr {round($core_height / $row_height)}]
set core_width [expr {$die_width - 2 * $::core_margin_x}]
if {$core_width * $core_height < $core_area * 0.98} {
  error [format "floorplan: the frozen outline's core of %.0f um2 is short of the %.0f um2 that the netlist asks for" \
    [expr {$core_width * $core_height}] $core_area]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $::core_margin_x $::core_margin_y \
  [expr {$die_width - $::core_margin_x}] [expr {$die_height - $::core_margin_y}]]

# Record the derivation
record_figure $outline_file [format "synthesized cells       %d, %.1f um2" $cell_count $cell_area]
record_figure $outline_file [format "scan flops              %d, +%.1f um2" $scan_flops $scan_growth]
record_figure $outline_file [format "taps (estimate)         %.1f um2" $tap_area]
record_figure $outline_file [format "corridors               %d stream pins each, %.1f um each" [expr {2 * $stream_pins}] $corridor]
record_figure $outline_file [format "die width for 1.5:1     %.1f um" $high]
record_figure $outline_file [format "height for a 1.5:1 die  %.2f um" $die_height_from_aspect]
record_figure $outline_file [format "height for %d east pins %.2f um (%.0f%% of the M4 and M6 tracks)" \
  $east_pins $die_height_from_pins [expr {100 * $::east_track_share}]]
record_figure $outline_file [format "derived die             %.3f x %.3f um" $derived_width $derived_height]
record_figure $outline_file [format "die (frozen)            %.3f x %.3f um" $die_width $die_height]
record_figure $outline_file [format "core                    %.3f x %.3f um, %d rows" $core_width $core_height $rows]
record_figure $outline_file [format "utilization target      %.1f%%, %.1f%% in the frozen core" [expr {100 * $::core_utilization}] \
  [expr {100 * ($logic_area + $tap_area) / ($core_width * $core_height)}]]
