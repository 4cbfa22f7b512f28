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

# SRAMs: M5 straps over their M4 supply pins, joined to the M6 straps above
define_pdn_grid -name srams -macro -cells $::sram_master -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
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
