# Partition timing view and abstract
set corner $::env(KNN_CORNER)
set views $::env(KNN_VIEWS)

# Load the partition with one corner's Liberty only, because a view
# written with several corners loaded takes the slow clock-to-output.
read_db $::env(KNN_DB)
foreach lib $::env(KNN_LIBS) {
  read_liberty $lib
}

# Read the constraints without port drivers, because write_timing_model
# would add the clock driver's delay to every arc. A routed partition's
# views carry its propagated clock tree.
set ::env(KNN_TIMING_VIEW) 1
set routed [info exists ::env(KNN_SPEF)]
if { $routed } {
  set ::clock_tree_built 1
}
read_sdc $::env(KNN_SDC)
if { $routed } {
  set_propagated_clock [all_clocks]
  read_spef $::env(KNN_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Write the views
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views/${design}_$corner.lib
puts "Wrote $views/${design}_$corner.lib"
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "Wrote $views/$design.lef"
}
