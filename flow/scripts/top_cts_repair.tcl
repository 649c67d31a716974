# Top timing repair after the clock tree

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the registers. SDC_FILE is no longer
# set in this stage, so the path comes in KNN_FLOW_SDC.
set ::clock_tree_built 1
source $::env(KNN_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rise arrival of the clock at a pin at one corner, in ps: the mean of the
# earliest and the latest, from the timer's paths of that clock and corner
proc knn_clock_arrival { pin clock corner } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      set tag [split [$path tag] " "]
      if { [lindex $tag 1] == $corner && [lindex $tag 3] == $clock } {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if { [llength $times] == 0 } {
    return {}
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc knn_mean { values } {
  if { [llength $values] == 0 } {
    utl::error FLW 157 "No clock arrival to average."
  }
  return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The partition's own mean insertion delay at a corner, from its view
proc knn_part_insertion { corner } {
  lassign [clock_tree_path $::env(KNN_PART_VIEWS)/knn_part_$corner.lib] min_rise min_fall max_rise max_fall
  return [expr {($min_rise + $max_rise) / 2.0}]
}

# Clock pins of the top's registers that send data to a partition or take
# data from it, found by walking the netlist through combinational cells
proc knn_is_register { inst } {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] != "NULL" && ![string match ICG* [$master getName]]}]
}

proc knn_walk { iterm direction visited_name found_name } {
  upvar 1 $visited_name visited $found_name found
  set net [$iterm getNet]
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
        knn_walk $next $direction visited found
      }
    }
  }
}

proc knn_part_neighbours { part } {
  set visited {}
  set found {}
  foreach iterm [[[ord::get_db_block] findInst $part] getITerms] {
    if { [[$iterm getMTerm] getName] == "core_clk" } {
      continue
    }
    set direction [expr {[$iterm getIoType] == "OUTPUT" ? "forward" : "back"}]
    knn_walk $iterm $direction visited found
  }
  set clocks {}
  foreach inst [dict keys $found] {
    lappend clocks [get_pins $inst/CLK]
  }
  return $clocks
}

# How much later each partition's pin must be clocked, at one corner, so
# that its registers (the pin's arrival plus the view's mean insertion
# delay) meet the mean of the top's registers that it exchanges data with
proc knn_part_needs { corner } {
  sta::worst_slack_cmd max
  set needs {}
  foreach part $::knn_parts {
    set top {}
    foreach pin [dict get $::knn_neighbours $part] {
      set arrival [knn_clock_arrival $pin core_clk $corner]
      if { $arrival != {} } {
        lappend top $arrival
      }
    }
    set arrival [knn_clock_arrival [get_pins $part/core_clk] core_clk $corner]
    if { $arrival == {} } {
      utl::error FLW 158 "No core_clk arrival at $part/core_clk."
    }
    dict set needs $part [expr {[knn_mean $top] - $arrival - [knn_part_insertion $corner]}]
  }
  return $needs
}

proc knn_report_balance { label } {
  foreach corner {slow fast} {
    set needs [knn_part_needs $corner]
    set line [format "Clock balance %s, %s: partition registers against their top registers" $label $corner]
    dict for {part need} $needs {
      append line [format " %s %+.1f" $part [expr {-$need}]]
    }
    puts "$line ps"
  }
}

# Put a buffer of the chain's cell in front of a clock pin
proc knn_insert_before { iterm name } {
  set block [ord::get_db_block]
  set input_net [$iterm getNet]
  set box [$iterm getBBox]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(KNN_CLOCK_CHAIN_CELL)] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  $iterm disconnect
  $iterm connect $net
  [$inst findITerm Y] connect $net
  return $inst
}

# Take out the buffer that drives a clock pin, if it is one of ours
proc knn_remove_before { iterm pattern } {
  set net [$iterm getNet]
  set driver [[$net getFirstOutput] getInst]
  if { ![string match $pattern [$driver getName]] } {
    return 0
  }
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  $iterm disconnect
  odb::dbNet_destroy $net
  $iterm connect $input_net
  return 1
}

# Delay of one chain cell at one corner
proc knn_chain_delay { corner } {
  sta::worst_slack_cmd max
  set delays {}
  foreach pin [get_pins knn_clock_chain_*/A] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    lappend delays [expr {[knn_clock_arrival [get_pins $inst/Y] core_clk $corner] \
                           - [knn_clock_arrival $pin core_clk $corner]}]
  }
  return [knn_mean $delays]
}

