# Macro-to-BIST map

set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
set fail_register [expr {[info exists ::env(KNN_FAIL_REGISTER)] ? $::env(KNN_FAIL_REGISTER) : {^u_regs/fail\[(\d+)\]}}]
set failures {}

proc fail {message} {
  puts "bist_map: FAIL $message"
  exit 1
}

# Check the inputs
foreach name {KNN_TOP_NETLIST KNN_PART_NETLIST KNN_MAP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {KNN_TOP_NETLIST KNN_PART_NETLIST} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "missing or empty $name $::env($name)"
  }
}
foreach lib $::env(KNN_LIBS) {
  if {![file isfile $lib]} {
    fail "missing library $lib"
  }
}

# List the pins that carry data into a cell: every input of a gate and the
# data input of a register. Leave out scan inputs, because scan_en is 0
# whenever the BIST runs and following them would pull in the whole chain.
proc data_pins {cell} {
  global cell_pins
  set name [$cell name]
  if {[info exists cell_pins($name)]} {
    return $cell_pins($name)
  }
  set sequential 0
  set checked {}
  foreach arcs [$cell timing_arc_sets] {
    set role [$arcs role]
    if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
      set sequential 1
    } elseif {$role eq "setup"} {
      lappend checked [[$arcs to] name]
    }
  }
  set pins {}
  if {$sequential} {
    foreach pin [lsort -unique $checked] {
      if {$pin ni {SI SE}} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      error "sequential cell $name has no data input"
    }
  } else {
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[get_property $port direction] eq "input"} {
        lappend pins [$port name]
      }
    }
    $ports finish
  }
  set cell_pins($name) $pins
  return $pins
}

# Trace the fan-in of a pin back through registers. It stops at SRAM read
# data, at partition outputs, at input ports and at instances whose names
# match the stop pattern, and returns the SRAM instances, partition pins and
# stopping instances that it reached.
proc trace_cone {start {stop_pattern ""}} {
  set work [list $start]
  set seen [dict create]
  set srams {}
  set boundary {}
  set stopped {}
  while {[llength $work]} {
    set pin [lindex $work end]
    set work [lreplace $work end end]
    set drivers {}
    set stop 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_hierarchical]} {
        if {[regexp {^u_part[0-7]$} [get_full_name [$other instance]]] && [get_property $other direction] eq "output"} {
          lappend boundary [get_full_name $other]
          set stop 1
        }
      } elseif {![$other is_top_level_port] && [$other is_driver]} {
        lappend drivers $other
      }
    }
    $connected finish
    if {$stop} {
      continue
    }
    foreach driver $drivers {
      set instance [$driver instance]
      set name [get_full_name $instance]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set cell [$instance liberty_cell]
      if {$cell eq "NULL"} {
        error "instance $name has no Liberty cell"
      }
      if {[$cell name] eq "fakeram_256x64"} {
        lappend srams $name
        continue
      }
      if {$stop_pattern ne "" && [regexp $stop_pattern $name]} {
        lappend stopped $name
        continue
      }
      foreach port [data_pins $cell] {
        set next [$instance find_pin $port]
        if {$next ne "NULL"} {
          lappend work $next
        }
      }
    }
  }
  return [list [lsort -unique $srams] [lsort -unique $boundary] [dict size $seen] [lsort -unique $stopped]]
}

