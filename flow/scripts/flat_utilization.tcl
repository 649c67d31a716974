# Utilization of one level

set level $::env(KNN_LEVEL)
if {![file isfile $::env(KNN_DB)]} {
  puts "flat_utilization: FAIL missing database $::env(KNN_DB)"
  exit 1
}
read_db $::env(KNN_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "flat_utilization: FAIL $::env(KNN_DB) holds [$block getName], not $level"
  exit 1
}

# Sum cells, taps and macros, fill left out
set micron [$block getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
    incr macro_count
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
if {$core_area <= 0} {
  puts "flat_utilization: FAIL $level has no core area"
  exit 1
}

# Write the figures
set figures [open $::env(KNN_FIGURES) w]
foreach {key value} [list \
    core_um2 [format %.1f $core_area] \
    cell_um2 [format %.1f $cells] \
    macro_um2 [format %.1f $macros] \
    macros $macro_count \
    utilization_pct [format %.2f [expr {100 * ($cells + $macros) / $core_area}]]] {
  puts $figures "utilization.$level.$key $value"
  puts "flat_utilization: $level $key $value"
}
close $figures
puts "flat_utilization: PASS $level"
