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

# Upsize the clock gates. Synthesis maps each to the smallest ICG, which
# drove its gated tree's root with a 360 ps slew and 180 ps of delay, and
# the repairs leave cells on a clock path alone.
set gate_master [[ord::get_db] findMaster $::env(KNN_CLOCK_GATE_CELL)]
if { $gate_master == "NULL" } {
  utl::error FLW 153 "No cell $::env(KNN_CLOCK_GATE_CELL) for the clock gates."
}
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICGx1_* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Clock gates: $gates upsized to $::env(KNN_CLOCK_GATE_CELL)"

# Move each clock gate that lies more than KNN_GATE_REACH um from the
# centre of the registers it clocks, to a third of the way from that centre
# to the driver of its enable; the legalization after the tree finds it a
# site. Global placement weighs the gate's clock output like any other net
# and pulls the gate towards its enable logic: run 016 put
# u_ingress/u_head_gate 248 um east of its head_point registers at the west
# edge, beside the ingress unit's valid and ready registers that drive its
# enable, so the gated branch ran that far, those port registers came
# 115.7 ps after the port registers' mean at SS, and the port balance
# # delayed 316 others by 119 buffers. Moved onto its registers (run 018,
# stopped after the tree), the same gate's enable missed its clock gating
# check by 382 ps before repair. Run 015's placement had it 60 um from its
# registers and 170 um from its enable's driver, and met both.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(KNN_GATE_REACH) * $dbu}]
set moved_gates 0
set farthest 0.0
proc knn_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set enable [[$inst findITerm ENA] getNet]
  if { $net == "NULL" || $enable == "NULL" || [$enable getFirstOutput] == "NULL" } {
    continue
  }
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach sink [$net getITerms] {
    if { [$sink getInst] == $inst } {
      continue
    }
    lassign [knn_centre [$sink getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if { $count == 0 } {
    continue
  }
  lassign [knn_centre $inst] gate_x gate_y
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set distance [expr {abs($centre_x - $gate_x) + abs($centre_y - $gate_y)}]
  if { $distance <= $reach } {
    continue
  }
  lassign [knn_centre [[$enable getFirstOutput] getInst]] driver_x driver_y
  set x [expr {$centre_x + ($driver_x - $centre_x) / 3.0}]
  set y [expr {$centre_y + ($driver_y - $centre_y) / 3.0}]
  set farthest [expr {max($farthest, $distance / $dbu)}]
  set box [$inst getBBox]
  $inst setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
  puts [format "Clock gate %s: %.1f um from its %d registers, moved to (%.1f %.1f), a third of the way to its enable's driver" \
    [$inst getName] [expr {$distance / $dbu}] $count [expr {$x / $dbu}] [expr {$y / $dbu}]]
  incr moved_gates
}
puts [format "Clock gates: %d moved, farthest %.1f um from their registers' centre (reach %s um)" \
  $moved_gates $farthest $::env(KNN_GATE_REACH)]

# Say how the partition pins meet their insertion delay
switch $::env(KNN_PART_INSERTION) {
  liberty { puts "Partition pins are balanced against the views' insertion delay" }
  none { puts "Partition pins are balanced as plain sinks" }
  chain { puts "Partition pins share a tree with a delay chain that feeds the top's registers" }
  default { utl::error FLW 152 "KNN_PART_INSERTION is $::env(KNN_PART_INSERTION), not liberty, none or chain." }
}

# With chain, the clock mux's output net keeps only the partitions' clock
# pins and the input of a chain of buffers, and the chain's output net takes
# every other sink of the top. The tree builder then balances the partition
# pins against the chain's input, and builds the top's register tree below
# the chain, so that the top's registers are clocked later than the
# partition pins by the chain and their own tree. The tree step's hook
# sets the chain's length so that this matches the partitions' own tree.
if { $::env(KNN_PART_INSERTION) == "chain" } {
  set block [ord::get_db_block]
  set parts {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend parts $inst
    }
  }
  if { [llength $parts] == 0 } {
    utl::error FLW 155 "No partition instance found for the clock chain."
  }
  set part_pin [[lindex $parts 0] findITerm core_clk]
  set clock_net [$part_pin getNet]
  set top_net [odb::dbNet_create $block knn_top_core_clock]
  $top_net setSigType CLOCK
  set moved 0
  foreach iterm [$clock_net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    $iterm disconnect
    $iterm connect $top_net
    incr moved
  }
  # The chain stands beside the clock mux at the spine's centre
  set mux [[$clock_net getFirstOutput] getInst]
  lassign [$mux getLocation] x y
  set master [[ord::get_db] findMaster $::env(KNN_CLOCK_CHAIN_CELL)]
  if { $master == "NULL" } {
    utl::error FLW 156 "No cell $::env(KNN_CLOCK_CHAIN_CELL) for the clock chain."
  }
  set input_net $clock_net
  set count $::env(KNN_CLOCK_CHAIN_LENGTH)
  for { set index 0 } { $index < $count } { incr index } {
    set inst [odb::dbInst_create $block $master knn_clock_chain_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    if { $index == $count - 1 } {
      set output_net $top_net
    } else {
      set output_net [odb::dbNet_create $block knn_clock_chain_net_$index]
      $output_net setSigType CLOCK
    }
    [$inst findITerm Y] connect $output_net
    set input_net $output_net
  }
  global_connect
  puts "Clock chain: $count x $::env(KNN_CLOCK_CHAIN_CELL) feeds $moved top sinks;\
 [$clock_net getName] keeps [llength $parts] partition pins"
}
