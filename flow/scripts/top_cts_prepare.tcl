# Top clock tree preparation

# Estimate clock wires on M5, where the trunks run, instead of the
# platform's average of 51 ohm/um
set_wire_rc -clock -layer M5

# Read the partition clock pin's insertion delay from each corner's view
proc clock_tree_path { lib_file } {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set delays {}
  foreach bound {min max} {
    set start [string first "timing_type : ${bound}_clock_tree_path" $text]
    if { $start < 0 } {
      utl::error FLW 151 "No ${bound}_clock_tree_path on the clock pin in $lib_file."
    }
    set values [regexp -all -inline -start $start {values\("([-0-9.]+)"\)} $text]
    lappend delays [lindex $values 1] [lindex $values 3]
  }
  return $delays
}

foreach corner {slow fast} {
  set lib_file $::env(KNN_PART_VIEWS)/knn_part_$corner.lib
  lassign [clock_tree_path $lib_file] min_rise min_fall max_rise max_fall
  puts "Partition insertion delay, $corner view: min $min_rise / $min_fall ps,\
 max $max_rise / $max_fall ps (rise / fall)"
}

# Say how the partition pins meet their insertion delay
switch $::env(KNN_PART_INSERTION) {
  liberty { puts "Partition pins are balanced against the views' insertion delay" }
  none { puts "Partition pins are balanced as plain sinks" }
  default { utl::error FLW 152 "KNN_PART_INSERTION is $::env(KNN_PART_INSERTION), not liberty or none." }
}
