# Floorplan and scan check
set design_file $::env(KNN_DB)
set stage $::env(KNN_STAGE)
set failures 0

# Report each rule as it is judged
proc pass { message } {
  puts "PASS $message"
}

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc judge { condition message } {
  if { [uplevel 1 [list expr $condition]] } {
    pass $message
  } else {
    fail $message
  }
}

# Load the database, or a DEF with its LEFs
if { [file extension $design_file] == ".def" } {
  foreach lef $::env(KNN_LEFS) {
    read_lef $lef
  }
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]
set design [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "Checking $design at $stage from $design_file"

# Convert database units
proc microns { value } {
  global dbu
  return [expr {$value / $dbu}]
}

set die [$block getDieArea]
set die_lx [microns [$die xMin]]
set die_ly [microns [$die yMin]]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# Check the routing layers of the flow's settings and of the pins
set top_layer $::env(KNN_TOP_LAYER)
judge { $::env(KNN_MAX_ROUTING_LAYER) == $top_layer } \
  "signal routing ends on $::env(KNN_MAX_ROUTING_LAYER) (limit $top_layer)"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
judge { [llength $high_pins] == 0 } "no signal pin above $top_layer [lrange $high_pins 0 4]"

# Find the side of the die that each pin touches
proc pin_side { bterm } {
  global die_lx die_ly die_ux die_uy
  set box [$bterm getBBox]
  set lx [microns [$box xMin]]
  set ly [microns [$box yMin]]
  set ux [microns [$box xMax]]
  set uy [microns [$box yMax]]
  if { abs($ly - $die_ly) < 0.01 } {
    return south
  }
  if { abs($uy - $die_uy) < 0.01 } {
    return north
  }
  if { abs($lx - $die_lx) < 0.01 } {
    return west
  }
  if { abs($ux - $die_ux) < 0.01 } {
    return east
  }
  return none
}

proc pin_center { bterm } {
  set box [$bterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc check_sides { block groups } {
  dict for {side patterns} $groups {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
        continue
      }
      foreach pattern $patterns {
        if { [string match $pattern $name] } {
          incr count
          if { [pin_side $bterm] != $side } {
            lappend wrong "$name ([pin_side $bterm])"
          }
          break
        }
      }
    }
    judge { $count > 0 && [llength $wrong] == 0 } \
      "$count pins of $patterns on the $side edge [lrange $wrong 0 4]"
  }
}

proc x_range { block patterns } {
  set low 1e9
  set high -1e9
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        set x [lindex [pin_center $bterm] 0]
        set low [expr {min($low, $x)}]
        set high [expr {max($high, $x)}]
        break
      }
    }
  }
  return [list $low $high]
}

# Sum the area of cells, taps and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Core %.3f x %.3f um, cells and taps %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100 * $utilization}]]

# Check macros: orientation, status, bounds and overlap
set allowed {R0 MY MX R180}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set turned {}
set loose {}
set outside {}
foreach inst $macros {
  set name [$inst getName]
  if { [lsearch -exact $allowed [$inst getOrient]] < 0 } {
    lappend turned "$name [$inst getOrient]"
  }
  if { ![$inst isFixed] && [$inst getPlacementStatus] != "FIRM" } {
    lappend loose "$name [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if { [microns [$box xMin]] < $core_lx - 0.001 || [microns [$box yMin]] < $core_ly - 0.001 \
       || [microns [$box xMax]] > $core_ux + 0.001 || [microns [$box yMax]] > $core_uy + 0.001 } {
    lappend outside $name
  }
}
judge { [llength $turned] == 0 } "[llength $macros] macros in $allowed only [lrange $turned 0 4]"
judge { [llength $loose] == 0 } "every macro fixed or firm [lrange $loose 0 4]"
judge { [llength $outside] == 0 } "every macro inside the core [lrange $outside 0 4]"
set overlaps {}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr {$i + 1}] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
         && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}
judge { [llength $overlaps] == 0 } "no two macros overlap [lrange $overlaps 0 1]"

# Measure the free space in front of a macro's pin edge, up to the next
# macro or the core edge
proc channel_in_front { inst macros } {
  global core_lx core_ux
  set box [$inst getBBox]
  set lx [microns [$box xMin]]
  set ux [microns [$box xMax]]
  set ly [microns [$box yMin]]
  set uy [microns [$box yMax]]
  set west [expr {[lsearch -exact {R0 MX} [$inst getOrient]] >= 0}]
  set free [expr {$west ? $lx - $core_lx : $core_ux - $ux}]
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set obox [$other getBBox]
    if { [microns [$obox yMax]] <= $ly || [microns [$obox yMin]] >= $uy } {
      continue
    }
    if { $west && [microns [$obox xMax]] <= $lx + 0.001 } {
      set free [expr {min($free, $lx - [microns [$obox xMax]])}]
    }
    if { !$west && [microns [$obox xMin]] >= $ux - 0.001 } {
      set free [expr {min($free, [microns [$obox xMin]] - $ux)}]
    }
  }
  return $free
}

