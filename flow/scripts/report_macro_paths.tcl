# Unit placement and macro input paths
read_db $::env(KNN_DB)
foreach lib $::env(KNN_LIBS) {
  read_liberty $lib
}
if { [info exists ::env(KNN_PROPAGATED)] } {
  set ::clock_tree_built 1
}
read_sdc $::env(KNN_SDC)
if { [info exists ::env(KNN_PROPAGATED)] } {
  set_propagated_clock [all_clocks]
}
if { [info exists ::env(KNN_SPEF)] } {
  read_spef $::env(KNN_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / $dbu}]

# Report where each unit sits: cell count, centroid and the share of its
# cells in the band along the south edge
set band [expr {$core_ly + 28.0}]
set units {u_ring_ctrl/ u_mbist_engine/ u_bank_arb/ u_xbar/ u_res_merge/
  g_engine[0].u_engine/u_sorter/ g_engine[0].u_engine/g_lane}
puts [format "%-34s %6s %9s %9s %7s" unit cells x_um y_um south]
foreach unit $units {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  set south 0
  foreach inst [$block getInsts] {
    if { [string first $unit [string map {\\ {}} [$inst getName]]] != 0 } {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr count
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if { $y < $band } {
      incr south
    }
  }
  if { $count == 0 } {
    utl::error FLW 151 "No cell of $unit was found."
  }
  puts [format "%-34s %6d %9.1f %9.1f %6.1f%%" [string trimright $unit /] $count \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {100.0 * $south / $count}]]
}

# Report the worst setup paths into each kind of macro input
foreach {name pins} {
  "write data" */wd_in*
  "write enable" */we_in
  "chip enable" */ce_in
  "address" */addr_in*
} {
  puts "Macro inputs: $name"
  report_checks -path_delay max -to [get_pins -hierarchical $pins] -format end -group_path_count 3
}

# Report the write and BIST paths, which start in the ring controller and
# the BIST engine, with the distance from their start flop to the macro pin
proc knn_location { pin } {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macro_inputs [get_pins -hierarchical {*/addr_in* */wd_in* */we_in */ce_in}]
foreach {name prefix} {
  "ring writer" u_ring_ctrl/
  "BIST engine" u_mbist_engine/
} {
  set starts {}
  foreach register [all_registers] {
    if { [string first $prefix [get_full_name $register]] == 0 } {
      lappend starts $register
    }
  }
  set paths [find_timing_paths -path_delay max -from $starts -to $macro_inputs \
    -group_path_count 200 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 152 "No path from the $name reaches a macro."
  }
  set worst [lindex $paths 0]
  set total 0.0
  set longest 0.0
  foreach path $paths {
    lassign [knn_location [get_property $path startpoint]] x0 y0
    lassign [knn_location [get_property $path endpoint]] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    set total [expr {$total + $distance}]
    set longest [expr {max($longest, $distance)}]
  }
  puts [format "Paths from the %s into the macros: %d endpoints, worst slack %.2f ps at %s,\
 start to pin %.1f um mean, %.1f um longest" $name [llength $paths] [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]] [expr {$total / [llength $paths]}] $longest]
}

# Count the hold buffers that repair added
set hold_buffers 0
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr hold_buffers
  }
}
puts "Hold buffers: $hold_buffers"
