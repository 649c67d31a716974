# Top timing repair after the clock tree

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the registers. SDC_FILE is no longer
# set in this stage, so the path comes in KNN_FLOW_SDC.
set ::clock_tree_built 1
source $::env(KNN_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
puts "Clock tree before repair"
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold with both corners loaded, then legalize. A trial
# route of the layout alone sets KNN_CTS_REPAIR to 0.
if { $::env(KNN_CTS_REPAIR) } {
  repair_timing_helper
}
detailed_placement
optimize_mirroring
utl::info FLW 154 "Placement violations [check_placement -verbose]."
global_connect
estimate_parasitics -placement

# Report timing after the tree, setup at SS and hold at FF
set reports $::env(REPORTS_DIR)
puts "Timing after the clock tree"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 \
  -format full_clock_expanded -fields {slew cap fanout input_pin net} \
  > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 \
  -format full_clock_expanded -fields {slew cap fanout input_pin net} \
  > $reports/4_cts_hold.rpt
