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
# Keep the stitched map: the tree stage writes scan_chains.txt again from
# it, without the lockup latches that it takes out
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_placed.txt
