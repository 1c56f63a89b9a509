# Timing repair behind the clock tree

# Read the layout constraints again once the tree stands, so that the port
# budgets count from the propagated clock arrivals.
set ::clock_tree_built 1
foreach sdc $::env(LAYOUT_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# repair setup and hold on the propagated tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
