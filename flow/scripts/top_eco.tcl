# Top ECO on the routed database

# The ECO runs in two sessions, because one timer session holds one set of
# constraints: the flow's constraints first, then those of shift mode, whose
# hold paths between the core and bus clock trees the flow's constraints
# time with other clocks. The first session hands its database on unrouted.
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
} else {
  utl::error FLW 171 "KNN_ECO_STEP is $step, not flow or shift."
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

# Remember every net's pins, so that the nets the edits touch can be found
proc knn_net_pins { net } {
  set pins {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$pin getMTerm] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}
set pin_file $eco/7_1_eco_pins.tcl
if { $step == "flow" } {
  set before [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set before [$net getName] [knn_net_pins $net]
    }
  }
  set channel [open $pin_file w]
  puts $channel [list set before $before]
  close $channel
} else {
  source $pin_file
}

# Repair slew and capacitance on placement estimates, before the SPEF is
# read: with the SPEF loaded repair_design inserted no buffer (run 013: 55
# nets over the slew limit, 0 buffers), and without the platform's wire RC
# it fell back to wire load models and inserted none either (first run of
# this stage on run 013's top). The SPEF is then read for hold.
if { $step == "flow" } {
  estimate_parasitics -placement
  repair_design
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

knn_report_slack "$step after the slew repair, with the SPEF"

# Mark the nets that the first session changed, by connecting one of their
# pins again, so that the incremental router routes them too
global_route -start_incremental
if { $step == "shift" } {
  set marked 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] == [knn_net_pins $net]) } {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    if { $iterm != "" } {
      $iterm disconnect
      $iterm connect $net
      incr marked
    }
  }
  puts "ECO: $marked nets changed by the first session"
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
if { $step == "flow" } {
  knn_eco_split_leaves $block $::env(KNN_ECO_LEAF_SINKS)
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  knn_report_slack "$step after the setup repair (estimated changes)"
}

# Repair hold with the setup margin kept. In shift mode only hold is
# repaired: its setup checks are at 200 MHz.
repair_timing -hold -hold_margin $::env(KNN_ECO_HOLD_MARGIN) -setup_margin 0 -verbose
knn_report_slack "$step after repair (estimated changes)"

# Legalize only the new and resized cells, with every other cell held
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $existing $name] \
       && [dict get $existing $name] == [[$inst getMaster] getName] } {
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
  exit
}

# Drop the wires of every net whose pins changed or moved, since the start
# of the first session
set changed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $before $name] && [dict get $before $name] == [knn_net_pins $net] } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "ECO: $changed nets to route again"
global_route -end_incremental
set ::knn_route [expr {$changed > 0}]

# Route the changed nets. The router can stop on a pin without an access
# point far from any edit (DRT-1231); a second attempt then routes every
# signal wire again along the kept guides. With KNN_ECO_ROUTE = all every
# signal wire is routed again from the start: on run 019's top the
# incremental route's first pass took 45 minutes on 4 threads and left 872
# violations, and its second 843.
proc knn_drop_wires { block } {
  set dropped 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  puts "ECO: routing all $dropped signal nets again"
}
set first_attempt [expr {[info exists ::env(KNN_ECO_ROUTE)] && $::env(KNN_ECO_ROUTE) == "all"}]
if { $first_attempt && $::knn_route } {
  knn_drop_wires $block
  # Global routes afresh for every net: the incremental router gave none to
  # the nets that the first session created, and the detailed router then
  # left those 50 nets without wires on run 021 and reported no violation.
  set args {}
  if { [info exists ::env(GLOBAL_ROUTE_ARGS)] } {
    set args $::env(GLOBAL_ROUTE_ARGS)
  }
  if { [info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) } {
    lappend args -resistance_aware
  }
  global_route -congestion_report_file $reports/7_eco_congestion.rpt {*}$args
}
for { set attempt $first_attempt } { $::knn_route } { incr attempt } {
  set failed [catch { detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1 } message]
  if { !$failed } {
    break
  }
  puts "ECO: attempt $attempt stopped: $message"
  if { $attempt >= 1 } {
    error $message
  }
  knn_drop_wires $block
}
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
