# Top clock and reset roots
set block [ord::get_db_block]

# Move the cells of one hierarchy to the row at x, y. Detailed placement
# then legalizes them there, so they stay free to be resized.
proc move_to { hierarchy x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target_y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] <= $target_y && $target_y < [$box yMax] } {
      break
    }
  }
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set next [expr {$origin_x + $site * round((round($x * $dbu) - $origin_x) / double($site))}]
  set count 0
  foreach inst [$block getInsts] {
    if { [string match "$hierarchy/*" [$inst getName]] } {
      $inst setOrient [$row getOrient]
      $inst setLocation $next $origin_y
      set next [expr {$next + [[$inst getMaster] getWidth]}]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 141 "No cell under $hierarchy."
  }
  puts "Moved $count cells of $hierarchy to [format {%.3f %.3f} $x [expr {double($origin_y) / $dbu}]]"
}

# Put the core clock root at the centre of the spine, above the centre
# channel of the south row, where core_clk enters
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "knn_part" } {
    set part_width [expr {[[$inst getBBox] getDX] / $dbu}]
  }
}
set root_x [expr {[$core xMin] / $dbu + 2 * $part_width + 1.5 * $::env(KNN_CHANNEL)}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
move_to u_core_clock_mux $root_x $root_y

# Put the reset synchronizer on the spine's centre line, where its output
# reaches the gates of pt_ready and qry_ready on the west edge and of
# res_valid on the east edge. Left to the placer it sits at the core_rst_n
# pin on the south edge, 600 um from res_valid. It stands 60 um east of the
# clock root because res_valid has 50 ps less output budget than qry_ready,
# which is about 60 um of repeated wire.
move_to u_core_reset_sync [expr {$root_x + 60.0}] $root_y

# Remove the buffer tree that timing-driven placement built on the
# synchronized reset for the old place, so that repair builds it again
set reset_buffers {}
set nets [list [$block findNet core_reset_n]]
while { [llength $nets] > 0 } {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      lappend reset_buffers [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if { [llength $reset_buffers] > 0 } {
  remove_buffers {*}$reset_buffers
}
puts "Removed [llength $reset_buffers] buffers from the synchronized reset"

# Buffer the partitions' outputs ahead of repair
source [file join [file dirname [info script]] top_spine.tcl]
