# Top placement setup
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
set channel $::env(KNN_CHANNEL)

# Measure the spine from the placed partitions
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "knn_part" } {
    set box [$inst getBBox]
    set part_width [expr {[$box getDX] / $dbu}]
    set part_height [expr {[$box getDY] / $dbu}]
  }
}
set spine_ly [expr {$core_ly + $part_height}]
set spine_uy [expr {$core_uy - $part_height}]

# Place the cells of one hierarchy side by side on the row at y, from x
# eastward, clear of the taps already placed, and fix them there
proc place_root { hierarchy x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] <= $row_y && $row_y < [$box yMax] } {
      break
    }
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set taken {}
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] } {
      set bbox [$inst getBBox]
      if { [$bbox yMin] < [$box yMax] && [$bbox yMax] > [$box yMin] } {
        lappend taken [list [$bbox xMin] [$bbox xMax]]
      }
    }
  }
  set next [expr {$origin_x + $site * round((round($x * $dbu) - $origin_x) / double($site))}]
  set first ""
  set count 0
  foreach inst [$block getInsts] {
    if { ![string match "$hierarchy/*" [$inst getName]] } {
      continue
    }
    set width [[$inst getMaster] getWidth]
    foreach interval [lsort -integer -index 0 $taken] {
      lassign $interval lx ux
      if { $next < $ux && $next + $width > $lx } {
        set next [expr {$origin_x + $site * int(ceil(($ux - $origin_x) / double($site)))}]
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $next $origin_y
    $inst setPlacementStatus FIRM
    if { $first == "" } {
      set first $next
    }
    lappend taken [list $next [expr {$next + $width}]]
    set next [expr {$next + $width}]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 141 "No cell under $hierarchy."
  }
  puts "Clock root $hierarchy: $count cells fixed at\
 [format {%.3f %.3f} [expr {double($first) / $dbu}] [expr {double($origin_y) / $dbu}]]"
}

# Fix the core clock root at the centre of the spine, above the centre
# channel of the south row, where core_clk enters
set root_x [expr {$core_lx + 2 * $part_width + 1.5 * $channel}]
set root_y [expr {($spine_ly + $spine_uy) / 2.0}]
place_root u_core_clock_mux $root_x $root_y

# Fix the reset synchronizer beside it. Its output gates pt_ready, qry_ready
# and res_valid at both ends of the spine, and left to the placer it sits at
# the core_rst_n pin on the south edge, 600 um of wire from res_valid.
place_root u_core_reset_sync $root_x $root_y

# Fence the result, register and BIST units in the east strip below the PLL
# keep-out, with the bus clock root. The placer otherwise pulls them to the
# middle of the spine, toward the eight result streams, and away from the
# result and bus pins. The region is inclusive, so that buffers may join
# them there.
set keepout [expr {$::env(KNN_PLL_SIZE) + $::env(KNN_PLL_HALO)}]
set strip_lx [expr {$core_lx + 4 * $part_width + 3 * $channel}]
set strip_uy [expr {$core_uy - $keepout}]
set region [odb::dbRegion_create $block east_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($strip_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
  [expr {round($core_ux * $dbu)}] [expr {round($strip_uy * $dbu)}]
set group [odb::dbGroup_create $region east_strip]
set count 0
foreach inst [$block getInsts] {
  foreach unit $::env(KNN_EAST_STRIP) {
    if { [string match "$unit/*" [$inst getName]] } {
      $group addInst $inst
      incr count
      break
    }
  }
}
puts "East strip: $count cells of $::env(KNN_EAST_STRIP) in\
 [format {%.2f %.2f %.2f %.2f} $strip_lx $core_ly $core_ux $strip_uy]"
