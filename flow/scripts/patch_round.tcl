# Post-route ECO round on a routed level (knn_part or knn_top)
#
# The flow's last hold repair before the round reads placement or global
# route estimates of the wires, and the ECO stage's own sessions time the
# level with the flow's extraction and read the constraints before the
# parasitics, so the budgets that at_mean_arrival counts from the mean
# clock arrival are set on placement estimates. This round reads sign-off's
# extraction of the routed database (KNN_PATCH_SPEF) in the order that
# sign-off's timing reads it: the parasitics, then the mode's constraints
# with the tree marked as built, propagated clocks and on-chip variation,
# then the parasitics again. Sign-off's layout export writes an escaped '/'
# in a name as a plain one, and its SPEF names the nets so; the session
# renames them the same way and back before it writes the database. With
# three corners in one session it read the top's hold at SS 3.9 ps and at
# TT 2.0 ps worse than sign-off's one-corner sessions on the same database,
# and setup at SS the same within 0.6 ps (run record 026).
#
# KNN_PATCH_CORNERS: the corners of the session, of SS, TT and FF (all
# three unless set).
#
# KNN_PATCH_STEP = list: a session in one mode (shift, mbist) that writes
# every hold endpoint under KNN_PATCH_LIST_MARGIN ps at any corner to
# KNN_PATCH_LIST, one line a corner: pin, corner, slack in ps.
#
# KNN_PATCH_STEP = check: a session in one mode that reports the worst
# setup and hold slack at each of its corners, and fails where the hold
# slack is under KNN_PATCH_CHECK_HOLD ps.
#
# KNN_PATCH_STEP = route: a session in functional mode that repairs the
# database and routes it again:
#  - hold buffers taken out of the worst setup paths (eco_unhold.tcl);
#  - a repeater at the middle of each two-pin net whose load is over the
#    slew limit at any corner, or a wide-wire rule on the net where its
#    middle lies over a macro;
#  - setup by sizing alone, then hold by repair_timing, both with the
#    functional constraints and their margins;
#  - delay buffers in front of each endpoint that a list step found under
#    KNN_PATCH_LIST_MARGIN in another mode, for what the hold repair here
#    did not add at the pin;
#  - legalization of new and resized cells alone, every signal wire dropped,
#    a fresh global route with every unchanged net's guides put back,
#    detailed route with the supply pads' end keep-outs (pad_keepout.tcl),
#    fill.
# New nets have placement estimates in the session; sign-off's extraction
# of the result judges them.

set step $::env(KNN_PATCH_STEP)
set hold_margin $::env(KNN_PATCH_HOLD_MARGIN)
set setup_margin $::env(KNN_PATCH_SETUP_MARGIN)
set results $::env(KNN_PATCH_RESULTS)
set scripts [file dirname [info script]]