# Whole buffers that leave the smaller of the two corners' imbalances the
# larger, since one buffer count must serve SS and FF alike
proc knn_buffer_count { need_slow delay_slow need_fast delay_fast } {
  set best 0
  set best_error 1e9
  set centre [expr {round($need_slow / $delay_slow)}]
  for { set count [expr {$centre - 3}] } { $count <= $centre + 3 } { incr count } {
    set error [expr {max(abs($need_slow - $count * $delay_slow), abs($need_fast - $count * $delay_fast))}]
    if { $error < $best_error } {
      set best $count
      set best_error $error
    }
  }
  return $best
}

# Lengthen the chain to the top's registers until no partition is clocked
# later than its top registers at the slow corner, then delay each
# partition's pin by whole buffers to meet them at both corners. Two
# rounds, because each buffer's delay is known only once it is placed.
proc knn_balance_partitions { } {
  set block [ord::get_db_block]
  set cell_delay [knn_chain_delay slow]
  set needs [knn_part_needs slow]
  set latest [tcl::mathfunc::min {*}[dict values $needs]]
  if { $latest < -$cell_delay / 2.0 } {
    set added [expr {int(ceil(-$latest / $cell_delay))}]
    foreach inst [$block getInsts] {
      if { [$inst getName] == "knn_clock_chain_0" } {
        set head $inst
      }
    }
    for { set index 0 } { $index < $added } { incr index } {
      set head [knn_insert_before [$head findITerm A] knn_clock_chain_added_$index]
    }
    puts [format "Clock chain: %d cells added (%.1f ps a cell)" $added $cell_delay]
    estimate_parasitics -placement
  }
  foreach round {1 2} {
    set needs [knn_part_needs slow]
    set fast_needs [knn_part_needs fast]
    set fast_delay [knn_chain_delay fast]
    set added 0
    set removed 0
    dict for {part need} $needs {
      set pin [[$block findInst $part] findITerm core_clk]
      set count [knn_buffer_count $need $cell_delay [dict get $fast_needs $part] $fast_delay]
      for { set index 0 } { $index < $count } { incr index } {
        knn_insert_before $pin knn_part_clock_delay_${part}_${round}_$index
        incr added
      }
      for { set index 0 } { $index < -$count } { incr index } {
        incr removed [knn_remove_before $pin knn_part_clock_delay_*]
      }
    }
    global_connect
    estimate_parasitics -placement
    puts "Partition clock delay, round $round: $added buffers added, $removed removed"
  }
}

# Registers of the top's own tree by the driver of their leaf net
proc knn_register_leaves { } {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![knn_is_register $inst] || [[$inst getMaster] isBlock] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
      continue
    }
    dict lappend leaves [[[$net getFirstOutput] getInst] getName] [$inst getName]
  }
  return $leaves
}

# Mean arrival of one clock at a list of registers, or nothing
proc knn_registers_arrival { names clock corner } {
  set values {}
  foreach name $names {
    set value [knn_clock_arrival [get_pins $name/CLK] $clock $corner]
    if { $value != {} } {
      lappend values $value
    }
  }
  if { [llength $values] == 0 } {
    return {}
  }
  return [knn_mean $values]
}

# The clock input of a clock cell: A of a buffer, CLK of a clock gate
proc knn_clock_input { inst } {
  foreach name {A CLK} {
    set pin [$inst findITerm $name]
    if { $pin != "NULL" } {
      return $pin
    }
  }
  utl::error FLW 172 "No clock input on [$inst getName]."
}

