# Synthesis with clock gates

# Gate each bank of flops that shares an enable just before the flops are
# mapped, when the memories are already flops. The stock script has no hook
# there, so its flop mapping command is wrapped. The gate's SE pin is tied low
# here and joined to scan_en in the scan step, so that every gated flop shifts.
proc dfflibmap {args} {
  yosys clockgate -pos ICGx2_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8
  yosys dfflibmap {*}$args
}

# Map every memory to one register per entry right after elaboration. Left to
# the stock script, the FIFOs' storage was merged into rows of four entries
# (entry[1][0] of the netlist held entry[4][0] of the RTL), which failed the
# register match against the RTL on 4,019 registers.
proc hierarchy {args} {
  yosys hierarchy {*}$args
  yosys proc
  yosys memory_collect
  yosys memory_map
}

source $::env(SCRIPTS_DIR)/synth.tcl
