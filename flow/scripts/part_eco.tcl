# Partition ECO on the routed database
set eco $::env(KNN_ECO_RESULTS)
set reports $::env(REPORTS_DIR)

# Load the routed database with the extracted parasitics, at the typical
# corner alone for the clock slew query, else at all three corners. One
# session cannot give a clock pin's slew at one corner with the others loaded.
set query [info exists ::env(KNN_ECO_CLOCK_QUERY)]
set corners [expr {$query ? {typical TC_NLDM_LIB_FILES} : \
  {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}}]
define_corners {*}[dict keys $corners]
dict for {corner libraries} $corners {
  foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(KNN_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# List the drivers of register clock pins over 60 ps at the typical corner,
# the kit's limit for a clock pin's slew, and stop. The SRAMs' clock pins
# are not held to it.
if { $query } {
  set channel [open $::env(KNN_ECO_CLOCK_QUERY) w]
  set count 0
  foreach pin [all_registers -clock_pins] {
    if { [[[sta::sta_to_db_pin $pin] getInst] isBlock] } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew > 60.0 } {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      puts $channel "[[$driver getInst] getName] [get_full_name $pin] [format %.2f $slew]"
      incr count
    }
  }
  close $channel
  puts "ECO: $count clock pins over 60 ps at the typical corner"
  exit
}
source $::env(FASTROUTE_TCL)

# Find the pins over their slew or capacitance limit at the slow and fast
# corners
proc knn_violators { report scenes } {
  report_check_types -scenes $scenes -max_slew -max_capacitance -violators > $report
  set pins {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  close $channel
  return [lsort -unique $pins]
}

set data_pins [knn_violators $reports/7_eco_limits.rpt {slow fast}]
puts "ECO: [llength $data_pins] pins over a limit at SS or FF"

# Upsize the driver of each such pin, and of each clock pin that the query
# listed, by one step of the same family and
# threshold voltage. The resizer's own repair sees none of these pins,
# because it estimates the nets from placement, so the drivers are taken
# from the extracted timing. A data net of more than KNN_ECO_SPLIT_LOADS
# loads is split instead (below), since its slew is the wire's: in the
# release build a BUFx12 drove 82 crossbar select pins over 34 x 16 um, and
# sign-off read 323.6 ps at FF against 320; a BUFx16f read 320.1 ps and a
# BUFx24 318.3 ps on the same extracted wire.
set block [ord::get_db_block]
set drivers [dict create]
set split_nets [dict create]
foreach name $data_pins {
  set net [sta::sta_to_db_pin [get_pins $name]]
  set net [$net getNet]
  set driver [$net getFirstOutput]
  if { [llength [$net getITerms]] - 1 > $::env(KNN_ECO_SPLIT_LOADS) } {
    dict set split_nets [$net getName] $net
  } else {
    dict set drivers [[$driver getInst] getName] [$driver getInst]
  }
}
set channel [open $::env(KNN_ECO_CLOCK_DRIVERS)]
foreach line [split [read $channel] "\n"] {
  set fields [split [string trim $line] " "]
  if { [llength $fields] == 3 } {
    dict set drivers [lindex $fields 0] [$block findInst [lindex $fields 0]]
  }
}
close $channel

# Rename every cell that shares its name with a net. Such a name stands for
# two objects in the SPEF, and the timer then left the net without
# parasitics (the SRAM clock buffers of run 4).
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$block findNet $name] != "NULL" } {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "ECO: $renamed cells renamed apart from their nets"

# Hand the routed database on without edits when nothing is over a limit
if { [dict size $drivers] == 0 && [dict size $split_nets] == 0 } {
  puts "ECO: no pin over a limit, the routed database is handed on without edits"
  write_db $eco/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco/6_1_fill.sdc
  exit
}

proc knn_larger_master { master } {
  if { ![regexp {^([A-Za-z0-9]+?)x([0-9]+)([a-z]*)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base size suffix vt] } {
    return NULL
  }
  set best NULL
  set best_size 0
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if { [regexp "^${base}x(\[0-9\]+)(\[a-z\]*)${vt}\$" [$candidate getName] -> other] \
           && $other > $size && ($best == "NULL" || $other < $best_size) } {
        set best $candidate
        set best_size $other
      }
    }
  }
  return $best
}

