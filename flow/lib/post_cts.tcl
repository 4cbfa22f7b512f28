# Timing repair against the built tree

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair slew and capacitance first: the split clock gates' test-enable nets
# are made after placement's repair, and in run r2 six of their SE pins
# reached 333 ps against the 320 ps limit at sign-off. Clock nets are left alone.
repair_design -slew_margin 10 -cap_margin 10

# Repair setup and hold, then legalize the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
