# Top abstract for one corner

# Take the libraries of a corner as the target scripts list them
set target_tag abstract
source [file join [file dirname [info script]] .. .. scripts targets flat_design.tcl]

# Read the corner's cells of every threshold, the SRAM and the quadrant
set corner $::env(ABSTRACT_CORNER)
suppress_msg 1212
foreach file [corner_libraries [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty $file
}
read_liberty [required_file $::env(ABSTRACT_QUADRANT_LIB) "quadrant Liberty"]
read_db [required_file $::env(ABSTRACT_ODB) "top database"]

# Check every macro pin against the macro's Liberty view
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock]} {
      continue
    }
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell == "NULL"} {
      stop "[$master getName] has no Liberty view"
    }
    set missing {}
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND} && [$cell find_liberty_port [$pin getName]] == "NULL"} {
        lappend missing [$pin getName]
      }
    }
    if {$missing != {}} {
      stop "[llength $missing] pins of [$master getName] are not in its Liberty view, [lindex $missing 0] first"
    }
    puts "abstract: [$master getName] pins match its Liberty view"
  }
}

# Ignore set_driving_cell while the SDC is read. write_timing_model would
# count the input ports' driver into every arc, and the integrator adds its own.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc [required_file $::env(ABSTRACT_SDC) "top constraints"]

# Name cells and nets as sign-off's extraction does. Under a kept module the
# tree builder escapes the slashes in its names, and sign-off takes the
# escapes out wherever a name has a plain slash.
set block [ord::get_db_block]
set objects [concat [$block getInsts] [$block getNets]]
if {[lsearch -regexp [lmap object $objects { $object getName }] {[^\\]/}] >= 0} {
  foreach object $objects {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
}

# Read sign-off's parasitics with the divider that they name, as sign-off does
set spef [required_file $::env(ABSTRACT_SPEF) "top parasitics"]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
report_parasitic_annotation
set_propagated_clock [all_clocks]

# Write the timing view, and the abstract once
set lib [file join $::env(ABSTRACT_OUTPUT) javelin_$corner.lib]
write_timing_model -library_name javelin_$corner $lib
puts "abstract: wrote $lib"

if {$corner == "slow"} {
  set lef [file join $::env(ABSTRACT_OUTPUT) javelin.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  puts "abstract: wrote $lef"
}
