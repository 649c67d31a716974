# Top partitions, keep-out and pins
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / $dbu}]
set die_ly [expr {[$die yMin] / $dbu}]
set die_ux [expr {[$die xMax] / $dbu}]
set die_uy [expr {[$die yMax] / $dbu}]
set channel $::env(KNN_CHANNEL)
set keepout [expr {$::env(KNN_PLL_SIZE) + $::env(KNN_PLL_HALO)}]

# Find the partitions by master and order them by index
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "knn_part" } {
    regexp {([0-9]+)$} [$inst getName] -> index
    lappend partitions [list $index $inst]
    set part_width [expr {[$master getWidth] / $dbu}]
    set part_height [expr {[$master getHeight] / $dbu}]
  }
}
set partitions [lsort -integer -index 0 $partitions]

# Place two rows of four facing the spine. Partitions 0 to 3 form the north
# row (R0, port edge south) and 4 to 7 the south row (MX, port edge north),
# west to east. Every partition talks only to the spine, so the order
# changes no wire between partitions.
foreach entry $partitions {
  lassign $entry index inst
  set column [expr {$index % 4}]
  set north [expr {$index < 4}]
  set x [expr {$core_lx + $column * ($part_width + $channel)}]
  set y [expr {$north ? $core_uy - $part_height : $core_ly}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [expr {$north ? "R0" : "MX"}]
  $inst setPlacementStatus FIRM
  puts "Partition [$inst getName]: [expr {$north ? "north" : "south"}] row,\
 column $column, [$inst getOrient]"
}

# Keep cells and wires on M1 to M7 out of the PLL corner
set keep_lx [expr {$core_ux - $keepout}]
set keep_ly [expr {$core_uy - $keepout}]
odb::dbBlockage_create $block [expr {round($keep_lx * $dbu)}] [expr {round($keep_ly * $dbu)}] \
  [$core xMax] [$core yMax]
for { set level 1 } { $level <= 7 } { incr level } {
  odb::dbObstruction_create $block [$tech findRoutingLayer $level] \
    [expr {round($keep_lx * $dbu)}] [expr {round($keep_ly * $dbu)}] [$die xMax] [$die yMax]
}

# Shorten the rows that reach into the keep-out, since taps and end caps
# follow rows and ignore placement blockages
set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= round($keep_ly * $dbu) || [$box xMax] <= round($keep_lx * $dbu) } {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set sites [expr {int((round($keep_lx * $dbu) - $origin_x) / [$row getSpacing])}]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  incr shortened
}
puts "PLL keep-out: [format {%.3f %.3f} $keep_lx $keep_ly] to the north-east corner,\
 $shortened rows shortened"

# Group the ports by interface and sort each bus by bit
proc ports_matching { block patterns } {
  set keyed {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { ![string match $pattern $name] } {
        continue
      }
      if { [regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] } {
        lappend keyed [list [format "%s %05d" $base $bit] $name]
      } else {
        lappend keyed [list [format "%s %05d" $name 0] $name]
      }
      break
    }
  }
  return [lmap entry [lsort -index 0 $keyed] { lindex $entry 1 }]
}

# Spread pins evenly along the die edge at the given coordinate
proc spread_pins { names edge edge_at from to } {
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set pitch [expr {($to - $from) / $count}]
  set step [expr {$from + $pitch / 2.0}]
  foreach name $names {
    switch $edge {
      south { place_pin -pin_name $name -layer M5 -location [list $step $edge_at] \
                -pin_size {0.024 0.240} -force_to_die_boundary }
      west { place_pin -pin_name $name -layer M4 -location [list $edge_at $step] \
               -pin_size {0.240 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list $edge_at $step] \
               -pin_size {0.240 0.024} -force_to_die_boundary }
    }
    set step [expr {$step + $pitch}]
  }
}

suppress_message PPL 70

# Place ingress and queries west and results east, both within the spine
set spine_ly [expr {$core_ly + $part_height + 4.0}]
set spine_uy [expr {$core_uy - $part_height - 4.0}]
set ingress_pins [ports_matching $block {pt_*}]
set query_pins [ports_matching $block {qry_*}]
set result_pins [ports_matching $block {res_*}]
spread_pins [concat $ingress_pins $query_pins] west $die_lx $spine_ly $spine_uy
spread_pins $result_pins east $die_ux $spine_ly $spine_uy

# Place core_clk at the centre channel of the south row with the core
# controls west of it and the top's own scan ports (chains 0 to 7) east of
# it, and the bus with its clock and reset under the east strip. Each
# partition's scan ports (chain 8+4p+c) sit at the mouth of the channel
# beside its column: columns 0 and 1 share the channel between them, as do
# columns 2 and 3. Run record 015 had the scan ports in index order along
# the south edge, so that u_part4's outputs crossed 650 um to
# scan_out[25] and missed their func budget by 105.6 ps.
set clock_x [expr {$core_lx + 2 * $part_width + 1.5 * $channel}]
set core_controls [ports_matching $block {scan_mode scan_en scan_clk core_rst_n}]
set scan_chains [llength [ports_matching $block {scan_in*}]]
set top_chains [expr {$scan_chains - 4 * [llength $partitions]}]
set top_scan {}
for { set chain 0 } { $chain < $top_chains } { incr chain } {
  lappend top_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set bus_pins [concat [ports_matching $block {hclk hresetn}] \
  [ports_matching $block {hsel haddr* htrans* hwrite hsize* hwdata* hready}] \
  [ports_matching $block {hrdata* hreadyout hresp}]]
spread_pins $core_controls south $die_ly [expr {$clock_x - 6.0}] [expr {$clock_x - 1.0}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $die_ly] \
  -pin_size {0.024 0.240} -force_to_die_boundary
spread_pins $top_scan south $die_ly [expr {$clock_x + 1.0}] [expr {$clock_x + 5.0}]
set partition_scan {}
for { set column 0 } { $column < 4 } { incr column } {
  set names {}
  foreach index [list $column [expr {$column + 4}]] {
    for { set chain 0 } { $chain < 4 } { incr chain } {
      set top_chain [expr {$top_chains + 4 * $index + $chain}]
      lappend names "scan_in\[$top_chain\]" "scan_out\[$top_chain\]"
    }
  }
  # The channel east of columns 0 and 2, west half for the even column
  set channel_lx [expr {$core_lx + (2 * ($column / 2) + 1) * $part_width + 2 * ($column / 2) * $channel}]
  set from [expr {$channel_lx + ($column % 2 ? 0.5 * $channel : 1.0)}]
  set to [expr {$channel_lx + ($column % 2 ? $channel - 1.0 : 0.5 * $channel)}]
  spread_pins $names south $die_ly $from $to
  set partition_scan [concat $partition_scan $names]
}
spread_pins $bus_pins south $die_ly [expr {$keep_lx + 1.0}] [expr {$core_ux - 1.0}]

unsuppress_message PPL 70

# Stop on any port that no group took
set placed [concat $ingress_pins $query_pins $result_pins $top_scan $core_controls \
  $partition_scan $bus_pins core_clk]
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    utl::error FLW 132 "Port [$bterm getName] belongs to no pin group."
  }
}
puts "Pins: [llength $ingress_pins] ingress and [llength $query_pins] query west,\
 [llength $result_pins] result east, [llength $bus_pins] bus,\
 [expr {[llength $top_scan] + [llength $partition_scan] + [llength $core_controls]}] test and core\
 south, core_clk at x = [format %.3f $clock_x]"
