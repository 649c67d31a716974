# Top placement regions
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
set channel $::env(KNN_CHANNEL)

# Measure the partitions
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "knn_part" } {
    set part_width [expr {[[$inst getBBox] getDX] / $dbu}]
  }
}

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
