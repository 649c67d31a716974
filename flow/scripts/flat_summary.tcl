# Summary of the flat sessions and level figures

set usage "usage: flat_summary.tcl timing FLAT_OUT SESSION ... | levels FLAT_OUT UTILIZATION_DIR SESSION ..."
if {[llength $argv] < 3} {
  puts "flat_summary: FAIL $usage"
  exit 1
}
set task [lindex $argv 0]
set flat_out [lindex $argv 1]
if {$task eq "levels"} {
  set utilization_dir [lindex $argv 2]
  set sessions [lrange $argv 3 end]
} elseif {$task eq "timing"} {
  set sessions [lrange $argv 2 end]
} else {
  puts "flat_summary: FAIL $usage"
  exit 1
}
set classes {partition partition_sram partition_to_top top_to_partition top between_partitions}
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
set failures {}

# Read a figures file, every line a key and a value
proc read_figures {path} {
  if {![file isfile $path]} {
    error "missing $path"
  }
  set figures [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^session (\S+) (\S+)$} $line]} {
      continue
    }
    if {![regexp {^([A-Za-z0-9_.]+) (-?[0-9]+(\.[0-9]+)?|none)$} $line -> key value]} {
      close $file
      error "unparsed line in $path: $line"
    }
    dict set figures $key $value
  }
  close $file
  return $figures
}

proc need {figures key where} {
  if {![dict exists $figures $key]} {
    error "no $key in $where"
  }
  return [dict get $figures $key]
}

if {[catch {

# Read every session and print the slack by class. A session that stopped
# early has no figures, and the others are still printed.
foreach session $sessions {
  set log $flat_out/$session/session.log
  if {![file isfile $log]} {
    lappend failures "$session has no log"
    continue
  }
  set file [open $log]
  set passed [regexp -line {^flat_timing: PASS} [read $file]]
  close $file
  if {!$passed} {
    lappend failures "$session did not pass"
  }
  if {[catch {read_figures $flat_out/$session/figures.txt} result]} {
    lappend failures "$session: $result"
  } else {
    set figures($session) $result
  }
}
if {$task eq "timing"} {
  puts [format "flat_summary: %-6s %-2s %-5s %-20s %10s %12s %8s %9s" mode "" check class "WNS (ps)" "TNS (ps)" failing endpoints]
  foreach session $sessions {
    lassign [split $session _] mode corner
    if {![info exists figures($session)]} {
      continue
    }
    foreach check [expr {$corner eq "SS" ? {setup hold} : {hold}}] {
      if {![dict exists $figures($session) $check.top.endpoints]} {
        puts [format "flat_summary: %-6s %-2s %-5s no figures" $mode $corner $check]
        lappend failures "$session has no $check figures"
        continue
      }
      foreach class $classes {
        set count [need $figures($session) $check.$class.endpoints $session]
        if {$count == 0} {
          puts [format "flat_summary: %-6s %-2s %-5s %-20s %10s %12s %8s %9d" $mode $corner $check $class none "" "" 0]
          continue
        }
        set wns [need $figures($session) $check.$class.wns_ps $session]
        set tns [need $figures($session) $check.$class.tns_ps $session]
        set failing [need $figures($session) $check.$class.failing $session]
        puts [format "flat_summary: %-6s %-2s %-5s %-20s %10.2f %12.2f %8d %9d" $mode $corner $check $class $wns $tns $failing $count]
        if {$wns < 0} {
          lappend failures "$mode $corner $check $class $wns ps"
        }
      }
    }
  }
}

# Print the utilization and the clock figures of each level and across the levels
if {$task eq "levels"} {
  foreach level {knn_top knn_part} {
    set utilization($level) [read_figures $utilization_dir/$level.txt]
  }
  puts [format "flat_summary: %-30s %12s %12s %12s %8s" level "core (um2)" "cells (um2)" "macros (um2)" "util %"]
  foreach level {knn_part knn_top} {
    set core [need $utilization($level) utilization.$level.core_um2 $level]
    set cells [need $utilization($level) utilization.$level.cell_um2 $level]
    set macros [need $utilization($level) utilization.$level.macro_um2 $level]
    set percent [need $utilization($level) utilization.$level.utilization_pct $level]
    puts [format "flat_summary: %-30s %12.1f %12.1f %12.1f %8.2f" $level $core $cells $macros $percent]
  }
  set top_core [need $utilization(knn_top) utilization.knn_top.core_um2 knn_top]
  set top_cells [need $utilization(knn_top) utilization.knn_top.cell_um2 knn_top]
  set part_cells [need $utilization(knn_part) utilization.knn_part.cell_um2 knn_part]
  set part_macros [need $utilization(knn_part) utilization.knn_part.macro_um2 knn_part]
  set flat_cells [expr {$top_cells + 8 * $part_cells}]
  set flat_macros [expr {8 * $part_macros}]
  puts [format "flat_summary: %-30s %12.1f %12.1f %12.1f %8.2f" "both levels, partitions opened" \
    $top_core $flat_cells $flat_macros [expr {100 * ($flat_cells + $flat_macros) / $top_core}]]

  puts [format "flat_summary: %-6s %-2s %-9s %-10s %9s %9s %9s %9s %9s" mode "" clock group registers "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
  foreach session $sessions {
    lassign [split $session _] mode corner
    if {![info exists figures($session)]} {
      error "no figures of $session"
    }
    set clocks [expr {$mode eq "shift" ? {scan_clk} : {core_clk hclk}}]
    foreach clock $clocks {
      set groups [expr {$clock eq "hclk" ? {top} : [concat top $partitions partitions both]}]
      foreach group $groups {
        set prefix clock.$clock.$group
        set count [need $figures($session) $prefix.registers $session]
        if {$count == 0} {
          error "no $clock registers clocked at $group in $session"
        }
        set values {}
        foreach key {insertion_min_ps insertion_mean_ps insertion_max_ps skew_ps} {
          lappend values [need $figures($session) $prefix.$key $session]
        }
        puts [format "flat_summary: %-6s %-2s %-9s %-10s %9d %9.2f %9.2f %9.2f %9.2f" $mode $corner $clock $group $count {*}$values]
      }
      if {$clock ne "hclk"} {
        set offset [need $figures($session) clock.$clock.levels.mean_offset_ps $session]
        puts [format "flat_summary: %-6s %-2s %-9s %-10s partitions' mean insertion minus the top's %.2f ps" $mode $corner $clock levels $offset]
      }
    }
  }
}

} message]} {
  puts "flat_summary: FAIL $message"
  exit 1
}

if {$task eq "timing" && [llength $failures]} {
  set more [expr {[llength $failures] > 6 ? "; and [expr {[llength $failures] - 6}] more" : ""}]
  puts "flat_summary: FAIL flat timing: [join [lrange $failures 0 5] {; }]$more"
  exit 1
}
if {$task eq "timing"} {
  puts "flat_summary: PASS flat timing in [llength $sessions] sessions"
} else {
  puts "flat_summary: PASS every level figure found"
}
