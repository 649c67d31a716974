# Partition port hold budgets from the top

# Load the top with the fast corner's views and the functional constraints
read_db $::env(KNN_DB)
foreach lib $::env(KNN_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built $::env(KNN_CLOCK_TREE_BUILT)
read_sdc $::env(KNN_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Find the clock arrival at a partition's clock pin from a path that the
# partition launches
proc clock_pin_arrival { partition pin } {
  set command [list report_checks -path_delay min -through $partition/$pin -format full_clock_expanded]
  with_output_to_variable text $command
  if { ![regexp -line "^\\s+\\S+\\s+(\[-0-9.\]+)\\s+\\S+\\s+$partition/core_clk " $text -> time] } {
    utl::error FLW 161 "No clock arrival at $partition/core_clk in the path through $pin."
  }
  return $time
}

# Return the earliest data arrival at an input pin and the latest earliest
# required time at an output pin, both after the clock edge at the pin
proc input_arrival { pin } {
  set ends [find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 1]
  if { [llength $ends] == 0 } {
    return ""
  }
  set points [get_property [lindex $ends 0] points]
  return [get_property [lindex $points end] arrival]
}

proc output_required { pin } {
  set ends [find_timing_paths -path_delay min -through [get_pins $pin] -group_path_count 1]
  if { [llength $ends] == 0 } {
    return ""
  }
  set path_end [lindex $ends 0]
  set points [get_property $path_end points]
  return [expr {[get_property [lindex $points 0] arrival] - [get_property $path_end slack]}]
}

# Measure every spine pin of every partition
set groups {
  input {rst_n pw_valid pw_ring* pw_data* pq_valid pq_data* pr_ready mbist_start}
  output {pw_ready pq_ready pr_valid pr_data* pr_last mbist_done mbist_fail* order_error}
}
set untimed 0
puts [format "%-8s %-6s %-12s %8s %8s %6s" partition side group min max pins]
set partitions {}
foreach cell [get_cells -filter "ref_name == knn_part" *] {
  lappend partitions [get_full_name $cell]
}
foreach inst [lsort $partitions] {
  set clock [clock_pin_arrival $inst pr_valid]
  foreach {side patterns} $groups {
    foreach pattern $patterns {
      set values {}
      foreach pin_object [get_pins $inst/$pattern] {
        set pin [get_full_name $pin_object]
        set value [expr {$side == "input" ? [input_arrival $pin] : [output_required $pin]}]
        if { $value == "" } {
          puts "Untimed: $pin"
          incr untimed
          continue
        }
        lappend values [expr {$value - $clock}]
      }
      if { [llength $values] == 0 } {
        continue
      }
      set values [lsort -real $values]
      puts [format "%-8s %-6s %-12s %8.1f %8.1f %6d" $inst $side $pattern \
        [lindex $values 0] [lindex $values end] [llength $values]]
    }
  }
  puts [format "%-8s clock pin arrival %.1f ps" $inst $clock]
}
if { $untimed > 0 } {
  utl::error FLW 162 "$untimed partition pins have no hold path."
}