# Delay each leaf of the top's register tree by whole buffers in front of
# its driver, up to the arrival that nine in ten registers reach at SS. The
# tree builder clocked the registers behind clock gates about 100 ps after
# the free ones, and the dispatch queues' gated leaves up to 270 ps after
# the earliest free leaf, which broke hold inside the dispatch unit and
# the port registers' 50 ps skew limit. Two rounds, as for the partitions.
proc knn_balance_registers { } {
  set block [ord::get_db_block]
  set cell_delay [knn_chain_delay slow]
  set index 0
  foreach round {1 2} {
    sta::worst_slack_cmd max
    set arrivals {}
    set total 0
    dict for {driver names} [knn_register_leaves] {
      set mean [knn_registers_arrival $names core_clk slow]
      if { $mean != {} } {
        lappend arrivals [list $driver $mean [llength $names]]
        incr total [llength $names]
      }
    }
    set sorted [lsort -real -index 1 $arrivals]
    set reached 0
    foreach entry $sorted {
      incr reached [lindex $entry 2]
      if { $round == 1 && $reached >= 0.9 * $total } {
        set target [lindex $entry 1]
        break
      }
    }
    set added 0
    foreach entry $sorted {
      lassign $entry driver mean
      set count [expr {round(($target - $mean) / $cell_delay)}]
      if { $count <= 0 } {
        continue
      }
      set pin [knn_clock_input [$block findInst $driver]]
      for { set step 0 } { $step < $count } { incr step } {
        knn_insert_before $pin knn_top_clock_delay_[incr index]
        incr added
      }
    }
    global_connect
    estimate_parasitics -placement
    puts [format "Register clock delay, round %d: %d leaves from %.1f to %.1f ps at SS, target %.1f ps, %d buffers added" \
      $round [llength $sorted] [lindex $sorted 0 1] [lindex $sorted end 1] $target $added]
  }

  # Take buffers out again where a leaf overshot the target. A chain in
  # front of a large leaf buffer delays more than the chain cell's own
  # delay: in run 017 the ingress and dispatch valid and ready registers'
  # leaves came out 148 ps after the target (1072.3 ps at SS), and the port
  # balance then clocked 386 port registers 100 ps late to meet them.
  foreach round {1 2} {
    sta::worst_slack_cmd max
    set removed 0
    set latest 0.0
    dict for {driver names} [knn_register_leaves] {
      set mean [knn_registers_arrival $names core_clk slow]
      if { $mean == {} } {
        continue
      }
      set latest [expr {max($latest, $mean)}]
      set count [expr {round(($mean - $target) / $cell_delay)}]
      set pin [knn_clock_input [$block findInst $driver]]
      for { set step 0 } { $step < $count } { incr step } {
        if { ![knn_remove_before $pin knn_top_clock_delay_*] } {
          break
        }
        incr removed
      }
    }
    global_connect
    estimate_parasitics -placement
    puts [format "Register clock delay, trim %d: latest leaf %.1f ps at SS before it, target %.1f ps, %d buffers removed" \
      $round $latest $target $removed]
  }
}

# Move the delay that the register balance put below a clock gate, common
# to every register behind it, above the gate. The balance puts its buffers
# in front of each leaf's driver, so behind a gate that is clocked early
# they delay every register of the gate alike, while the gate's own clock
# pin stays early and its enable has that much less of the cycle: in run
# 020 the dispatch head gate's clock came 338 ps before the port budgets'
# reference with two such buffers below it, and qry_valid missed its
# enable by 111.7 ps at SS. The registers' arrivals stay as they were.
proc knn_gate_leaf_nets { net } {
  set leaves {}
  set stack [list $net]
  while { [llength $stack] > 0 } {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set sink 0
    foreach iterm [$current getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [string match clkload* [$inst getName]] } {
        # The tree builder's dummy load, whose output is open
        continue
      } elseif { [$master isBlock] || [knn_is_register $inst] || [string match ICG* [$master getName]] } {
        set sink 1
      } elseif { [string match BUF* [$master getName]] } {
        lappend stack [[$inst findITerm Y] getNet]
      } else {
        return {}
      }
    }
    if { $sink } {
      lappend leaves $current
    }
  }
  return $leaves
}

# Delay buffers of the balance in front of the driver of a leaf net, and
# whether the path up to the gate holds no other one
proc knn_leaf_chain { net gate } {
  set count 0
  set driver [[$net getFirstOutput] getInst]
  if { $driver == $gate } {
    return [list 0 1]
  }
  set up [[knn_clock_input $driver] getNet]
  while { 1 } {
    set inst [[$up getFirstOutput] getInst]
    if { ![string match knn_top_clock_delay_* [$inst getName]] || [llength [$up getITerms]] != 2 } {
      break
    }
    incr count
    set up [[$inst findITerm A] getNet]
  }
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set inst [[$up getFirstOutput] getInst]
    if { $inst == $gate } {
      return [list $count 1]
    }
    if { [string match knn_top_clock_delay_* [$inst getName]] } {
      return [list $count 0]
    }
    set up [[knn_clock_input $inst] getNet]
  }
  return [list $count 0]
}

