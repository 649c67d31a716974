# Top global placement result

# Connect the buffers that timing-driven placement added
global_connect
set block [ord::get_db_block]

# Count the east strip's units inside and outside the strip
foreach group [$block getGroups] {
  set region [$group getRegion]
  set inside 0
  set outside 0
  foreach box [$region getBoundaries] {
    foreach inst [$group getInsts] {
      lassign [$inst getLocation] x y
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        incr inside
      } else {
        incr outside
      }
    }
  }
  puts "Region [$region getName]: $inside cells inside, $outside outside"
}

# Remove the regions once global placement has used them. Legalization and
# the later repairs add buffers there that belong to no group, and the
# legalizer cannot move such a buffer out of a region.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Stitch the top's own scan chains by placement
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
# Move each lockup latch from the flop that drives it onto the scan input
# that it feeds. The latch passes its data from the falling edge of its
# clock, so a long hop after it has half a cycle, and before it a whole
# one: in run 020's first tree stage, scan_lockup_2_103's hop of eight
# repeaters into u_collect/g_receiver[4].landed missed setup in func by
# 165 ps on the estimate, since the flop's Liberty checks SI whatever SE is.
# The latch keeps the driving flop's clock net.
set moved_latches 0
foreach latch [$block getInsts] {
  if { ![string match scan_lockup_* [$latch getName]] } {
    continue
  }
  foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
    if { [$iterm getInst] == $latch || [$iterm isOutputSignal] } {
      continue
    }
    set box [$iterm getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    knn_scan::place $latch [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$latch getOrient]
    incr moved_latches
    break
  }
}
puts "Scan stitch: $moved_latches lockup latches moved onto the scan input they feed"

# Keep the stitched map: the tree stage writes scan_chains.txt again from
# it, without the lockup latches that it takes out
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_placed.txt