# The kit's clock gate cells (ICG*) give their clock arcs the condition
# when "(ENA) + (!ENA * SE)", and OpenSTA then passes no clock edge through
# a gate whose enable or test enable is held at 1, as shift mode holds
# scan_en. The registers behind the top's clock gates were untimed in shift
# mode in the flow's sessions: scan_in[1] into
# u_dispatch/g_queue[2].g_slot[3].query[46] read -9.7 ps of hold at SS with
# copies of the cells' Liberty without the condition, which sign-off also
# times, and had no path with the kit's. The session reads such copies,
# written to a folder of the session's own in KNN_PATCH_RESULTS.
proc knn_patch_liberty { file dir } {
  if { [string match *.gz $file] } {
    set text [exec zcat $file]
  } else {
    set in [open $file]
    set text [read $in]
    close $in
  }
  set count [regsub -all {\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
  if { $count == 0 } {
    return $file
  }
  file mkdir $dir
  set copy $dir/[file rootname [file tail [string map {.gz {}} $file]]].lib
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  puts "PATCH: $copy, $count clock gate arcs without their condition"
  return $copy
}
set libdir $results/liberty_[file rootname [file tail $::env(KNN_PATCH_SDC)]]
set ::knn_patch_corners {SS TT FF}
if { [info exists ::env(KNN_PATCH_CORNERS)] } {
  set ::knn_patch_corners $::env(KNN_PATCH_CORNERS)
}
define_corners {*}$::knn_patch_corners
foreach {corner libs} [list SS $::env(SLOW_LIB_FILES) TT $::env(KNN_TYPICAL_LIB_FILES) \
                         FF $::env(FAST_LIB_FILES)] {
  if { $corner ni $::knn_patch_corners } {
    continue
  }
  foreach library $libs {
    read_liberty -corner $corner [knn_patch_liberty $library $libdir/$corner]
  }
}
read_db $::env(KNN_PATCH_DB)
set block [ord::get_db_block]

# Names as sign-off's layout export writes them, when any name holds a plain
# '/' beside escaped ones
set original [dict create inst {} net {}]
set plain_found 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if { [regexp {[^\\]/} [$object getName]] } {
    set plain_found 1
    break
  }
}
set renamed 0
if { $plain_found } {
  foreach kind {inst net} {
    foreach object [expr {$kind == "inst" ? [$block getInsts] : [$block getNets]}] {
      set name [$object getName]
      if { [regsub -all {\\/} $name / plain] } {
        $object rename $plain
        dict set original $kind $plain $name
        incr renamed
      }
    }
  }
}
puts "PATCH: $renamed names of cells and nets written as sign-off's export writes them"

proc knn_patch_read_spef {} {
  set spef $::env(KNN_PATCH_SPEF)
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  if { $divider == "" } {
    error "PATCH: $spef has no DIVIDER line"
  }
  sta::set_path_divider $divider
  foreach corner $::knn_patch_corners {
    read_spef -corner $corner $spef
  }
  sta::set_path_divider /
}

knn_patch_read_spef
set ::clock_tree_built 1
source $::env(KNN_PATCH_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
knn_patch_read_spef

proc knn_patch_report { label } {
  set fields {}
  foreach corner $::knn_patch_corners {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
      if { $path == "" } {
        error "PATCH: no $side path at $corner"
      }
      lappend fields [format "%s %s %.2f ps (%s)" $corner [expr {$side == "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  puts "PATCH $label: [join $fields {, }]"
}
knn_patch_report "start"

# Hold endpoints under the margin at any corner, in this session's mode
proc knn_patch_hold_ends { margin } {
  set ends {}
  foreach corner $::knn_patch_corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end [get_property $path endpoint]
      lappend ends [list [get_full_name $end] $corner [get_property $path slack]]
    }
  }
  return $ends
}

if { $step == "list" } {
  set list_margin $::env(KNN_PATCH_LIST_MARGIN)
  set ends [knn_patch_hold_ends $list_margin]
  set out [open $::env(KNN_PATCH_LIST) w]
  foreach entry $ends {
    puts $out [join $entry " "]
  }
  close $out
  puts "PATCH: [llength $ends] hold endpoints and corners under $list_margin ps written to $::env(KNN_PATCH_LIST)"
  exit
} elseif { $step == "check" } {
  set floor $::env(KNN_PATCH_CHECK_HOLD)
  set mode [file rootname [file tail $::env(KNN_PATCH_SDC)]]
  set failed 0
  foreach corner $::knn_patch_corners {
    set slacks {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
      if { $path == "" } {
        puts "PATCH check: FAIL $mode $corner, no $side path"
        exit 1
      }
      lappend slacks [get_property $path slack] [get_full_name [get_property $path endpoint]]
    }
    lassign $slacks setup setup_end hold hold_end
    set below [llength [find_timing_paths -path_delay min -corner $corner -slack_max [expr {$floor - 1e-6}] \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
    set verdict [expr {$hold < $floor ? "FAIL" : "pass"}]
    if { $hold < $floor } {
      set failed 1
    }
    puts [format "PATCH check: %s %s %s setup %.2f ps (%s) hold %.2f ps (%s), %d hold endpoints under %s ps" \
      $verdict $mode $corner $setup $setup_end $hold $hold_end $below $floor]
  }
  exit $failed
} elseif { $step != "route" } {
  utl::error FLW 172 "KNN_PATCH_STEP is $step, not list, check or route."
}

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source [file join $scripts eco_guides.tcl]
source [file join $scripts eco_unhold.tcl]
set ::knn_check_wires_sourced 1
source [file join $scripts check_wires.tcl]
set dbu [$block getDbUnitsPerMicron]

# The pins of every net and the master of every cell before the edits
set keys_before [dict create]
foreach net [$block getNets] {
  dict set keys_before [$net getName] [knn_eco_pin_keys $net]
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
# New nets take placement estimates; every net that stays takes the
# extraction again
estimate_parasitics -placement
knn_patch_read_spef

# Drop every signal wire before the edits, then read the extraction again.
# With detailed routes in the database the repairs update the global router
# incrementally, which has no routes of its own in this session, and the
# setup repair's first cell swap crashed there (addDirtyNet).
set dropped 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "PATCH: the wires of all $dropped routed nets dropped"
knn_patch_read_spef
knn_patch_report "after the wires were dropped"

# Setup: hold buffers off the worst paths, as in the ECO stage
knn_eco_unhold $setup_margin [expr {$hold_margin + 5}]

# Slew: a repeater at the middle of each two-pin net whose load is over
# the limit at any corner, or, where the middle lies over a macro (a partition or an SRAM), a
# wide-wire rule on the net. Run 025's routed top had
# three loads over 320 ps at SS, each a BUFx16f at the end of a 195 um wire
# from another BUFx16f across a partition (net21294: 7.1 kohm, 5.65 kohm of
# it in the run over u_part5, and 29 fF in sign-off's extraction); a
# repeater put at the middle was legalized 97 um away, beside the driver.
proc knn_patch_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -verbose
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^Pin (\S+) } $line -> name] && $name ni $pins } {
      lappend pins $name
    }
  }
  if { [llength $pins] == 0 && [string match *VIOLATED* $text] } {
    error "PATCH: the slew report names no pin:\n$text"
  }
  return $pins
}

proc knn_patch_over_block { block x y } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
        return [$inst getName]
      }
    }
  }
  return ""
}

