# Port register balance of the top's tree
#
# Sourced by the tree stage's hook after the register leaves are balanced.
# The port budgets count from the mean clock arrival at the registers on
# port paths, and sign-off holds each of them within 50 ps of that mean at
# every corner. The skid registers behind the dispatch and ingress clock
# gates (head_query, spare_query, head_point, spare_point) came out of the
# tree 60 to 100 ps after the other port registers (run record 013: 139 of
# 406 over, u_dispatch/head_query[86] 85.3 ps after the mean at SS). No
# buffer makes a branch earlier, so the early port registers are clocked
# later instead: each group of early port registers on one leaf gets its
# own branch of whole buffers on its leaf net, up to a window of
# KNN_PORT_WINDOW ps below the latest port register at SS.

# Walk from a net through combinational cells to the registers it meets
proc knn_walk_net { net direction visited_name found_name } {
  upvar 1 $visited_name visited $found_name found
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    return
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    set io [$other getIoType]
    if { ($direction == "back" && $io != "OUTPUT") || ($direction == "forward" && $io == "OUTPUT") } {
      continue
    }
    if { [dict exists $visited [$inst getName]] || [[$inst getMaster] isBlock] } {
      continue
    }
    dict set visited [$inst getName] 1
    if { [knn_is_register $inst] } {
      dict set found [$inst getName] 1
      continue
    }
    if { [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    foreach next [$inst getITerms] {
      set next_io [$next getIoType]
      if { ($direction == "back" && $next_io == "INPUT") || ($direction == "forward" && $next_io == "OUTPUT") } {
        knn_walk_net [$next getNet] $direction visited found
      }
    }
  }
}

# Registers of the top on paths to and from its data ports: every port
# but the clocks, the reset (asynchronous, into its synchronizer) and the
# test ports (held constant, or timed in shift mode)
proc knn_port_registers { } {
  set visited {}
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [regexp {^(core_clk|hclk|scan_clk|core_rst_n|scan_mode|scan_en|scan_in|scan_out)} $name] } {
      continue
    }
    set direction [expr {[$bterm getIoType] == "OUTPUT" ? "back" : "forward"}]
    knn_walk_net [$bterm getNet] $direction visited found
  }
  return [dict keys $found]
}

# Arrival of core_clk at each port register at one corner, as a dict
proc knn_port_arrivals { names corner } {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach name $names {
    set value [knn_clock_arrival [get_pins $name/CLK] core_clk $corner]
    if { $value != {} } {
      dict set arrivals $name $value
    }
  }
  return $arrivals
}

proc knn_report_port_skew { label names } {
  foreach corner {slow fast} {
    set arrivals [knn_port_arrivals $names $corner]
    if { [dict size $arrivals] == 0 } {
      utl::error FLW 174 "No core_clk arrival at any port register."
    }
    set values [dict values $arrivals]
    set mean [knn_mean $values]
    set over 0
    set worst 0.0
    foreach value $values {
      set skew [expr {abs($value - $mean)}]
      set worst [expr {max($worst, $skew)}]
      if { $skew > 50.0 } {
        incr over
      }
    }
    puts [format "Port registers %s, %s: %d registers, %.1f to %.1f ps, mean %.1f, worst %.1f ps from the mean, %d over 50 ps" \
      $label $corner [dict size $arrivals] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      $mean $worst $over]
  }
}

proc knn_balance_port_registers { } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(KNN_CLOCK_CHAIN_CELL)]
  set names [knn_port_registers]
  knn_report_port_skew "before balancing" $names
  set cell_delay [knn_chain_delay slow]
  set arrivals [knn_port_arrivals $names slow]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set target [expr {$latest - $::env(KNN_PORT_WINDOW)}]

  # Group the early port registers by their leaf net and by the whole
  # buffers that each needs
  set groups [dict create]
  dict for {name arrival} $arrivals {
    if { $arrival >= $target } {
      continue
    }
    set count [expr {int(ceil(($target - $arrival) / $cell_delay))}]
    set clock_pin [[$block findInst $name] findITerm CLK]
    dict lappend groups [list [[$clock_pin getNet] getName] $count] $clock_pin
  }

  # Each group hangs on its leaf net behind a chain of whole buffers, the
  # first placed at the leaf driver and the last at the group's centre
  set index 0
  set moved 0
  set added 0
  dict for {key pins} $groups {
    lassign $key net_name count
    set leaf_net [$block findNet $net_name]
    incr index
    set x 0
    set y 0
    foreach pin $pins {
      set box [$pin getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set input $leaf_net
    for { set step 0 } { $step < $count } { incr step } {
      set name knn_port_clock_delay_${index}_$step
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $net
      set input $net
      incr added
    }
    foreach pin $pins {
      $pin disconnect
      $pin connect $input
      incr moved
    }
  }
  global_connect
  estimate_parasitics -placement
  puts [format "Port registers: %d of %d before %.1f ps at SS (latest %.1f ps, %.1f ps a buffer), %d groups behind %d buffers" \
    $moved [dict size $arrivals] $target $latest $cell_delay $index $added]
  knn_report_port_skew "after balancing" $names
}
