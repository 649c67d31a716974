# Top ECO on the routed database

# The ECO runs in three sessions, because one timer session holds one set
# of constraints: repairs under the flow's constraints, then hold under
# those of shift mode, whose hold paths between the core and bus clock trees
# the flow's constraints time with other clocks, then the route under the
# flow's constraints again. The first two hand their databases on unrouted.
set eco $::env(KNN_ECO_RESULTS)
set reports $::env(REPORTS_DIR)
set step $::env(KNN_ECO_STEP)
# The first session starts from the routed database before the fillers
# (5_2_route.odb), on which the flow's router ended clean. Started from the
# filled one with its fillers removed, the router's first pass on run 013's
# top found 779 spacing violations on M1 and M2 spread over the die, and
# three more passes left 773.
if { $step == "flow" } {
  set start $::env(RESULTS_DIR)/5_2_route.odb
  set sdc $::env(KNN_FLOW_SDC)
} elseif { $step == "shift" } {
  set start $eco/7_1_eco.odb
  set sdc $::env(KNN_ECO_SHIFT_SDC)
} elseif { $step == "route" } {
  set start $eco/7_2_eco.odb
  set sdc $::env(KNN_FLOW_SDC)
} else {
  utl::error FLW 171 "KNN_ECO_STEP is $step, not flow, shift or route."
}

# Load both corners with each partition's view of that corner, the database
# and the routed database's extracted parasitics
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $start
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

proc knn_report_slack { label } {
  puts [format "ECO %s: setup %.2f ps, hold %.2f ps (tns %.2f / %.2f ps)" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
    [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
}

set block [ord::get_db_block]

# Route every signal net again, globally and in detail, and fill the rows.
# The global route is resistance-aware, so it reads the flow's constraints
# as the flow's own global route does: run in the shift session, whose
# constraints leave the functional paths at 200 MHz, it put the partition
# result nets into the collector on M2 where the flow had them on M6 (about
# 100 um each, five repeater hops), and the final report read -139.8 ps at
# SS on them (run record 022). The routed top's wires are dropped first: an
# incremental route did not converge on the top (run records 014 and 020),
# and the incremental global router of a second session gave no routes to
# the nets that the first had created (run record 021).
#
# Every net whose pins the ECO left as they were gets its guides from the
# flow's global route back before the detailed route (eco_guides.tcl), and
# only the changed and new nets follow the fresh global route. Even under
# the flow's constraints a fresh global route moves the slack of the
# partition result paths into the collector by tens of ps: a start of the
# stage with slew repair and a 15 ps setup margin read -57.7 ps at SS there
# in sign-off, where run 022 read -6.0 ps; and it moves the clock wires
# too, which shifted the partitions' tree against the top's by 15 ps in
# run 022. The kept guides hold both as the SPEF of the flow's route, which
# the first two sessions repair against, has them.
if { $step == "route" } {
  source [file join [file dirname [info script]] eco_guides.tcl]
  set kept [knn_eco_kept_guides $block $::env(RESULTS_DIR)/5_2_route.odb]
  estimate_parasitics -placement
  set dropped 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  puts "ECO: routing all $dropped signal nets again"
  set args {}
  if { [info exists ::env(GLOBAL_ROUTE_ARGS)] } {
    set args $::env(GLOBAL_ROUTE_ARGS)
  }
  if { [info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) } {
    lappend args -resistance_aware
  }
  global_route -congestion_report_file $reports/7_eco_congestion.rpt {*}$args
  knn_eco_restore_guides $block $kept
  source [file join [file dirname [info script]] pad_keepout.tcl]
  knn_pad_keepout_add $block
  detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
  knn_pad_keepout_remove $block
  set ::knn_check_wires_sourced 1
  source [file join [file dirname [info script]] check_wires.tcl]
  if { ![knn_check_wires $block] } {
    error "ECO: nets without wires after routing"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect

  # Hand the database to the final report and GDS stages
  write_db $eco/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco/6_1_fill.sdc
  puts "ECO: wrote $eco/6_1_fill.odb"
  exit
}

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
knn_report_slack "$step with the SPEF"


# Clock the port registers behind a clock gate later, by whole buffers in
# front of the gate's clock pin, when nine in ten of the registers behind it
# (the rest are scan lockup latches) are port registers and their mean arrival at SS is more than KNN_ECO_PORT_EARLY ps
# before that of every port register. On run 021's routed top the dispatch
# head gate's registers (head_query) were the earliest port registers,
# 53.4 ps before sign-off's mean at SS against 50 ps. A buffer above the
# gate moves its clock pin along, so the gate's enable gets that time too.
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] top_port_balance.tcl]

proc knn_eco_gate_registers { gate } {
  set registers {}
  set stack [list [[$gate findITerm GCLK] getNet]]
  while { [llength $stack] > 0 } {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [string match clkload* [$inst getName]] } {
        continue
      } elseif { [knn_is_register $inst] } {
        lappend registers [$inst getName]
      } elseif { [string match BUF* [$master getName]] || [string match INV* [$master getName]] } {
        lappend stack [[$inst findITerm Y] getNet]
      } else {
        return {}
      }
    }
  }
  return $registers
}