# Check the knn_part plan
if { $design == "knn_part" } {
  if { $stage == "floorplan" } {
    judge { abs($utilization - $::env(KNN_UTILIZATION)) <= 0.02 } \
      [format "utilization %.1f%% at floorplan (target %.0f%%)" \
        [expr {100 * $utilization}] [expr {100 * $::env(KNN_UTILIZATION)}]]
  }
  judge { abs($core_width / $core_height - 1.5) <= 0.05 } \
    [format "core aspect %.2f:1 (plan 1.5:1)" [expr {$core_width / $core_height}]]
  judge { [llength $macros] == 10 } "[llength $macros] ring SRAMs (plan 10)"

  set adrift {}
  set facing {}
  foreach inst $macros {
    set box [$inst getBBox]
    set flush [expr {abs([microns [$box yMax]] - $core_uy) < 0.05}]
    foreach other $macros {
      set obox [$other getBBox]
      if { $other != $inst && [$obox xMin] == [$box xMin] \
           && [microns [$obox yMin]] - [microns [$box yMax]] > -0.05 \
           && [microns [$obox yMin]] - [microns [$box yMax]] < 2.2 \
           && abs([microns [$obox yMax]] - $core_uy) < 0.05 } {
        set flush 1
      }
    }
    if { !$flush } {
      lappend adrift [$inst getName]
    }
    set free [channel_in_front $inst $macros]
    lappend facing [format "%.1f" $free]
    if { $free < 10.0 } {
      lappend blocked_pins "[$inst getName] [format %.1f $free]"
    }
  }
  judge { [llength $adrift] == 0 } "every macro in a column on the north edge [lrange $adrift 0 4]"
  judge { ![info exists blocked_pins] } \
    "every macro's pins face at least 10 um of free core ([lsort -real -unique $facing] um)"

  check_sides $block {south {*}}
  lassign [x_range $block {pw_* pq_*}] write_low write_high
  lassign [x_range $block {pr_*}] result_low result_high
  lassign [x_range $block {core_clk}] clock_x
  set middle [expr {($die_lx + $die_ux) / 2}]
  judge { $write_high < $middle && $result_low > $middle } \
    [format "ring write and query pins west (%.1f to %.1f um), results east (%.1f to %.1f um)" \
      $write_low $write_high $result_low $result_high]
  judge { abs($clock_x - $middle) <= 1.0 } \
    [format "core_clk at x = %.2f um, edge middle %.2f um" $clock_x $middle]

  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  if { $stage != "input" } {
    judge { [lsort -unique $supply_layers] == "M6" } \
      "supply pins on [lsort -unique $supply_layers] (plan M6)"
  }
}

