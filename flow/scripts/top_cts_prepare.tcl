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
    if { ![regexp "timing_type : ${bound}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\{\\s*values\\(\"(\[-0-9.\]+)\"\\);\\s*\\}\\s*cell_fall\\(scalar\\) \\{\\s*values\\(\"(\[-0-9.\]+)\"\\);" \
      $text -> rise fall] } {
      utl::error FLW 151 "No ${bound}_clock_tree_path on the clock pin in $lib_file."
    }
    lappend delays $rise $fall
  }
  return $delays
}

foreach corner {slow fast} {
  set lib_file $::env(KNN_PART_VIEWS)/knn_part_$corner.lib
  lassign [clock_tree_path $lib_file] min_rise min_fall max_rise max_fall
  puts "Partition insertion delay, $corner view: min $min_rise / $min_fall ps,\
 max $max_rise / $max_fall ps (rise / fall)"
}

# The tree builder balances each partition pin against the top's registers
# with the view's max insertion delay, the mean of rise and fall, unless
# the configuration sets the partition's insertion to none
if { $::env(KNN_PART_INSERTION) == "none" } {
  puts "Partition pins are balanced as plain sinks, with no insertion delay"
} else {
  puts "Partition pins are balanced against the views' insertion delay"
}
