# Top level power grid
source $::env(PROJECT_ROOT)/flow/javelin/setup.tcl
source $::env(PROJECT_ROOT)/flow/lib/die.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set geometry [die_geometry]
set half [expr {$::strap_pitch / 2}]

# The kit gives M8 and M9 no resistance, which stops the flow's own drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the band, like the quadrant's, with M6 on the lattice
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
set lattice [expr {[dict get $geometry lattice] - $core_bottom}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$half - 0.288}] \
  -pitch $::strap_pitch -offset $lattice -starts_with POWER

# M8 straps lie over every M6 strap, the quadrants' included, and narrow M7
# straps cross both so that each crossing is a short M6 to M8 via stack
# The M7 straps come in pairs, VSS beside VDD, with one pair over the
# quadrants' centre line. Sign-off counts each quadrant's current there, and
# with the VSS strap 11.5 um away the quadrants' M6 straps took VSS to 2.63%
# (1.75% with pairs, on run r15's placement with run r14's power).
set quadrant_centre [expr {[lindex [dict get $geometry places] 0 0] + [lindex [dict get $geometry quadrant] 0] / 2}]
set m7_offset [expr {fmod($quadrant_centre - $::strap_pitch / 4 - $core_left, $::m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing [expr {$half - 0.288}] \
  -pitch $::m7_pitch -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $::m8_width -spacing [expr {$half - $::m8_width}] \
  -pitch $::strap_pitch -offset $lattice -starts_with POWER

# M9 straps for the bumps, two per bump pitch and rail
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$::bump_pitch / 4 - 1.6}] \
  -pitch [expr {$::bump_pitch / 2}] -offset [expr {$::bump_pitch / 4}] -starts_with POWER

# Vias. pdngen's default arrays break the deck's spacing above M6, hence the cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Quadrants: their M6 supply pins meet the M7 straps
define_pdn_grid -name quadrants -macro -cells quadrant -voltage_domains CORE
add_pdn_connect -grid quadrants -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: M5 straps over their M4 supply pins, joined to the M6 straps above.
# Inside a macro grid's halo, pdngen takes away the core grid's straps on the
# layers that the macro grid also uses, M5 and M7. With a halo of 1 um all
# round, the core's M7 straps ended 18 nm inside an M8 strap under the SRAM
# row of link 0, and the M7 to M8 vias there stuck out of the M7 end (8
# V7.AUX.1 errors in run r20's sign-off). The halo below and above the SRAMs
# is therefore the one of 1 to 3.88 um that keeps the grid's edges of every
# SRAM row farthest from an M8 strap's edge. The M8 straps are centred on the
# lattice, every half strap pitch.
set m8_period [expr {$::strap_pitch / 2}]
set lattice_y [dict get $geometry lattice]
proc m8_edge_distance {y} {
  upvar m8_period period lattice_y lattice
  set phase [expr {fmod($y - $lattice, $period)}]
  if {$phase < 0} { set phase [expr {$phase + $period}] }
  set half [expr {$::m8_width / 2}]
  return [expr {min(abs($phase - $half), abs($phase - ($period - $half)))}]
}
set sram_edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] == $::sram_master} {
    lappend sram_edges [list [um [[$inst getBBox] yMin]] [um [[$inst getBBox] yMax]]]
  }
}
set sram_edges [lsort -unique $sram_edges]
foreach side {bottom top} {
  set best_halo 1.0
  set best_distance -1
  for {set step 0} {$step <= 288} {incr step} {
    set halo [expr {1.0 + $step * 0.01}]
    set distance 1e9
    foreach edges $sram_edges {
      lassign $edges bottom top
      set y [expr {$side == "bottom" ? $bottom - $halo : $top + $halo}]
      set distance [expr {min($distance, [m8_edge_distance $y])}]
    }
    if {$distance > $best_distance + 1e-6} {
      set best_distance $distance
      set best_halo $halo
    }
  }
  set halo_$side $best_halo
  puts [format "pdn: SRAM halo %.2f um at the %s, %.3f um from the nearest M8 strap edge" $best_halo $side $best_distance]
}
define_pdn_grid -name srams -macro -cells $::sram_master -voltage_domains CORE \
  -halo [list 1.0 $halo_bottom 1.0 $halo_top]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# M7 straps over the SRAMs at the M6 pitch. The core's M7 straps cross the
# M6 straps only every 23 um, with four cuts a crossing, and at the SRAMs
# that via stack carried most of the drop. With run r14's sign-off power on
# run r15's placement, VDD dropped 2.86%, and 1.11% with these straps.
add_pdn_stripe -grid srams -layer M7 -width 0.288 -spacing [expr {$::strap_pitch / 2 - 0.288}] \
  -pitch $::strap_pitch -offset [expr {$::strap_pitch / 4}] -starts_with POWER
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid srams -layers {M7 M8}