set ::knn_patch_wide_nets {}
proc knn_patch_slew { block cell } {
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach name [knn_patch_slew_pins] {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [lindex [split $name /] end]]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
      puts "PATCH: slew at $name left alone, its net [$net getName] is not a two-pin net"
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    lassign [$inst getLocation] lx ly
    set x [expr {($dx + $lx) / 2}]
    set y [expr {($dy + $ly) / 2}]
    set span [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}]
    set over [knn_patch_over_block $block $x $y]
    if { $over != "" } {
      lappend ::knn_patch_wide_nets [$net getName]
      puts [format "PATCH: slew at %s, the %.1f um net %s crosses %s: wide-wire rule" \
        $name $span [$net getName] $over]
      continue
    }
    set buffer knn_patch_slew_$count
    insert_buffer -net [$net getName] -buffer_cell $cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    puts [format "PATCH: slew at %s, %s repeater at (%.1f, %.1f) on the %.1f um net %s" \
      $name $cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $span [$net getName]]
    incr count
  }
  puts "PATCH: $count slew repeaters, [llength $::knn_patch_wide_nets] nets widened"
}
knn_patch_slew $block $::env(KNN_PATCH_REPEATER)

# Other modes' lists of hold endpoints, read before the repairs, with the
# functional hold slack at each pin now
set need [dict create]
foreach file $::env(KNN_PATCH_LISTS) {
  set in [open $file]
  foreach line [split [string trim [read $in]] "\n"] {
    if { [llength $line] != 3 } {
      error "PATCH: unread line in $file: $line"
    }
    lassign $line pin corner slack
    if { ![dict exists $need $pin $corner] || [dict get $need $pin $corner] > $slack } {
      dict set need $pin $corner $slack
    }
  }
  close $in
}
set func_before [dict create]
foreach name [dict keys $need] {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 1 } {
    dict set func_before $name [get_property $pin slack_min]
  }
}

# Setup by sizing alone, then hold, with the functional constraints
# Pin swaps are left out: on run 025's top the first one crashed in the
# global router's net update (addDirtyNet, from dbITerm::disconnect)
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap -verbose
knn_patch_report "after the setup repair (changed nets estimated)"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
knn_patch_report "after the hold repair (changed nets estimated)"

# Endpoints that a list step found under KNN_PATCH_LIST_MARGIN in another
# mode: the hold that this session's repair added at the pin (its
# functional hold slack now less before, where functional timing sees the
# pin) counts towards the list's slack, and delay buffers go in front of the
# pin for what is left, as many as the worst corner needs at
# KNN_PATCH_HOLD_DELAYS, the least delay of one such buffer at each corner,
# where the pin's functional setup slack keeps the setup margin after twice
# that delay at SS for each buffer
set inserted 0
set list_margin $::env(KNN_PATCH_LIST_MARGIN)
dict for {name corners} $need {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    if { [llength [get_ports -quiet $name]] == 1 } {
      puts "PATCH: $name is a port, left alone"
      continue
    }
    error "PATCH: listed endpoint $name not found"
  }
  set gained 0.0
  set now [get_property $pin slack_min]
  set before [dict get $func_before $name]
  if { $now < 1e6 && $before < 1e6 } {
    set gained [expr {$now - $before}]
  }
  set count 0
  set slack 1e9
  dict for {corner listed} $corners {
    set slack [expr {min($slack, $listed)}]
    set delay [dict get $::env(KNN_PATCH_HOLD_DELAYS) $corner]
    set count [expr {max($count, int(ceil(($list_margin - $listed - $gained) / double($delay))))}]
  }
  if { $count <= 0 } {
    puts [format "PATCH: %s, %.1f ps in its mode's list, %.1f ps added here by the repair" $name $slack $gained]
    continue
  }
  set setup [get_property $pin slack_max]
  set cost [expr {$count * [dict get $::env(KNN_PATCH_HOLD_DELAYS) SS] * 2}]
  if { $setup < $setup_margin + $cost } {
    puts [format "PATCH: %s left alone, %.1f ps of setup here against %.1f ps for %d buffers" \
      $name $setup [expr {$setup_margin + $cost}] $count]
    continue
  }
  # At the pin itself: a partition's origin lies far from its pins
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if { !$found } {
    error "PATCH: no location for $name"
  }
  for { set i 0 } { $i < $count } { incr i } {
    set buffer knn_patch_hold_$inserted
    insert_buffer -load_pins $pin -buffer_cell $::env(KNN_PATCH_HOLD_CELL) \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    incr inserted
  }
  puts [format "PATCH: %s, %.1f ps in its mode's list, %.1f ps added here by the repair, %d %s in front" \
    $name $slack $gained $count $::env(KNN_PATCH_HOLD_CELL)]
}
puts "PATCH: $inserted delay buffers for other modes' hold"
knn_patch_report "after the edits (changed nets estimated)"