proc knn_hoist_gate_delay { } {
  set block [ord::get_db_block]
  set gates 0
  set moved 0
  set index 0
  foreach gate [$block getInsts] {
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      continue
    }
    set gclk [[$gate findITerm GCLK] getNet]
    if { $gclk == "NULL" } {
      continue
    }
    set leaves [knn_gate_leaf_nets $gclk]
    if { [llength $leaves] == 0 } {
      continue
    }
    set common 1000
    set drivers {}
    foreach net $leaves {
      lassign [knn_leaf_chain $net $gate] count plain
      if { !$plain } {
        set common 0
        break
      }
      set common [expr {min($common, $count)}]
      lappend drivers [[$net getFirstOutput] getInst]
    }
    if { $common <= 0 } {
      continue
    }
    foreach driver $drivers {
      for { set step 0 } { $step < $common } { incr step } {
        if { ![knn_remove_before [knn_clock_input $driver] knn_top_clock_delay_*] } {
          utl::error FLW 183 "No delay buffer to take from [$driver getName] below [$gate getName]."
        }
      }
    }
    for { set step 0 } { $step < $common } { incr step } {
      knn_insert_before [$gate findITerm CLK] knn_top_gate_delay_[incr index]
    }
    incr gates
    incr moved [expr {$common * ([llength $drivers] - 1)}]
    puts [format "Gate delay: %s, %d buffers above it in place of %d below it on %d leaves" \
      [$gate getName] $common [expr {$common * [llength $drivers]}] [llength $drivers]]
  }
  global_connect
  estimate_parasitics -placement
  puts "Gate delay: $gates gates clocked later, $moved buffers fewer"
}