# Check the knn_top plan
if { $design == "knn_top" } {
  judge { abs($core_width / $core_height - 2.5) <= 0.1 } \
    [format "core aspect %.2f:1 (plan 2.5:1)" [expr {$core_width / $core_height}]]

  # Find the keep-out square in the north-east corner of the core
  set keepout $::env(KNN_KEEPOUT)
  set keep_lx [expr {$core_ux - $keepout}]
  set keep_ly [expr {$core_uy - $keepout}]
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [microns [$box xMax]] > $keep_lx + 0.001 && [microns [$box yMax]] > $keep_ly + 0.001 } {
      lappend inside [$inst getName]
    }
  }
  judge { [llength $inside] == 0 } "no instance in the PLL keep-out [lrange $inside 0 4]"
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [microns [$box xMin]] <= $keep_lx + 0.001 && [microns [$box yMin]] <= $keep_ly + 0.001 } {
      set blocked 1
    }
  }
  judge { $blocked } "placement blockage over the PLL keep-out"
  set missing {}
  for { set level 1 } { $level <= $top_level } { incr level } {
    set layer [$tech findRoutingLayer $level]
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [$box getTechLayer] == $layer && [microns [$box xMin]] <= $keep_lx + 0.001 \
           && [microns [$box yMin]] <= $keep_ly + 0.001 && [microns [$box xMax]] >= $core_ux - 0.001 \
           && [microns [$box yMax]] >= $core_uy - 0.001 } {
        set found 1
      }
    }
    if { !$found } {
      lappend missing [$layer getName]
    }
  }
  judge { [llength $missing] == 0 } "routing obstructions over the PLL keep-out on M1 to $top_layer $missing"

  # Look for supply shapes and vias that reach M1 to M7 inside the keep-out
  set drawn {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [microns [$box xMax]] <= $keep_lx + 0.001 || [microns [$box yMax]] <= $keep_ly + 0.001 } {
          continue
        }
        set layer [$box getTechLayer]
        if { $layer == "NULL" } {
          set layer [[$box getBlockVia] getBottomLayer]
        }
        if { [$layer getRoutingLevel] <= $top_level } {
          lappend drawn "[$net getName] [$layer getName]"
        }
      }
    }
  }
  judge { [llength $drawn] == 0 } "no grid shape on M1 to $top_layer in the PLL keep-out [lrange [lsort -unique $drawn] 0 4]"

  # Check the partitions: two rows of four facing the spine
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "knn_part" } {
      lappend partitions $inst
    }
  }
  judge { [llength $partitions] == 8 } "[llength $partitions] partitions (plan 8)"
  set middle_y [expr {($core_ly + $core_uy) / 2}]
  foreach inst $partitions {
    set box [$inst getBBox]
    set north [expr {[microns [$box yMin]] > $middle_y}]
    set expected [expr {$north ? "R0" : "MX"}]
    judge { [$inst getOrient] == $expected } \
      "[$inst getName] in the [expr {$north ? "north" : "south"} ] row is [$inst getOrient] (plan $expected)"
  }

  check_sides $block {
    west {pt_* qry_*}
    east {res_*}
    south {h* core_* scan_*}
  }
  lassign [x_range $block {res_*}] result_low
  set high_result 0
  foreach bterm [$block getBTerms] {
    if { [string match res_* [$bterm getName]] && [lindex [pin_center $bterm] 1] > $keep_ly } {
      set high_result 1
    }
  }
  judge { !$high_result } "result pins south of the PLL keep-out"

  # Find the channel between the second and third partitions of the south row
  set south_row {}
  foreach inst $partitions {
    if { [microns [[$inst getBBox] yMin]] < $middle_y } {
      lappend south_row [list [microns [[$inst getBBox] xMin]] $inst]
    }
  }
  set south_row [lsort -real -index 0 $south_row]
  if { [llength $south_row] == 4 } {
    set channel_x [expr {([microns [[[lindex $south_row 1 1] getBBox] xMax]] \
      + [microns [[[lindex $south_row 2 1] getBBox] xMin]]) / 2}]
    lassign [x_range $block core_clk] clock_x
    judge { abs($clock_x - $channel_x) <= 1.0 } \
      [format "core_clk at x = %.2f um, centre channel %.2f um" $clock_x $channel_x]
  } else {
    fail "south row holds [llength $south_row] partitions (plan 4)"
  }
}

# Follow a net back through buffers to the port that drives it
proc source_port { net } {
  for { set depth 0 } { $depth < 40 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Check scan: every flop a scan flop, every test enable on scan_en
if { $stage == "placed" || $stage == "global_place" } {
  set plain {}
  set scan_flops 0
  set off_enable {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^DFF} $master] } {
      lappend plain [$inst getName]
    }
    if { [regexp {^SDF|^ICG} $master] } {
      if { [regexp {^SDF} $master] } {
        incr scan_flops
      }
      if { [source_port [[$inst findITerm SE] getNet]] != "scan_en" } {
        lappend off_enable [$inst getName]
      }
    }
  }
  judge { [llength $plain] == 0 } "$scan_flops scan flops, [llength $plain] plain flops [lrange $plain 0 4]"
  judge { [llength $off_enable] == 0 } "every scan flop and clock gate enabled by scan_en [lrange $off_enable 0 4]"

  # Count chains from each scan_in port, through buffers and inverters
  set stitched 0
  foreach bterm [$block getBTerms] {
    if { [string match scan_in* [$bterm getName]] && [$bterm getNet] != "NULL" } {
      foreach iterm [[$bterm getNet] getITerms] {
        if { [[$iterm getMTerm] getName] == "SI" } {
          incr stitched
        }
      }
    }
  }
  if { $stitched == 0 } {
    puts "NOTE scan chains are not stitched yet, so no chain is counted"
  } else {
    puts "NOTE $stitched scan_in ports reach a scan input"
  }
}

if { $failures > 0 } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