# Legalize only the new and resized cells, with every other cell held
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters_before $name] \
       && [dict get $masters_before $name] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set wanted [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $masters_before [$inst getName]] } {
    dict set wanted [$inst getName] [$inst getLocation]
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
dict for {name at} $wanted {
  lassign $at x0 y0
  lassign [[$block findInst $name] getLocation] x y
  puts [format "PATCH: new cell %s (%s) at (%.1f, %.1f), %.1f um from where it was put" $name \
    [[[$block findInst $name] getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]]
}
puts "PATCH: [expr {[llength [$block getInsts]] - [llength $held]}] cells free, [llength $held] held"
check_placement -verbose

# Every signal net is routed again, the nets whose pins are unchanged
# along their guides in the start database. Keeping the wires of
# the unchanged nets did not converge: the detailed router's first pass over
# the 76 changed nets of run 025's top swept the die in 16 minutes on 12
# threads and left 721 violations (676 of them spacing on M1 and M2, spread
# over the die), and its second pass still had 705 at 30%, as the ECO
# stage's incremental route before it (run records 014 and 020).
set changed 0
set dropped 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $keys_before $name] || [dict get $keys_before $name] != [knn_eco_pin_keys $net] \
       || $name in $::knn_patch_wide_nets } {
    incr changed
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "PATCH: $changed nets changed, $dropped more wires dropped"
# The rule goes on after the repairs: assigned before them, the setup
# repair's first pin swap crashed in the global router (addDirtyNet).
# Widen M4 to M7 three times, an odd multiple: the kit forbids a width of
# an even multiple of the minimum on these layers (W.3), and M2 and M3,
# which have no such rule, keep their width for pin access.
if { [llength $::knn_patch_wide_nets] > 0 } {
  create_ndr -name knn_patch_wide -width {M1:M3 *1 M4:M7 *3 M8:M9 *1} -spacing {M1:M9 *2}
  foreach name $::knn_patch_wide_nets {
    assign_ndr -ndr knn_patch_wide -net $name
  }
}
# Names back as the flow wrote them, so that the kept guides below match
foreach kind {inst net} {
  dict for {plain name} [dict get $original $kind] {
    set object [expr {$kind == "inst" ? [$block findInst $plain] : [$block findNet $plain]}]
    if { $object != "NULL" } {
      $object rename $name
    }
  }
}

# A fresh global route, then every unchanged net's guides from the
# database this round started from, so that the detailed router follows
# the routes that sign-off's extraction measured. The global router's
# incremental mode did not serve: started before the edits it stopped at
# the first removed hold buffer (GRT-0703, no segment reaching a pin of the
# merged net).
set kept [knn_eco_kept_guides $block $::env(KNN_PATCH_DB)]
foreach name $::knn_patch_wide_nets {
  if { [dict exists $original net $name] } {
    set name [dict get $original net $name]
  }
  dict unset kept $name
}
set args {}
if { [info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) } {
  lappend args -resistance_aware
}
global_route -congestion_report_file $::env(REPORTS_DIR)/7_patch_congestion.rpt {*}$args
knn_eco_restore_guides $block $kept
source [file join $scripts pad_keepout.tcl]
knn_pad_keepout_add $block
detailed_route -output_drc $::env(REPORTS_DIR)/7_patch_drc.rpt -verbose 1
knn_pad_keepout_remove $block
if { ![knn_check_wires $block] } {
  error "PATCH: nets without wires after routing"
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $results/6_1_fill.odb
puts "PATCH: wrote $results/6_1_fill.odb"