# In shift mode scan_clk reaches the bus registers through the bus clock
# mux, next to them, and the core registers through the core tree. Delay
# the mux's scan_clk input until both groups meet at SS.
proc knn_balance_bus_scan_clock { } {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set core {}
  set bus {}
  dict for {driver names} [knn_register_leaves] {
    foreach name $names {
      if { [knn_clock_arrival [get_pins $name/CLK] core_clk slow] != {} } {
        lappend core $name
      } elseif { [knn_clock_arrival [get_pins $name/CLK] hclk slow] != {} } {
        lappend bus $name
      }
    }
  }
  set need [expr {[knn_registers_arrival $core scan_clk slow] - [knn_registers_arrival $bus scan_clk slow]}]
  set mux_pin ""
  foreach inst [$block getInsts] {
    if { ![string match u_bus_clock_mux/* [$inst getName]] \
         || [regexp {^(BUF|CKBUF|INV)} [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set net [$iterm getNet]
      while { [llength [$net getBTerms]] == 0 && [$net getFirstOutput] != "NULL" \
              && [regexp {^(BUF|CKBUF)} [[[[$net getFirstOutput] getInst] getMaster] getName]] } {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
      }
      if { [llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] == "scan_clk" } {
        set mux_pin $iterm
      }
    }
  }
  if { $mux_pin == "" } {
    utl::error FLW 173 "No scan_clk input found on the bus clock mux."
  }
  set cell_delay [knn_chain_delay slow]
  set count [expr {round($need / $cell_delay)}]
  for { set step 0 } { $step < $count } { incr step } {
    knn_insert_before $mux_pin knn_bus_scan_clock_delay_$step
  }
  global_connect
  estimate_parasitics -placement
  puts [format "Bus scan clock: core registers %.1f ps after the bus registers at SS, %d buffers in front of %s/%s" \
    $need $count [[$mux_pin getInst] getName] [[$mux_pin getMTerm] getName]]
}

# Split each register leaf whose sinks spread over more than
# KNN_LEAF_SPAN um into groups within that span, each driven by a copy of
# the leaf's buffer at its centre on the leaf's input net. The tree builder
# gathered registers that stand one at each partition along the spine
# (pw_valid, part_ready, out_valid, the retimed resets) into leaves 160 um
# wide, whose BUFx24 drove them with up to 90.75 ps of slew at TT against
# 60 ps (26 pins, run record 014).
proc knn_span_groups { pins span } {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [$pin getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { [llength $pins] < 2 || max($width, $height) <= $span } {
    return [list $pins]
  }
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $pin]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  # Cut at the widest gap
  set cut 1
  set widest -1
  set keys [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 0 }]
  for { set index 1 } { $index < [llength $keys] } { incr index } {
    set gap [expr {[lindex $keys $index] - [lindex $keys [expr {$index - 1}]]}]
    if { $gap > $widest } {
      set widest $gap
      set cut $index
    }
  }
  return [concat [knn_span_groups [lrange $sorted 0 [expr {$cut - 1}]] $span] \
                 [knn_span_groups [lrange $sorted $cut end] $span]]
}

proc knn_split_wide_leaves { } {
  set block [ord::get_db_block]
  set span [expr {$::env(KNN_LEAF_SPAN) * [$block getDbUnitsPerMicron]}]
  set split 0
  set copies 0
  set moved 0
  dict for {driver_name names} [knn_register_leaves] {
    set driver [$block findInst $driver_name]
    if { ![regexp {^BUF} [[$driver getMaster] getName]] } {
      continue
    }
    set leaf_net [[$driver findITerm Y] getNet]
    set pins {}
    foreach iterm [$leaf_net getITerms] {
      if { [$iterm getIoType] == "INPUT" } {
        lappend pins $iterm
      }
    }
    set groups [knn_span_groups $pins $span]
    if { [llength $groups] < 2 } {
      # A leaf within the span whose buffer stands more than the span from
      # the sinks' centre gets its buffer moved there. In the release build
      # the tree builder left an ingress leaf buffer 100 um east of its nine
      # registers (pw_data, pw_ring at x = 31 to 41 um), whose wire gave
      # 77.4 ps of clock slew at TT against 60 ps; its input net already
      # ran to x = 40 um for another leaf. The tree builder's own buffers
      # (clkbuf_*) move; its repeaters on long clock wires (wire*) stay.
      set x 0
      set y 0
      foreach pin $pins {
        set box [$pin getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
      }
      set x [expr {$x / [llength $pins]}]
      set y [expr {$y / [llength $pins]}]
      lassign [$driver getLocation] dx dy
      if { abs($x - $dx) + abs($y - $dy) > $span && [string match clkbuf_* $driver_name] } {
        $driver setLocation $x $y
        incr moved
      }
      continue
    }
    incr split
    set input_net [[$driver findITerm A] getNet]
    set index 0
    foreach group $groups {
      set x 0
      set y 0
      foreach pin $group {
        set box [$pin getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if { $index == 0 } {
        $driver setLocation $x $y
        incr index
        continue
      }
      set name ${driver_name}_span_$index
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input_net
      [$copy findITerm Y] connect $net
      foreach pin $group {
        $pin disconnect
        $pin connect $net
      }
      incr copies
      incr index
    }
  }
  global_connect
  estimate_parasitics -placement
  puts "Wide leaves: $split leaves over $::env(KNN_LEAF_SPAN) um split with $copies copies of their buffers, $moved leaf buffers moved to their sinks"
}

# Delay the data of the core reset synchronizer's first stage by
# KNN_SYNC_FIRST_DELAY buffers. In shift mode core_rst_n comes from the
# mean clock arrival like a scan input, and the stage sits on a leaf that
# the register balance clocks later than the mean; the flow's constraints
# time core_rst_n as an asynchronous input without hold, so no repair sees
# it. Run 014 before its ECO missed hold there by 11.7 ps at SS and 1.9 ps
# at TT (2 endpoints, D and SI on one net).
proc knn_delay_sync_first { } {
  set block [ord::get_db_block]
  set stage ""
  foreach inst [$block getInsts] {
    if { [string match u_core_reset_sync/sync_first* [$inst getName]] } {
      set stage $inst
    }
  }
  if { $stage == "" } {
    utl::error FLW 177 "No first stage of the core reset synchronizer."
  }
  set master [[ord::get_db] findMaster $::env(KNN_SYNC_FIRST_CELL)]
  if { $master == "NULL" } {
    utl::error FLW 178 "No cell $::env(KNN_SYNC_FIRST_CELL) for the synchronizer's data delay."
  }
  set data [[$stage findITerm D] getNet]
  set loads {}
  foreach name {D SI} {
    set iterm [$stage findITerm $name]
    if { [$iterm getNet] == $data } {
      lappend loads $iterm
    }
  }
  lassign [$stage getLocation] x y
  set input $data
  for { set index 0 } { $index < $::env(KNN_SYNC_FIRST_DELAY) } { incr index } {
    set inst [odb::dbInst_create $block $master knn_sync_first_delay_$index]
    set net [odb::dbNet_create $block knn_sync_first_delay_${index}_net]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    set input $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  global_connect
  puts "Synchronizer: $::env(KNN_SYNC_FIRST_DELAY) x $::env(KNN_SYNC_FIRST_CELL) ahead of [$stage getName] ([llength $loads] pins)"
}

# Delay the data of each bus register that a core register feeds by
# KNN_CROSSING_DELAY buffers. In shift mode scan_clk reaches the core
# registers through the core tree and the bus registers through the bus
# clock mux, whose scan_clk input is delayed to meet the core registers'
# mean at SS, and the estimates do not follow the routed trees closely
# enough on this hop. In run 020 the tree stage's estimate gave these 108
# paths at least 117.4 ps of hold and the global route at least the 10 ps
# margin, and the routed top read, at SS and FF, -32.1 and -12.8 ps into
# u_regs/dropped, +5.3 and +23.2 ps into u_regs/fail, and +30.2 and
# +24.7 ps into the order count's synchronizer. The paths are crossings in
# the functional modes, timed there by a maximum delay of one core cycle,
# and shift setup has a 200 MHz cycle, so the delay costs no setup.
proc knn_delay_data_pin { inst pin_name count master prefix } {
  set block [ord::get_db_block]
  set data [[$inst findITerm $pin_name] getNet]
  set loads {}
  foreach name {D SI} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" && [$iterm getNet] == $data } {
      lappend loads $iterm
    }
  }
  lassign [$inst getLocation] x y
  set input $data
  for { set index 0 } { $index < $count } { incr index } {
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set input $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  return [llength $loads]
}

proc knn_delay_crossings { } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(KNN_SYNC_FIRST_CELL)]
  sta::worst_slack_cmd max
  set core [dict create]
  set bus {}
  dict for {driver names} [knn_register_leaves] {
    foreach name $names {
      if { [knn_clock_arrival [get_pins $name/CLK] core_clk slow] != {} } {
        dict set core [get_full_name [get_cells $name]] 1
      } elseif { [knn_clock_arrival [get_pins $name/CLK] hclk slow] != {} } {
        lappend bus $name
      }
    }
  }
  set delayed 0
  set checked 0
  set worst 1e6
  foreach name $bus {
    set pin [get_pins -quiet $name/D]
    if { [llength $pin] == 0 } {
      continue
    }
    set slack {}
    foreach path [find_timing_paths -path_delay min -to $pin -endpoint_path_count 20 -unique_paths_to_endpoint] {
      set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
      if { [dict exists $core $start] } {
        set value [get_property $path slack]
        if { $slack == {} || $value < $slack } {
          set slack $value
        }
      }
    }
    if { $slack == {} } {
      continue
    }
    incr checked
    set worst [expr {min($worst, $slack)}]
    # Slack from the path objects comes in the libraries' unit, ps here
    set inst [$block findInst $name]
    knn_delay_data_pin $inst D $::env(KNN_CROSSING_DELAY) $master knn_crossing_delay_$delayed
    incr delayed
    puts [format "Crossing: %s/D at %.1f ps of hold from a core register on the estimate, %d buffers ahead of it" \
      $name $slack $::env(KNN_CROSSING_DELAY)]
  }
  global_connect
  estimate_parasitics -placement
  puts [format "Crossings: %d bus registers fed by core registers, worst hold %.1f ps on the estimate, %d delayed" \
    $checked $worst $delayed]
}

# Take out each lockup latch whose flop is clocked at least
# KNN_LOCKUP_BYPASS ps after the flop that the latch feeds, at SS and at FF.
# The stitcher puts a latch wherever the chain changes branch, before the
# tree exists. The latch passes its data while its clock is low, so the hop
# from the latch to the next flop's SI has half a cycle, from a clock edge
# that comes late where the latch's flop is on a delayed leaf: in run 019
# scan_lockup_2_163's clock fell 458 ps after the rising clock of the flop
# it fed (g_fail_stage[7].fail_q[0]), and the hop missed setup at SS in
# func by 102 ps, since the flop's Liberty checks SI whatever SE is. Where
# the next flop is clocked first, its hold is met without the latch, so
# the latch's input net takes over the latch's loads. A latch that feeds
# a partition's scan input stays. The scan map is
# written again from the stitcher's copy without the latches taken out.
proc knn_scan_receiver { net depth } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SI" } {
      return $inst
    }
    if { $depth < 40 && [string match BUF* [[$inst getMaster] getName]] } {
      set next [knn_scan_receiver [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if { $next != "" } {
        return $next
      }
    }
  }
  return ""
}

proc knn_bypass_lockups { } {
  set block [ord::get_db_block]
  set limit $::env(KNN_LOCKUP_BYPASS)
  set bypassed {}
  set kept 0
  foreach latch [$block getInsts] {
    set name [$latch getName]
    if { ![string match scan_lockup_* $name] } {
      continue
    }
    set out_net [[$latch findITerm Q] getNet]
    set receiver [knn_scan_receiver $out_net 0]
    if { $receiver == "" } {
      # It feeds a partition's scan input, whose flops the view hides
      incr kept
      puts "Lockup $name kept: it feeds no flop's SI pin of the top"
      continue
    }
    set early {}
    foreach corner {slow fast} {
      foreach clock {core_clk hclk} {
        set source [knn_clock_arrival [get_pins $name/CLK] $clock $corner]
        set target [knn_clock_arrival [get_pins [$receiver getName]/CLK] $clock $corner]
        if { $source != {} && $target != {} } {
          lappend early [expr {$source - $target}]
          break
        }
      }
    }
    if { [llength $early] != 2 } {
      utl::error FLW 182 "No clock arrival at $name or [$receiver getName]."
    }
    if { [tcl::mathfunc::min {*}$early] < $limit } {
      incr kept
      puts [format "Lockup %s kept: %s clocked %.1f ps (SS) and %.1f ps (FF) before it" \
        $name [$receiver getName] {*}$early]
      continue
    }
    set in_net [[$latch findITerm D] getNet]
    foreach iterm [$out_net getITerms] {
      if { [$iterm getInst] != $latch } {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $latch
    odb::dbNet_destroy $out_net
    lappend bypassed $name
    puts [format "Lockup %s taken out: %s clocked %.1f ps (SS) and %.1f ps (FF) before it" \
      $name [$receiver getName] {*}$early]
  }
  puts "Lockup latches: [llength $bypassed] taken out, $kept kept"

  # The scan map without the latches taken out, and each chain's count
  set placed [open $::env(RESULTS_DIR)/scan_chains_placed.txt]
  set lines [split [string trimright [read $placed] "\n"] "\n"]
  close $placed
  set removed [dict create]
  foreach line $lines {
    if { [lindex $line 0] == "lockup" && [lsearch -exact $bypassed [lindex $line 3]] >= 0 } {
      dict incr removed [lindex $line 1]
    }
  }
  set map [open $::env(RESULTS_DIR)/scan_chains.txt w]
  foreach line $lines {
    set kind [lindex $line 0]
    if { $kind == "lockup" && [lsearch -exact $bypassed [lindex $line 3]] >= 0 } {
      continue
    }
    if { $kind == "chain" && [dict exists $removed [lindex $line 1]] } {
      set fields [split $line " "]
      set line [join [lreplace $fields 7 7 [expr {[lindex $fields 7] - [dict get $removed [lindex $fields 1]]}]] " "]
    }
    puts $map $line
    if { [string match "# Scan chains of*" $line] } {
      puts $map "# Lockup latches taken out after the tree by flow/scripts/top_cts_repair.tcl: [llength $bypassed]"
    }
  }
  close $map
  estimate_parasitics -placement
}

if { $::env(KNN_LEAF_SPAN) > 0 } {
  knn_split_wide_leaves
}
if { $::env(KNN_SYNC_FIRST_DELAY) > 0 } {
  knn_delay_sync_first
}

if { $::env(KNN_BALANCE_REGISTERS) } {
  knn_balance_registers
  if { $::env(KNN_HOIST_GATE_DELAY) } {
    knn_hoist_gate_delay
  }
  knn_balance_bus_scan_clock
  source [file join [file dirname [info script]] top_port_balance.tcl]
  knn_balance_port_registers
}

if { $::env(KNN_PART_INSERTION) == "chain" } {
  set ::knn_parts {}
  set ::knn_neighbours {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend ::knn_parts [$inst getName]
      dict set ::knn_neighbours [$inst getName] [knn_part_neighbours [$inst getName]]
      puts "Partition [$inst getName]: [llength [dict get $::knn_neighbours [$inst getName]]] top registers exchange data with it"
    }
  }
  knn_report_balance "after the tree"
  knn_balance_partitions
  knn_report_balance "after the partitions' delay"
}

if { $::env(KNN_LOCKUP_BYPASS) > 0 } {
  knn_bypass_lockups
}
if { $::env(KNN_CROSSING_DELAY) > 0 } {
  knn_delay_crossings
}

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
