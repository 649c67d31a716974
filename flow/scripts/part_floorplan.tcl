# Partition macros and pins
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
set die [$block getDieArea]
set die_ly [expr {[$die yMin] / $dbu}]

# Find the ring SRAMs by master
set rings [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] != "fakeram_256x64" } {
    continue
  }
  if { ![regexp {g_ring\\?\[([0-9]+)\\?\]} [$inst getName] -> ring] } {
    utl::error FLW 111 "[$inst getName] is not in a g_ring generate block."
  }
  dict set rings $ring $inst
  set macro_width [expr {[$master getWidth] / $dbu}]
  set macro_height [expr {[$master getHeight] / $dbu}]
}
if { [dict size $rings] != 10 } {
  utl::error FLW 112 "Expected 10 ring SRAMs, found [dict size $rings]."
}

# Place five columns of two along the north edge. Every pin is on the
# macro's west edge in R0, and MY turns it east. Lane 0 reads rings 0 to 7
# and lane 2 rings 2 to 9, so the rings run west to east in index order and
# each lane's eight rings sit on one side of the engines. Rings 2 to 7, which
# all three lanes read, take the columns nearest the engines.
set channel $::env(KNN_CHANNEL)
set column_x [list \
  $core_lx \
  [expr {$core_lx + $macro_width + $channel}] \
  [expr {$core_lx + 2 * $macro_width + $channel}] \
  [expr {$core_ux - $channel - 2 * $macro_width}] \
  [expr {$core_ux - $channel - $macro_width}]]
set column_orient {MY R0 MY R0 MY}
# Leave a gap of 2.16 um under the upper macro of each column. Abutted, the
# router could not reach the lower macro's top pin (rd_out[0]) without an M4
# spacing error against the upper macro's obstruction.
set gap 2.16
set upper_y [expr {$core_uy - $macro_height}]
set lower_y [expr {$core_uy - 2 * $macro_height - $gap}]

# Put rings 1 and 8, which two lanes read, below the halo rings 0 and 9,
# which one lane reads, so the busier ring is nearer the engines. In the
# middle columns all three lanes read both rings and the lower index goes low.
set plan {
  0 {0 upper} 1 {0 lower}
  2 {1 lower} 3 {1 upper}
  4 {2 lower} 5 {2 upper}
  6 {3 lower} 7 {3 upper}
  8 {4 lower} 9 {4 upper}
}
dict for {ring slot} $plan {
  lassign $slot column level
  set inst [dict get $rings $ring]
  set y [expr {$level == "upper" ? $upper_y : $lower_y}]
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $column_x $column] $y] \
    -orientation [lindex $column_orient $column]
  $inst setPlacementStatus FIRM
  puts "Ring $ring: column $column $level, [lindex $column_orient $column],\
 [format {%.3f %.3f} {*}[lmap v [$inst getOrigin] {expr {$v / $dbu}}]]"
}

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

proc spread_pins { names from to y } {
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set pitch [expr {($to - $from) / max($count, 1)}]
  set x [expr {$from + $pitch / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.240} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Place every pin on the south edge, which faces the spine: ring writes and
# queries west, results east, reset, BIST, order flag and test around the clock.
suppress_message PPL 70
set middle [expr {($core_lx + $core_ux) / 2.0}]
set write_pins [ports_matching $block {pw_*}]
set query_pins [ports_matching $block {pq_*}]
set result_pins [ports_matching $block {pr_*}]
set bist_pins [concat [ports_matching $block rst_n] [ports_matching $block {mbist_*}] \
  [ports_matching $block order_error]]
set test_pins [ports_matching $block {scan_*}]

spread_pins [concat $write_pins $query_pins] [expr {$core_lx + 4.0}] \
  [expr {$middle - 14.0}] $die_ly
spread_pins $bist_pins [expr {$middle - 12.0}] [expr {$middle - 1.0}] $die_ly
place_pin -pin_name core_clk -layer M5 -location [list $middle $die_ly] \
  -pin_size {0.024 0.240} -force_to_die_boundary
spread_pins $test_pins [expr {$middle + 1.0}] [expr {$middle + 12.0}] $die_ly
spread_pins $result_pins [expr {$middle + 14.0}] [expr {$core_ux - 4.0}] $die_ly
unsuppress_message PPL 70

# Stop on any port that no group took
set placed [concat $write_pins $query_pins $result_pins $bist_pins $test_pins core_clk]
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    utl::error FLW 113 "Port [$bterm getName] belongs to no pin group."
  }
}
puts "Pins: [llength $write_pins] ring write, [llength $query_pins] query,\
 [llength $result_pins] result, [llength $bist_pins] reset and BIST,\
 [llength $test_pins] test, core_clk at x = [format %.3f $middle]"
