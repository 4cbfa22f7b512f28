# Quadrant settings
source $::env(PROJECT_ROOT)/flow/lib/common.tcl
source $::env(PROJECT_ROOT)/flow/lib/scan.tcl
source $::env(PROJECT_ROOT)/flow/lib/pins.tcl

# Outline
set ::core_utilization 0.58
set ::core_margin_x 0.432
set ::core_margin_y 0.54
set ::east_track_share 0.40

# Die frozen at RTL freeze, in um; the floorplan still derives and records its own
set ::frozen_outline {329.616 66.690}

# Band-facing ports at the east end, which reach the top through the corridors
set ::east_end_ports {stream_* wflit_in_*}

# M6 straps, on the lattice of the top's M8 straps. VSS sits half a pitch
# from VDD, and the VDD centre is 0.012 um past a multiple of 0.096 um, so that
# a copy mirrored about the x axis can land on the same straps and tracks.
set ::strap_pitch 5.76
set ::strap_vdd_centre 1.452

# Scan chains, each on the tree that its clock ports reach
set ::scan_chains {
  {index 0 in scan_in[0] out scan_out[0] clock_ports cclk}
  {index 1 in scan_in[1] out scan_out[1] clock_ports lclk}
}
set ::scan_enable_port scan_en
set ::scan_stripe 3.0

# Units for the cell counts, first match wins
set ::units {
  ingress {u_ingress/* u_budget_handshake/*}
  crossings {g_desc_fifo*/* u_data_fifo/*}
  dispatch {u_dispatch/*}
  vault_queue {*u_vault/u_queue/*}
  vault_scheduler {*u_vault/u_scheduler/*}
  vault_port {*u_vault/u_port/* *u_vault/u_writes/*}
  vault_other {*u_vault/*}
}

# Reports
set ::core_clock CCLK
