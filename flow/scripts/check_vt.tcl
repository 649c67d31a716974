# SLVT share of both levels

set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
set limit [expr {[info exists ::env(KNN_SLVT_LIMIT)] ? $::env(KNN_SLVT_LIMIT) : 0.35}]
set flavors {SLVT LVT RVT}

proc fail {message} {
  puts "check_vt: FAIL $message"
  exit 1
}

# Check the inputs
foreach name {KNN_TOP_NETLIST KNN_PART_NETLIST} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "missing or empty $name"
  }
}
foreach lib $::env(KNN_LIBS) {
  if {![file isfile $lib]} {
    fail "missing library $lib"
  }
}

if {[catch {

# Link the top with the partition netlist in every instance
foreach lib $::env(KNN_LIBS) {
  read_liberty $lib
}
puts "check_vt: reading $::env(KNN_PART_NETLIST)"
read_verilog $::env(KNN_PART_NETLIST)
puts "check_vt: reading $::env(KNN_TOP_NETLIST)"
read_verilog $::env(KNN_TOP_NETLIST)
link_design knn_top
foreach part $partitions {
  set cell [get_cells -quiet $part]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "knn_part" || [llength [get_cells -quiet $part/*]] == 0} {
    error "$part is not linked as a knn_part netlist"
  }
}

# Count the leaf cells of each level by threshold voltage
foreach level [concat top $partitions] {
  foreach flavor [concat $flavors macro] {
    set count($level,$flavor) 0
  }
}
set stack [list [list [sta::top_instance] top]]
while {[llength $stack]} {
  lassign [lindex $stack end] parent level
  set stack [lreplace $stack end end]
  set children [$parent child_iterator]
  while {[$children has_next]} {
    set child [$children next]
    set name [get_full_name $child]
    if {![$child is_leaf]} {
      lappend stack [list $child [expr {$name in $partitions ? $name : $level}]]
      continue
    }
    set cell [get_name [$child cell]]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> suffix]} {
      incr count($level,[dict get {SL SLVT L LVT R RVT} $suffix])
    } elseif {$cell eq "fakeram_256x64"} {
      incr count($level,macro)
    } else {
      error "cell $cell of $name has no threshold voltage"
    }
  }
  $children finish
}

# Compare the partitions, which are copies of one netlist
foreach part [lrange $partitions 1 end] {
  foreach flavor [concat $flavors macro] {
    if {$count($part,$flavor) != $count(u_part0,$flavor)} {
      error "$part has $count($part,$flavor) $flavor cells and u_part0 $count(u_part0,$flavor)"
    }
  }
}

# Print the counts of each level and of both together
puts [format "check_vt: %-22s %8s %8s %8s %8s %8s %7s" level cells SLVT LVT RVT SRAM SLVT%]
foreach {label levels} [list "knn_top own cells" top "knn_part" u_part0 "both levels" [concat top $partitions]] {
  set total 0
  foreach flavor [concat $flavors macro] {
    set sum($flavor) 0
    foreach level $levels {
      incr sum($flavor) $count($level,$flavor)
    }
  }
  set cells [expr {$sum(SLVT) + $sum(LVT) + $sum(RVT)}]
  if {$cells == 0} {
    error "$label has no standard cells"
  }
  set share($label) [expr {double($sum(SLVT)) / $cells}]
  puts [format "check_vt: %-22s %8d %8d %8d %8d %8d %6.2f%%" $label $cells $sum(SLVT) $sum(LVT) $sum(RVT) $sum(macro) [expr {100 * $share($label)}]]
}

} message]} {
  fail $message
}

# Judge the share of standard cells, SRAMs aside
set overall $share(both\ levels)
if {$overall > $limit} {
  fail [format "SLVT share %.2f%% of both levels is over %.0f%%" [expr {100 * $overall}] [expr {100 * $limit}]]
}
puts [format "check_vt: PASS SLVT share %.2f%% of both levels, limit %.0f%%" [expr {100 * $overall}] [expr {100 * $limit}]]
