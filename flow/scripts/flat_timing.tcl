# Flat timing across both levels

set mode $::env(KNN_MODE)
set corner $::env(KNN_CORNER)
set checks $::env(KNN_CHECKS)
set report_dir $::env(KNN_REPORT_DIR)
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
set failures {}

proc fail {message} {
  if {[info exists ::figures]} {
    close $::figures
  }
  puts "flat_timing: FAIL $::mode $::corner: $message"
  exit 1
}

# Print a step with the time since the start
set started [clock seconds]
proc progress {message} {
  puts "flat_timing: [expr {[clock seconds] - $::started}] s: $message"
}

# Report one figure to the log and the figures file
proc figure {key value} {
  puts $::figures "$key $value"
  puts "flat_timing: $key $value"
}

# Check every input before the session starts
foreach name {KNN_TOP_NETLIST KNN_PART_NETLIST KNN_TOP_SPEF KNN_PART_SPEF KNN_SDC KNN_FLAT_SDC KNN_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {$name ne "KNN_LIBS" && (![file isfile $::env($name)] || [file size $::env($name)] == 0)} {
    fail "missing or empty $name $::env($name)"
  }
}

# Make sure each SPEF is of its own level
foreach {name design} {KNN_TOP_SPEF knn_top KNN_PART_SPEF knn_part} {
  set file [open $::env($name)]
  set header [read $file 2000]
  close $file
  if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $header -> found]} {
    fail "$::env($name) has no *DESIGN line"
  }
  if {$found ne $design} {
    fail "$name $::env($name) is a SPEF of $found, not $design"
  }
}

# Take cell libraries of the session's corner alone, so that no two
# corners mix. The SRAM has its typical view only.
foreach lib $::env(KNN_LIBS) {
  if {![file isfile $lib]} {
    fail "missing library $lib"
  }
  if {![string match *fakeram_256x64* [file tail $lib]] && ![string match *_${corner}_* [file tail $lib]]} {
    fail "library $lib is not of corner $corner"
  }
}
file mkdir $report_dir
set figures [open $report_dir/figures.txt w]
figure session "$mode $corner"