proc knn_eco_delay_port_gates { block early } {
  set names [knn_port_registers]
  knn_report_port_skew "before the ECO" $names
  set arrivals [knn_port_arrivals $names slow]
  set mean [knn_mean [dict values $arrivals]]
  set delays {}
  foreach pin [get_pins knn_top_gate_delay_*/A] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    lappend delays [expr {[knn_clock_arrival [get_pins $inst/Y] core_clk slow] - [knn_clock_arrival $pin core_clk slow]}]
  }
  set cell_delay [knn_mean $delays]
  set master [[ord::get_db] findMaster $::env(KNN_CLOCK_CHAIN_CELL)]
  set index 0
  foreach gate [$block getInsts] {
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      continue
    }
    set registers [knn_eco_gate_registers $gate]
    set values {}
    foreach name $registers {
      if { [dict exists $arrivals $name] } {
        lappend values [dict get $arrivals $name]
      }
    }
    if { [llength $values] == 0 || [llength $values] < 0.9 * [llength $registers] } {
      continue
    }
    set gap [expr {$mean - [knn_mean $values]}]
    set count [expr {round($gap / $cell_delay)}]
    if { $gap <= $early || $count <= 0 } {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set box [$clock_pin getBBox]
    for { set step 0 } { $step < $count } { incr step } {
      set name knn_eco_port_delay_[incr index]
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      [$inst findITerm Y] connect $net
    }
    puts [format "ECO: %s, %d of %d registers port registers, %.1f ps before the mean at SS, %d buffers above it (%.1f ps each)" \
      [$gate getName] [llength $values] [llength $registers] $gap $count $cell_delay]
  }
  global_connect
  knn_report_port_skew "after the ECO (new nets without parasitics)" $names
}

# Move the logic that drives each clock gate's enable next to its gate,
# when the enable misses setup and the logic drives nothing else.
# Placement put the dispatch head gate's enable logic (an OA22) 138 um east
# of the gate, beside the queue logic that feeds two of its inputs, so
# qry_valid ran from the west edge past the gate and back: -75.2 ps at SS in
# run 021 with 43 ps of wire into the enable. The enable is followed back
# through the repeaters that feed only it, and those repeaters are taken
# out: in the release build the OA22 reached the enable through two of them
# (wire21462, wire21461), and moving the last repeater in place of the logic
# left the enable at -48.9 ps (run record 023). The log gives the enable's
# slack in this session after the move, and the sign-off's extraction
# judges it.
proc knn_eco_is_repeater { inst } {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] && [$inst findITerm A] != "NULL"}]
}

proc knn_eco_move_enable_drivers { block limit } {
  set moved {}
  foreach gate [$block getInsts] {
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      continue
    }
    set enable [$gate findITerm ENA]
    set net [$enable getNet]
    if { $net == "NULL" || [llength [$net getITerms]] != 2 || [$net getFirstOutput] == "NULL" } {
      continue
    }
    set slack [get_property [sta::find_pin [$gate getName]/ENA] slack_max]
    if { $slack >= $limit } {
      continue
    }
    set repeaters {}
    set driver [[$net getFirstOutput] getInst]
    while { [knn_eco_is_repeater $driver] } {
      set input [[$driver findITerm A] getNet]
      if { $input == "NULL" || [$input getFirstOutput] == "NULL" || [llength [$input getITerms]] != 2 } {
        break
      }
      lappend repeaters $driver
      set driver [[$input getFirstOutput] getInst]
    }
    set removed {}
    if { [llength $repeaters] > 0 } {
      set logic_net [[[lindex $repeaters end] findITerm A] getNet]
      $enable disconnect
      $enable connect $logic_net
      foreach repeater $repeaters {
        set output [[$repeater findITerm Y] getNet]
        lappend removed [$repeater getName]
        odb::dbInst_destroy $repeater
        if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
          odb::dbNet_destroy $output
        }
      }
    }
    lassign [$driver getLocation] from_x from_y
    lassign [$gate getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend moved [$driver getName]
    puts [format "ECO: enable driver %s (%s) of %s moved %.1f um, repeaters taken out: %s; slack %.1f ps before, %.1f ps after" \
      [$driver getName] [[$driver getMaster] getName] [$gate getName] \
      [expr {(abs($x - $from_x) + abs($y - $from_y)) / double([$block getDbUnitsPerMicron])}] \
      [expr {[llength $removed] ? $removed : "none"}] $slack \
      [get_property [sta::find_pin [$gate getName]/ENA] slack_max]]
  }
  puts "ECO: [llength $moved] enable drivers moved"
  return $moved
}

