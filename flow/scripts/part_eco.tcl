# Partition timing ECO on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set eco $::env(KNN_ECO_RESULTS)

# Time the routed database with the tree built and each corner's extracted
# parasitics, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(KNN_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "ECO: timing of the routed database"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair on the routed database, then route only what changed
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "ECO: timing after repair, global route estimates on the changed nets"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Route the changed nets and fill the rows again
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Hand the database to the final report and GDS stages
write_db $eco/6_1_fill.odb
write_sdc -no_timestamp $eco/6_1_fill.sdc
puts "ECO: wrote $eco/6_1_fill.odb"
