# Top: slew, capacitance, setup and hold repair on global-route parasitics
#
# The repair after the tree estimates wires from placement, as straight
# Steiner trees. Nets between the band's west part and the corridors run
# through the keep-out on that estimate but around it when routed, and run
# r14's sign-off found 159 pins over the 320 ps slew limit at SS, worst
# 673.6 ps on the write path's long nets. The flow's own repair at global
# routing is off at the top (SKIP_INCREMENTAL_REPAIR, config.mk says why), so
# slew and capacitance are repaired here on the routed guides, the nets
# that change are routed again incrementally, and the guides in the database
# follow. Run r16 at global route had 391 pins over the limit, worst
# 842 ps at quadrant 0's wflit_in_data and quadrant 3's config_budget pins.

# The core clock's quadrant branch, balanced after the tree on placement
# estimates, is balanced again on the global route before any repair
# (trunk_rebalance_routed in flow/javelin/clock_trunk.tcl says why)
source $::env(PROJECT_ROOT)/flow/javelin/clock_trunk.tcl
source $::env(PROJECT_ROOT)/flow/javelin/quadrant_clock.tcl
trunk_rebalance_routed $::env(TRUNK_TOLERANCE) 3

estimate_parasitics -global_routing
global_route -start_incremental
#
# Run r20 repaired here with margins of 10% and still ended with 86 pins over
# the slew limit at SS after detailed routing, worst 468.3 ps: the routed
# nets of more than 10 fF carried 11% to 16% more capacitance than the global
# router's estimate at the median and 31% to 46% more at the 90th percentile
# (run r20, the global route's SPEF against the final one, 12,000 nets).
# The margins now cover that 90th percentile.
repair_design -slew_margin 30 -cap_margin 30

# Setup on the same parasitics. The top repaired only hold after the tree,
# since run r1's crossbar lanes were hundreds of picoseconds short and a full
# repair ran 30 minutes without moving them (config.mk, TOP_SETUP_REPAIR).
# With the trunk, what is left is ordinary logic: run r17's tree left the
# write path's vault queues 150 to 206 ps short at SS, on paths from the
# arbiter's pick registers through long repeated wires. Hold is repaired
# again behind the setup repair's changes.
#
# The margin here is the gap that run r20 showed between this estimate and
# sign-off: +5.2 ps at global route, -84.2 ps at f1/SS after detailed routing,
# on 153 crossbar relay paths through a quadrant's desc_out_ready to
# desc_out_valid arc, whose two top nets carried 57% and 74% more
# capacitance routed than estimated. The arc's delay rises 3.2 ps a fF.
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end

# Inputs of the flat step (flow/javelin/grt_flat.tcl): this stage's netlist
# and its global-route parasitics at each corner. Run r23's flat step routed
# the database globally again in a session of its own and read hold at FF
# 49 ps worse than this stage did for the same netlist (-34.9 against
# +14.4 ps on the quadrant's views); sign-off after detailed routing found
# hold met (+6.6 ps at FF), as this stage had. A database keeps only the
# guides, from which the estimator gets no parasitics (GRT-0008), so the
# flat step times the routes that this stage made, as written here.
set grt_flat_dir $::env(RESULTS_DIR)/grt_flat/javelin
file delete -force $grt_flat_dir
file mkdir $grt_flat_dir/layout $grt_flat_dir/parasitics
write_verilog $grt_flat_dir/layout/final.v
estimate_parasitics -global_routing -spef_file $grt_flat_dir/parasitics/grt.spef
# With two corners loaded the file name takes each corner's name
foreach {corner name} {SS slow TT slow FF fast} {
  set found 0
  foreach file [list $grt_flat_dir/parasitics/grt_$name.spef $grt_flat_dir/parasitics/grt.spef] {
    if {[file exists $file]} {
      file link -symbolic $grt_flat_dir/parasitics/$corner.spef [file tail $file]
      set found 1
      break
    }
  }
  if {!$found} {
    error "post_grt: no global-route parasitics written for $corner"
  }
}
source $::env(PROJECT_ROOT)/flow/lib/flat_edits.tcl
set stream [open $grt_flat_dir/stamp.txt w]
puts $stream [grt_flat_stamp [ord::get_db_block]]
close $stream
puts "post_grt: netlist and parasitics for the flat step written to $grt_flat_dir"