if {[catch {

# Read the libraries and the partition
foreach lib $::env(KNN_LIBS) {
  read_liberty $lib
}
puts "bist_map: reading $::env(KNN_PART_NETLIST)"
read_verilog $::env(KNN_PART_NETLIST)
link_design knn_part

# Find the ten ring SRAMs of the partition
set ring_sram {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] {
  set name [get_full_name $cell]
  if {![regexp {^g_ring\[(\d+)\]\.u_ring_ram/u_sram$} $name -> ring]} {
    error "SRAM $name is not a ring SRAM"
  }
  dict set ring_sram $ring $name
}
if {[lsort -integer [dict keys $ring_sram]] ne {0 1 2 3 4 5 6 7 8 9}} {
  error "the partition holds SRAMs of rings [lsort -integer [dict keys $ring_sram]], not 0 to 9"
}
puts "bist_map: knn_part holds the ten ring SRAMs"

# Check that each fail output sees the read data of its own ring alone
for {set ring 0} {$ring < 10} {incr ring} {
  set pin [sta::find_pin "mbist_fail\[$ring\]"]
  if {$pin eq "NULL"} {
    error "knn_part has no output mbist_fail\[$ring\]"
  }
  lassign [trace_cone $pin] srams boundary size
  set expected [dict get $ring_sram $ring]
  if {$srams eq [list $expected]} {
    puts "bist_map: PASS mbist_fail\[$ring\] reaches $expected alone ($size cells in the cone)"
    set part_result($ring) ok
  } else {
    puts "bist_map: FAIL mbist_fail\[$ring\] reaches [expr {[llength $srams] ? [join $srams {, }] : {no SRAM}}], expected $expected"
    lappend failures "mbist_fail\[$ring\]"
    set part_result($ring) wrong
  }
}

# Link the top with the partition netlist in every instance. Linking
# releases the netlists read before, so both are read again.
puts "bist_map: reading $::env(KNN_PART_NETLIST) and $::env(KNN_TOP_NETLIST)"
read_verilog $::env(KNN_PART_NETLIST)
read_verilog $::env(KNN_TOP_NETLIST)
link_design knn_top
foreach part $partitions {
  set cell [get_cells -quiet $part]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "knn_part" || [llength [get_cells -quiet $part/*]] == 0} {
    error "$part is not linked as a knn_part netlist"
  }
}

# Find the fail register bit of every macro
set registers {}
set stack [list [sta::top_instance]]
while {[llength $stack]} {
  set parent [lindex $stack end]
  set stack [lreplace $stack end end]
  set children [$parent child_iterator]
  while {[$children has_next]} {
    set child [$children next]
    set name [get_full_name $child]
    if {[regexp {^u_part[0-7]$} $name]} {
      continue
    }
    if {![$child is_leaf]} {
      lappend stack $child
    } elseif {[regexp $fail_register $name -> macro]} {
      if {[dict exists $registers $macro]} {
        error "two registers for fail bit $macro: [dict get $registers $macro] and $name"
      }
      dict set registers $macro $child
    }
  }
  $children finish
}
set found [lsort -integer [dict keys $registers]]
if {[llength $found] != 80 || [lindex $found 0] != 0 || [lindex $found end] != 79} {
  error "found [llength $found] fail register bits matching $fail_register, not 0 to 79"
}
puts "bist_map: knn_top holds the 80 fail register bits"

# Check that each bus read data bit sees the fail bits of its own lane alone
for {set bit 0} {$bit < 32} {incr bit} {
  set pin [sta::find_pin "hrdata\[$bit\]"]
  if {$pin eq "NULL"} {
    error "knn_top has no output hrdata\[$bit\]"
  }
  lassign [trace_cone $pin $fail_register] srams boundary size stopped
  set reached {}
  foreach name $stopped {
    regexp $fail_register $name -> macro
    lappend reached $macro
  }
  set reached [lsort -integer -unique $reached]
  set expected {}
  for {set macro $bit} {$macro < 80} {incr macro 32} {
    lappend expected $macro
  }

  # Expect every fail bit on bit 2, where STATUS.BIST_FAIL reads their OR
  if {$bit == 2} {
    set expected {}
    for {set macro 0} {$macro < 80} {incr macro} {
      lappend expected $macro
    }
  }
  if {$reached eq $expected} {
    set lane_result($bit) ok
    puts "bist_map: PASS hrdata\[$bit\] reads the fail bits of [expr {$bit == 2 ? {every macro (STATUS.BIST_FAIL)} : "macros [join $expected {, }] alone"}]"
  } else {
    set lane_result($bit) wrong
    puts "bist_map: FAIL hrdata\[$bit\] reads the fail bits of macros [expr {[llength $reached] ? [join $reached {, }] : {none}}], expected [join $expected {, }]"
    lappend failures "hrdata\[$bit\]"
  }
}

# Check that each register bit sees the fail pin of its own macro alone
set map [open $::env(KNN_MAP) w]
puts $map "# Macro-to-BIST map of Dimity-KNN, written by flow/scripts/bist_map.tcl (make bist-map)"
puts $map "# from $::env(KNN_TOP_NETLIST) and $::env(KNN_PART_NETLIST)"
puts $map "macro,instance,partition,ring,row,register,address,bit,fail_pin,checked"
for {set macro 0} {$macro < 80} {incr macro} {
  set part [expr {$macro / 10}]
  set ring [expr {$macro % 10}]
  set register [dict get $registers $macro]
  set data [$register find_pin D]
  if {$data eq "NULL"} {
    error "fail register [get_full_name $register] has no D pin"
  }
  lassign [trace_cone $data] srams boundary size
  set reached {}
  foreach pin $boundary {
    if {[regexp {/mbist_fail\[\d+\]$} $pin]} {
      lappend reached $pin
    }
  }
  set expected "u_part$part/mbist_fail\[$ring\]"
  if {$reached eq [list $expected]} {
    set top_result ok
    puts "bist_map: PASS macro $macro register [get_full_name $register] reaches $expected alone ($size cells in the cone)"
  } else {
    set top_result wrong
    puts "bist_map: FAIL macro $macro register [get_full_name $register] reaches [expr {[llength $reached] ? [join $reached {, }] : {no fail pin}}], expected $expected"
    lappend failures "macro $macro"
  }

  # Give the register and bit as the register map does
  set word [expr {$macro / 32}]
  set bit [expr {$macro % 32}]
  set address [format 0x%03X [expr {0x020 + 4 * $word}]]
  if {$ring == 0} {
    set row [expr {$part == 0 ? "none (halo)" : "[expr {8 * $part - 1}] (halo)"}]
  } elseif {$ring == 9} {
    set row [expr {$part == 7 ? "none (halo)" : "[expr {8 * $part + 8}] (halo)"}]
  } else {
    set row [expr {8 * $part + $ring - 1}]
  }
  set checked [expr {$part_result($ring) eq "ok" && $top_result eq "ok" && $lane_result($bit) eq "ok" ? "yes" : "no"}]
  puts $map "$macro,u_part$part/[dict get $ring_sram $ring],u_part$part,$ring,$row,FAIL$word,$address,$bit,$expected,$checked"
}
close $map
puts "bist_map: wrote $::env(KNN_MAP)"

} message]} {
  fail $message
}

if {[llength $failures]} {
  fail "[llength $failures] wrong: [join $failures {, }]"
}
puts "bist_map: PASS every macro reaches its own fail bit"
