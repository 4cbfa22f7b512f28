# Netlist with supplies for LVS

read_db $::env(HANDOFF_ODB)

# Leave out cells without signal pins (taps, fillers, decaps), as the sign-off's LVS netlist does
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "handoff: wrote $::env(HANDOFF_NETLIST) without [llength $physical] physical cell types"