if {[catch {

# Read one corner and both netlists
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
foreach lib $::env(KNN_LIBS) {
  read_liberty $lib
}
progress "reading $::env(KNN_PART_NETLIST)"
read_verilog $::env(KNN_PART_NETLIST)
progress "reading $::env(KNN_TOP_NETLIST)"
read_verilog $::env(KNN_TOP_NETLIST)
link_design knn_top

# Make sure every partition is linked as a netlist, not a black box
foreach part $partitions {
  set cell [get_cells -quiet $part]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "knn_part"} {
    lappend failures "$part is not an instance of knn_part"
  } elseif {[llength [get_cells -quiet $part/*]] == 0} {
    lappend failures "$part is linked as a black box"
  }
}
if {[llength $failures]} {
  error [join $failures "; "]
}
progress "linked knn_top with [llength $partitions] partition netlists"

# Read the top's parasitics, then each partition's at its instance
progress "reading $::env(KNN_TOP_SPEF)"
read_spef $::env(KNN_TOP_SPEF)
foreach part $partitions {
  progress "reading $::env(KNN_PART_SPEF) at $part"
  read_spef -path $part $::env(KNN_PART_SPEF)
}

# Check that every driven net is annotated. A partially annotated driver is
# followed by its unannotated loads, indented by two spaces.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set out [open $report_dir/annotation.rpt w]
puts $out $annotation
close $out
set section ""
set counts {}
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> found]} {
    set section unannotated
    dict set counts unannotated $found
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> found]} {
    set section partial
    dict set counts partial $found
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    lappend $section $name
  } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    error "unparsed annotation report line: $line"
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
  error "the annotation report has no driver counts"
}
if {[dict get $counts unannotated] != [llength $unannotated] || [dict get $counts partial] != [llength $partial]} {
  error "the annotation report lists a different number of drivers than it counts"
}

# Count the drivers of nets without loads apart, because they carry no
# timing. Stop at the fifth driver with a load, since the session fails then.
set unloaded 0
set missing {}
foreach name $unannotated {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "unannotated driver $name is not a pin of the design"
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_top_level_port] ? [get_property $other direction] eq "output" : [$other is_leaf] && [$other is_load]} {
      incr loads
    }
  }
  $connected finish
  if {$loads == 0} {
    incr unloaded
  } elseif {[llength [lappend missing $name]] == 5} {
    break
  }
}
if {[llength $missing] || [llength $partial]} {
  error "[llength $unannotated] unannotated drivers ([llength $missing] or more with loads) and [llength $partial] partially annotated drivers, first [lrange [concat $missing $partial] 0 4]"
}
figure annotation.unannotated [llength $missing]
figure annotation.partial [llength $partial]
figure annotation.unloaded $unloaded

# Read the mode's constraints with the tree built, then the SRAM derates
set ::clock_tree_built 1
progress "reading $::env(KNN_SDC)"
read_sdc $::env(KNN_SDC)
progress "reading $::env(KNN_FLAT_SDC)"
read_sdc $::env(KNN_FLAT_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics again, because a port load set after them is timed
# without them until they are read once more
read_spef $::env(KNN_TOP_SPEF)
foreach part $partitions {
  read_spef -path $part $::env(KNN_PART_SPEF)
}

} message]} {
  fail $message
}

# Find the partition of a pin from the hierarchy, or top
proc level {pin} {
  if {[$pin is_top_level_port]} {
    return top
  }
  set instance [$pin instance]
  while {[set parent [$instance parent]] ne [sta::top_instance]} {
    set instance $parent
  }
  set name [get_name $instance]
  if {![$instance is_leaf] && $name in $::partitions} {
    return $name
  }
  return top
}

proc on_sram {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [expr {[get_name [[$pin instance] cell]] eq "fakeram_256x64"}]
}

# Classify a path by its start and end
proc path_class {start end} {
  set from [level $start]
  set to [level $end]
  if {$from eq "top" && $to eq "top"} {
    return top
  } elseif {$from eq "top"} {
    return top_to_partition
  } elseif {$to eq "top"} {
    return partition_to_top
  } elseif {$from ne $to} {
    return between_partitions
  } elseif {[on_sram $start] || [on_sram $end]} {
    return partition_sram
  }
  return partition
}

set classes {partition partition_sram partition_to_top top_to_partition top between_partitions}

if {[catch {

# Sort the worst path of every endpoint into its class
foreach check $checks {
  set delay [dict get {setup max hold min} $check]
  progress "finding $check paths"
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1]
  progress "[llength $ends] $check endpoints"
  if {[llength $ends] == 0} {
    lappend failures "no $check endpoints"
  }
  foreach class $classes {
    set worst($class) ""
    set tns($class) 0.0
    set failing($class) 0
    set endpoints($class) 0
  }
  foreach end $ends {
    set start [get_property $end startpoint]
    set class [path_class $start [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      error "unparsed slack '$slack' at [get_full_name [get_property $end endpoint]]"
    }
    incr endpoints($class)
    if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
      set worst($class) [list $slack $end]
    }
    if {$slack < 0} {
      set tns($class) [expr {$tns($class) + $slack}]
      incr failing($class)
    }
  }

  # Report the figures and the worst path of each class
  set worst_ends {}
  foreach class $classes {
    figure $check.$class.endpoints $endpoints($class)
    if {$endpoints($class) == 0} {
      figure $check.$class.wns_ps none
      continue
    }
    lassign $worst($class) slack end
    figure $check.$class.wns_ps [format %.2f $slack]
    figure $check.$class.tns_ps [format %.2f $tns($class)]
    figure $check.$class.failing $failing($class)
    if {$slack < 0} {
      lappend failures "$check $class [format %.2f $slack] ps"
    }
    lappend worst_ends $class $end
  }
  sta::set_report_path_format full_clock_expanded
  close [open $report_dir/$check.rpt w]
  foreach {class end} $worst_ends {
    set paths [open $report_dir/$check.rpt a]
    puts $paths "Worst $check path, class $class"
    close $paths
    sta::redirect_file_append_begin $report_dir/$check.rpt
    sta::report_path_ends [list $end]
    sta::redirect_file_end
  }
}

# Measure the insertion delay as the latest arrival of each clock's rising
# edge at every register clock pin
set clock_names {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend clock_names $name
  set rise_time($name) [sta::time_sta_ui [$clock time rise]]
  foreach group [concat top $partitions sram] {
    set latencies($name,$group) {}
  }
}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set late [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ni $clock_names} {
      continue
    }
    set arrival [expr {[sta::time_sta_ui [$path arrival]] - $rise_time($name)}]
    if {![dict exists $late $name] || $arrival > [dict get $late $name]} {
      dict set late $name $arrival
    }
  }
  $paths finish
  if {[dict size $late] == 0} {
    incr unclocked
    continue
  }
  set group [expr {[on_sram $pin] ? "sram" : [level $pin]}]
  dict for {name arrival} $late {
    lappend latencies($name,$group) $arrival
  }
}
figure clock.unclocked_registers $unclocked

# Report the spread in each group and the offset between the levels
foreach name $clock_names {
  set all_partitions {}
  foreach part $partitions {
    set all_partitions [concat $all_partitions $latencies($name,$part)]
  }
  set latencies($name,partitions) $all_partitions
  set latencies($name,both) [concat $latencies($name,top) $all_partitions]
  foreach group [concat top $partitions partitions sram both] {
    set values $latencies($name,$group)
    figure clock.$name.$group.registers [llength $values]
    if {[llength $values] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean($group) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    figure clock.$name.$group.insertion_min_ps [format %.2f $low]
    figure clock.$name.$group.insertion_mean_ps [format %.2f $mean($group)]
    figure clock.$name.$group.insertion_max_ps [format %.2f $high]
    figure clock.$name.$group.skew_ps [format %.2f [expr {$high - $low}]]
  }
  if {[llength $latencies($name,top)] && [llength $all_partitions]} {
    figure clock.$name.levels.mean_offset_ps [format %.2f [expr {$mean(partitions) - $mean(top)}]]
  }
}

} message]} {
  fail $message
}

if {[llength $failures]} {
  set more [expr {[llength $failures] > 4 ? "; and [expr {[llength $failures] - 4}] more" : ""}]
  fail "[join [lrange $failures 0 3] {; }]$more"
}
close $figures
puts "flat_timing: PASS $mode $corner"