source [file join [file dirname [info script]] eco_unhold.tcl]

# Take chains of single-load repeaters off the worst path of each endpoint
# under KNN_ECO_SETUP_MARGIN ps of setup slack, where the chain's driver
# and its last load stand within KNN_ECO_CHAIN_SPAN um of each other, so
# the wire alone can carry the signal, and the load's hold slack less the
# chain's delay at FF keeps the given margin. Timing repair strings
# rebuffer cells one behind another: run record 024's top reached three
# dispatch gate enables from u_mbist_ctrl/flush through five single-load
# BUFx6f rebuffer cells, about 75 ps at SS, and missed setup by 29.2 ps.
proc knn_eco_chain_runs { block path } {
  set runs {}
  set run {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] || [get_property $pin direction] != "output" } {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set single 0
    if { $inst != "NULL" && [knn_eco_is_repeater $inst] && ![string match *hold* [$inst getName]] } {
      set net [[$inst findITerm Y] getNet]
      set single [expr {$net != "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0}]
    }
    if { $single } {
      lappend run $inst
    } else {
      if { [llength $run] >= 2 } {
        lappend runs $run
      }
      set run {}
    }
  }
  if { [llength $run] >= 2 } {
    lappend runs $run
  }
  return $runs
}

proc knn_eco_unchain { block limit span margin } {
  set dbu [$block getDbUnitsPerMicron]
  set ends {}
  foreach path [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set taken {}
  foreach end_name $ends {
    set end [get_pins -quiet $end_name]
    if { [llength $end] == 0 } {
      set end [get_ports $end_name]
    }
    set path [lindex [find_timing_paths -path_delay max -to $end] 0]
    foreach run [knn_eco_chain_runs $block $path] {
      set names {}
      foreach inst $run {
        lappend names [$inst getName]
      }
      set first [lindex $run 0]
      set last [lindex $run end]
      set driver [[[$first findITerm A] getNet] getFirstOutput]
      set load {}
      foreach iterm [[[$last findITerm Y] getNet] getITerms] {
        if { [$iterm getIoType] != "OUTPUT" } {
          set load $iterm
        }
      }
      if { $driver == "NULL" || $load == {} } {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      lassign [[$load getInst] getLocation] lx ly
      set distance [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}]
      set load_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set delay [expr {[get_property [get_pins [$last getName]/Y] arrival_min_rise] \
                       - [get_property [get_pins [$first getName]/A] arrival_min_rise]}]
      set hold [get_property $load_pin slack_min]
      set verdict "taken out"
      if { $distance > $span } {
        set verdict "kept, driver and load too far apart"
      } elseif { $hold - $delay < $margin } {
        set verdict [format "kept, hold %.1f ps at the load" $hold]
      } else {
        foreach name $names {
          if { [llength [get_cells -quiet $name]] != 1 } {
            error "ECO: repeater $name not found"
          }
          remove_buffers [get_cells $name]
        }
        lappend taken {*}$names
      }
      puts [format "ECO: %s, chain of %d repeaters (%.1f ps at FF, %.1f um from driver to load): %s: %s" \
        $end_name [llength $names] $delay $distance [join $names " "] $verdict]
    }
  }
  puts "ECO: [llength $taken] chained repeaters taken out"
  return $taken
}

# Split each register leaf of more than KNN_ECO_LEAF_SINKS registers in
# two at its median x, the east half on a copy of the leaf's buffer at that
# half's centre on the leaf's input net. Run 021's routed top had one leaf
# of 33 registers (u_dispatch/g_queue[2].out_clock), whose 14 most distant
# clock pins read up to 65.7 ps of slew at TT against 60 ps; the next
# largest leaf had 24. The new net has no extracted parasitics in this
# session.
proc knn_eco_split_leaves { block limit } {
  set split 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || [$net getFirstOutput] == "NULL" } {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [[$iterm getMTerm] getName] == "CLK" && ![string match ICG* [$master getName]] } {
        lappend sinks [list $iterm [lindex [[$iterm getInst] getLocation] 0]]
      }
    }
    if { [llength $sinks] <= $limit } {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    set sinks [lsort -integer -index 1 $sinks]
    set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set x 0
    set y 0
    foreach entry $moved {
      lassign [[[lindex $entry 0] getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    set name knn_eco_leaf_$split
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    $copy setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach entry $moved {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    puts "ECO: leaf [$net getName] of [llength $sinks] registers split, [llength $moved] on $name"
    incr split
  }
  global_connect
  puts "ECO: $split leaves split"
}

# Repair setup in the first session by sizing and threshold voltage alone,
# with the extracted parasitics, which stay valid for a resized cell: run
# 021's routed top missed setup at SS by 18.4 ps on 8 endpoints from the
# partitions' result pins into the collector, beside the dispatch head
# gate's enable (75.2 ps). Buffering is left out, since a new net has no
# extracted parasitics here.
#
# Slew and capacitance are repaired after these edits, with
# KNN_ECO_SLEW_MARGIN percent in hand, on placement estimates: with the SPEF
# loaded repair_design inserted no buffer (run 013: 55 nets over the slew
# limit, 0 buffers), and without the platform's wire RC it fell back to wire
# load models and inserted none either (first run of this stage on run
# 013's top). With no margin, run 022's sign-off still found 8 data pins
# over the 320 ps limit at SS (up to 403.1 ps, among them the moved enable
# driver's input, behind a net that the move had lengthened, and long wires
# whose extracted slew reads up to 58% above the estimate). The SPEF is then
# read again, so that unchanged nets have their extracted parasitics.
#
# Setup is then repaired to KNN_ECO_SETUP_MARGIN ps, since the fresh route
# of the third session moves the partition result paths into the collector
# by tens of ps against this session's parasitics.
set moved {}
if { $step == "flow" } {
  knn_eco_delay_port_gates $block $::env(KNN_ECO_PORT_EARLY)
  set moved [knn_eco_move_enable_drivers $block $::env(KNN_ECO_ENABLE_SLACK)]
  knn_eco_unhold $::env(KNN_ECO_SETUP_MARGIN) [expr {$::env(KNN_ECO_HOLD_MARGIN) + 5}]
  knn_eco_unchain $block $::env(KNN_ECO_SETUP_MARGIN) $::env(KNN_ECO_CHAIN_SPAN) \
    [expr {$::env(KNN_ECO_HOLD_MARGIN) + 5}]
  knn_eco_split_leaves $block $::env(KNN_ECO_LEAF_SINKS)
  estimate_parasitics -placement
  repair_design -slew_margin $::env(KNN_ECO_SLEW_MARGIN) -verbose
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  knn_report_slack "$step after the slew repair, with the SPEF"
  repair_timing -setup -setup_margin $::env(KNN_ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
  knn_report_slack "$step after the setup repair (estimated changes)"
}

# Repair hold while keeping KNN_ECO_SETUP_MARGIN ps of setup slack, since
# the route moves setup by tens of ps: with no setup margin, the release
# build's hold repair put two buffers on res_ready ahead of the collector,
# which then missed setup after the route by up to 28.5 ps with 40 ps of
# hold slack left at FF (run record 023). In shift mode only hold is
# repaired: its setup checks are at 200 MHz.
repair_timing -hold -hold_margin $::env(KNN_ECO_HOLD_MARGIN) -setup_margin $::env(KNN_ECO_SETUP_MARGIN) -verbose
knn_report_slack "$step after repair (estimated changes)"

# Legalize only the new and resized cells, with every other cell held
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $existing $name] \
       && [dict get $existing $name] == [[$inst getMaster] getName] && $name ni $moved } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "ECO: [expr {[llength [$block getInsts]] - [llength $held]}] cells free, [llength $held] held"
check_placement -verbose
if { $step == "flow" } {
  write_db $eco/7_1_eco.odb
  puts "ECO: wrote $eco/7_1_eco.odb"
} else {
  write_db $eco/7_2_eco.odb
  puts "ECO: wrote $eco/7_2_eco.odb"
}