proc knn_net_pins { net } {
  set pins {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$pin getMTerm] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# Remember every net's pins, so the nets that the edits touch can be found
set before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set before [$net getName] [knn_net_pins $net]
  }
}

remove_fillers
global_route -start_incremental
set upsized 0
dict for {name inst} $drivers {
  set larger [knn_larger_master [$inst getMaster]]
  if { $larger == "NULL" } {
    utl::warn FLW 161 "No larger cell for $name ([[$inst getMaster] getName])."
    continue
  }
  puts "ECO: $name [[$inst getMaster] getName] to [$larger getName]"
  $inst swapMaster $larger
  incr upsized
}
puts "ECO: [dict size $drivers] drivers, $upsized upsized"

# Split each listed net of many loads into groups of at most
# KNN_ECO_SPLIT_LOADS loads along the longer side of the loads' box. The
# group nearest the driver stays on it, and each other group gets a copy of
# the driver at the group's centre, fed from the net.
proc knn_split_net { block net limit index } {
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set count [expr {([llength $loads] + $limit - 1) / $limit}]
  set size [expr {([llength $loads] + $count - 1) / $count}]
  set groups {}
  for { set first 0 } { $first < [llength $loads] } { incr first $size } {
    lappend groups [lrange $loads $first [expr {$first + $size - 1}]]
  }
  # The group whose centre lies nearest the driver keeps it
  lassign [$driver getLocation] dx dy
  set centres {}
  set nearest 0
  set best -1
  foreach group $groups {
    set x 0
    set y 0
    foreach entry $group {
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if { $best < 0 || $distance < $best } {
      set best $distance
      set nearest [llength $centres]
    }
    lappend centres [list $x $y]
  }
  set copies {}
  set position -1
  foreach group $groups centre $centres {
    if { [incr position] == $nearest } {
      continue
    }
    set name knn_eco_split_[incr index]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy setLocation {*}$centre
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $net
    [$copy findITerm Y] connect $copy_net
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend copies $name
  }
  puts "ECO: net [$net getName] of [llength $loads] loads split in [llength $groups], copies of [$driver getName] ([[$driver getMaster] getName]): $copies"
  return $copies
}

set new_cells [dict create]
dict for {name net} $split_nets {
  foreach copy [knn_split_net $block $net $::env(KNN_ECO_SPLIT_LOADS) [dict size $new_cells]] {
    dict set new_cells $copy 1
  }
}
global_connect
puts "ECO: [dict size $split_nets] nets split, [dict size $new_cells] buffers added"
# Only the resized cells move: a neighbour shifted by the legalizer lost its
# pins' access points in the router (DRT-1231) on an earlier run
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $drivers [$inst getName]] \
       && ![dict exists $new_cells [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $held] cells held in place during legalization"
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, so the router
# routes it afresh, then route the changed nets and fill the rows again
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
# The router can stop on a pin without an access point on a net that the
# ECO did not touch (DRT-1231), far from any edit, and dropping those pins'
# own nets did not help. So a failed attempt, or KNN_ECO_ROUTE = all from
# the start, drops every signal wire and routes again along the kept guides.
# The router's error lines reach only the stage log that the flow writes.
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

set stage_log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
if { ![file exists $stage_log] } {
  error "ECO: stage log $stage_log not found"
}
set first_attempt [expr {$::env(KNN_ECO_ROUTE) == "all"}]
if { $first_attempt } {
  knn_drop_wires $block
}
source [file join [file dirname [info script]] pad_keepout.tcl]
knn_pad_keepout_add $block
for { set attempt $first_attempt } { 1 } { incr attempt } {
  set offset [file size $stage_log]
  set failed [catch { detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1 } message]
  if { !$failed } {
    break
  }
  after 1000
  set channel [open $stage_log]
  seek $channel $offset
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  puts "ECO: attempt $attempt stopped: $message, [expr {[llength $pins] / 2}] pins without access"
  if { $attempt >= 1 || [llength $pins] == 0 } {
    error $message
  }
  knn_drop_wires $block
}
knn_pad_keepout_remove $block
filler_placement $::env(FILL_CELLS)
global_connect

# Hand the database to the final report and GDS stages
write_db $eco/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco/6_1_fill.sdc
puts "ECO: wrote $eco/6_1_fill.odb"
