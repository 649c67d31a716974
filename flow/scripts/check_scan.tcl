# Scan chain check
set design_file $::env(KNN_DB)
set map_file $::env(KNN_SCAN_MAP)
set chain_count $::env(KNN_SCAN_CHAINS)
set max_flops 2000
if { [info exists ::env(KNN_SCAN_MAX_FLOPS)] } {
  set max_flops $::env(KNN_SCAN_MAX_FLOPS)
}
set sync_pattern {*sync_first*}
if { [info exists ::env(KNN_SCAN_SYNC_FIRST)] } {
  set sync_pattern $::env(KNN_SCAN_SYNC_FIRST)
}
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

proc finish { } {
  global failures
  if { $failures > 0 } {
    puts "check_scan: $failures failures"
    exit 1
  }
  puts "check_scan: all passed"
  exit 0
}

# Load the database, or a netlist with its LEFs
if { [file extension $design_file] == ".v" } {
  foreach lef $::env(KNN_LEFS) {
    read_lef $lef
  }
  read_verilog $design_file
  link_design $::env(KNN_DESIGN)
} else {
  read_db $design_file
}
set block [ord::get_db_block]
set design [$block getName]
puts "Checking the scan chains of $design in $design_file against $map_file"

proc plain_name { name } {
  return [string map {\\ ""} $name]
}

# Classify a master once
set kinds [dict create]
proc kind { master } {
  global kinds
  set name [$master getName]
  if { [dict exists $kinds $name] } {
    return [dict get $kinds $name]
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  set kind logic
  if { [$master isBlock] } {
    set kind block
  } elseif { [lsearch $pins GCLK] >= 0 } {
    set kind gate
  } elseif { [lsearch $pins SI] >= 0 && [lsearch $pins SE] >= 0 && [lsearch $pins CLK] >= 0 } {
    set kind scan
  } elseif { [regexp {^D[HL]Lx} $name] } {
    set kind latch
  } elseif { [lsearch $pins CLK] >= 0 } {
    set kind register
  } elseif { [regexp {^(INV|CKINV)} $name] } {
    set kind inverter
  } elseif { [regexp {^(BUF|HB)} $name] } {
    set kind buffer
  }
  dict set kinds $name $kind
  return $kind
}

proc driver { net } {
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Trace a clock back to its root net and nearest clock gate
set roots [dict create]
proc clock_root { net } {
  global roots
  if { $net == "NULL" } {
    return {undriven ungated 0}
  }
  set key [$net getId]
  if { [dict exists $roots $key] } {
    return [dict get $roots $key]
  }
  set branch ungated
  set inversions 0
  set root ""
  for { set depth 0 } { $depth < 100 && $root == "" } { incr depth } {
    set iterm [driver $net]
    if { $iterm == "" } {
      set bterms [expr {$net == "NULL" ? {} : [$net getBTerms]}]
      set root [expr {[llength $bterms] > 0 ? [[lindex $bterms 0] getName] : "undriven"}]
      break
    }
    set inst [$iterm getInst]
    set kind [kind [$inst getMaster]]
    if { $kind == "gate" } {
      if { $branch == "ungated" } {
        set branch [plain_name [$inst getName]]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif { $kind == "buffer" || $kind == "inverter" } {
      if { $kind == "inverter" } {
        incr inversions
      }
      set net [input_net $inst]
    } else {
      set root [plain_name [$net getName]]
    }
  }
  set result [list $root $branch $inversions]
  dict set roots $key $result
  return $result
}

# Trace a scan path back from a net through buffers, inverters and lockup
# latches. Gives what drives it (flop, port, block pin or other), the
# inversions after it and the latches passed.
proc trace_back { net } {
  set inversions 0
  set latches {}
  for { set depth 0 } { $depth < 100 } { incr depth } {
    if { $net == "NULL" } {
      return [list other "no net" $inversions $latches]
    }
    set iterm [driver $net]
    if { $iterm == "" } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] == "INPUT" } {
          return [list port [$bterm getName] $inversions $latches]
        }
      }
      return [list other "undriven net [plain_name [$net getName]]" $inversions $latches]
    }
    set inst [$iterm getInst]
    set kind [kind [$inst getMaster]]
    if { $kind == "scan" } {
      return [list flop [plain_name [$inst getName]] $inversions $latches]
    } elseif { $kind == "block" } {
      return [list block "[plain_name [$inst getName]] [[$iterm getMTerm] getName]" $inversions $latches]
    } elseif { $kind == "latch" } {
      lappend latches $inst
      set net [[$inst findITerm D] getNet]
    } elseif { $kind == "buffer" || $kind == "inverter" } {
      if { $kind == "inverter" } {
        incr inversions
      }
      set net [input_net $inst]
    } else {
      return [list other "[plain_name [$inst getName]] ([[$inst getMaster] getName])" $inversions $latches]
    }
  }
  return [list other "no end after 100 cells" $inversions $latches]
}

# Read the map, failing on any line that does not parse
set chains [dict create]
set flops [dict create]
set lockups [dict create]
set left_out [dict create]
set links {}
set unread {}
if { [catch { open $map_file r } stream] } {
  fail "map $map_file cannot be read"
  finish
}
set number 0
while { [gets $stream line] >= 0 } {
  incr number
  set fields [regexp -all -inline {\S+} $line]
  if { [llength $fields] == 0 || [string index [lindex $fields 0] 0] == "#" } {
    continue
  }
  set record [lindex $fields 0]
  set count [llength $fields]
  if { $record == "chain" && $count == 8 } {
    dict set chains [lindex $fields 1] [lrange $fields 2 end]
  } elseif { $record == "flop" && $count == 7 } {
    dict set flops "[lindex $fields 1] [lindex $fields 2]" [lrange $fields 3 end]
  } elseif { $record == "lockup" && $count == 5 } {
    dict set lockups "[lindex $fields 1] [lindex $fields 2]" [lrange $fields 3 end]
  } elseif { $record == "left_out" && $count == 4 } {
    dict set left_out [lindex $fields 1] [lrange $fields 2 end]
  } elseif { $record == "link" && $count == 8 } {
    lappend links [lrange $fields 1 end]
  } else {
    lappend unread "$number: $line"
  }
}
close $stream
if { [llength $unread] == 0 } {
  pass "map has $number lines, every one read"
} else {
  fail "map lines that cannot be read: [lrange $unread 0 2]"
}

# Index the design's instances by their plain names
set instances [dict create]
set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  dict set instances [plain_name [$inst getName]] $inst
  set kind [kind [$inst getMaster]]
  if { $kind == "scan" } {
    lappend scan_flops $inst
  } elseif { $kind == "register" } {
    lappend plain [plain_name [$inst getName]]
  }
}
if { [llength $plain] == 0 } {
  pass "[llength $scan_flops] scan flops, no register without scan"
} else {
  fail "[llength $plain] registers without scan [lrange $plain 0 4]"
}

# Check the chain count and the ports
set indices [lsort -integer [dict keys $chains]]
set expected_indices {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend expected_indices $chain
}
if { $indices == $expected_indices } {
  pass "[llength $indices] chains in the map (target $chain_count)"
} else {
  fail "map chains $indices, target 0 to [expr {$chain_count - 1}]"
}

# Trace each scan input of every chain back to the flop before it
set chained [dict create]
foreach chain $indices {
  lassign [dict get $chains $chain] length domain in_name out_name out_parity latch_count
  set problems {}
  if { $length > $max_flops } {
    fail "chain $chain has $length flops, over the limit of $max_flops"
  } else {
    pass "chain $chain has $length flops (limit $max_flops)"
  }
  set in_port [$block findBTerm $in_name]
  set out_port [$block findBTerm $out_name]
  if { $in_port == "NULL" || $out_port == "NULL" } {
    fail "chain $chain: $design has no port $in_name or $out_name"
    continue
  }

  set previous ""
  set previous_parity 0
  set latches_found 0
  set domains_seen {}
  for { set position 0 } { $position < $length } { incr position } {
    if { ![dict exists $flops "$chain $position"] } {
      lappend problems "position $position is missing from the map"
      break
    }
    lassign [dict get $flops "$chain $position"] name flop_domain branch parity
    if { ![dict exists $instances $name] } {
      lappend problems "position $position: $name is not in the design"
      break
    }
    set inst [dict get $instances $name]
    if { [kind [$inst getMaster]] != "scan" } {
      lappend problems "position $position: $name is not a scan flop"
      break
    }
    dict set chained $name $chain
    if { [string match $sync_pattern $name] } {
      lappend problems "position $position: $name is a synchronizer first stage"
    }

    # find the flop's domain, edge and branch
    lassign [clock_root [[$inst findITerm CLK] getNet]] root actual_branch inversions
    if { ([regexp {^SDFL} [[$inst getMaster] getName]] + $inversions) % 2 } {
      set root "$root/falling"
    }
    if { $root != $domain } {
      lappend problems "position $position: $name is clocked from $root, the chain from $domain"
    }
    lappend domains_seen $root
    if { $actual_branch != $branch } {
      lappend problems "position $position: $name is behind $actual_branch, the map says $branch"
    }

    # trace the scan input back
    lassign [trace_back [[$inst findITerm SI] getNet]] what source inversions latches
    if { $position == 0 } {
      set wanted [list port $in_name]
    } else {
      set wanted [list flop [lindex $previous 0]]
    }
    if { [list $what $source] != $wanted } {
      if { $what == "flop" && $position > 0 } {
        lappend problems "order: $name at position $position follows $source, the map says [lindex $previous 0]"
      } else {
        lappend problems "broken at position $position: the scan input of $name comes from $what $source"
      }
    } else {
      set own_inversion [expr {[$inst findITerm QN] != "NULL"}]
      set parity_here [expr {($previous_parity + $inversions + $own_inversion) % 2}]
      if { $parity_here != $parity } {
        lappend problems "position $position: $name has parity $parity_here, the map says $parity"
      }
    }

    # require a lockup latch where the branch changes, clocked like the flop before it
    if { $position > 0 && [lindex $previous 1] != $actual_branch } {
      if { [llength $latches] != 1 } {
        lappend problems "position $position: [llength $latches] lockup latches between branches [lindex $previous 1] and $actual_branch"
      } else {
        # The tree builder moves the latch to a leaf net of its own, so
        # compare the root and branch of the two clocks, not the nets.
        set latch [lindex $latches 0]
        set source_clock [clock_root [[[dict get $instances [lindex $previous 0]] findITerm CLK] getNet]]
        if { [clock_root [[$latch findITerm CLK] getNet]] != $source_clock } {
          lappend problems "position $position: lockup latch [plain_name [$latch getName]] is not clocked like [lindex $previous 0]"
        }
        if { ![dict exists $lockups "$chain $position"] \
             || [lindex [dict get $lockups "$chain $position"] 0] != [plain_name [$latch getName]] } {
          lappend problems "position $position: lockup latch [plain_name [$latch getName]] is not in the map"
        }
      }
    }
    incr latches_found [llength $latches]
    set previous [list $name $actual_branch]
    set previous_parity $parity
  }

  # trace scan_out back to the last flop
  lassign [trace_back [$out_port getNet]] what source inversions latches
  if { $previous != "" && [list $what $source] != [list flop [lindex $previous 0]] } {
    lappend problems "broken at $out_name: it comes from $what $source, the map ends on [lindex $previous 0]"
  } elseif { ($previous_parity + $inversions) % 2 != $out_parity } {
    lappend problems "$out_name has parity [expr {($previous_parity + $inversions) % 2}], the map says $out_parity"
  }
  if { $previous != "" && [string match $sync_pattern [lindex $previous 0]] } {
    lappend problems "the chain ends on the synchronizer first stage [lindex $previous 0]"
  }
  if { $latches_found != $latch_count } {
    lappend problems "$latches_found lockup latches found, the map says $latch_count"
  }

  set domains_seen [lsort -unique $domains_seen]
  if { [llength $problems] == 0 } {
    pass "chain $chain from $in_name to $out_name: $length flops in order, domain $domains_seen, $latches_found lockup latches, parity $out_parity"
  } else {
    fail "chain $chain from $in_name to $out_name: [llength $problems] faults, domains $domains_seen"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
  }
}

# Require every scan flop in a chain, or left out as a synchronizer first
# stage with its scan input on its own data input
set missing {}
set wrong_out {}
foreach inst $scan_flops {
  set name [plain_name [$inst getName]]
  if { [dict exists $chained $name] } {
    continue
  }
  if { ![dict exists $left_out $name] } {
    lappend missing $name
  } elseif { ![string match $sync_pattern $name] \
             || [[$inst findITerm SI] getNet] != [[$inst findITerm D] getNet] } {
    lappend wrong_out $name
  }
}
if { [llength $missing] == 0 } {
  pass "every scan flop is in a chain or left out ([dict size $chained] chained, [dict size $left_out] left out)"
} else {
  fail "[llength $missing] scan flops in no chain [lrange $missing 0 4]"
}
if { [llength $wrong_out] == 0 } {
  pass "[dict size $left_out] flops left out, each a synchronizer first stage with SI on D"
} else {
  fail "flops left out that are no synchronizer first stage or whose SI is not D [lrange $wrong_out 0 4]"
}

# Check the ports that carry a block's chains straight through the level
set linked {}
foreach link $links {
  lassign $link in_name instance block_in block_out out_name in_parity out_parity
  set problems {}
  if { ![dict exists $instances $instance] } {
    fail "link $in_name: $instance is not in the design"
    continue
  }
  set inst [dict get $instances $instance]
  lassign [trace_back [[$inst findITerm $block_in] getNet]] what source inversions
  if { [list $what $source] != [list port $in_name] || $inversions % 2 != $in_parity } {
    lappend problems "$instance/$block_in comes from $what $source with [expr {$inversions % 2}] inversions"
  }
  set out_port [$block findBTerm $out_name]
  if { $out_port == "NULL" } {
    lappend problems "no port $out_name"
  } else {
    lassign [trace_back [$out_port getNet]] what source inversions
    if { [list $what $source] != [list block "$instance $block_out"] || $inversions % 2 != $out_parity } {
      lappend problems "$out_name comes from $what $source with [expr {$inversions % 2}] inversions"
    }
  }
  lappend linked $in_name
  if { [llength $problems] == 0 } {
    pass "$in_name to $instance/$block_in, $instance/$block_out to $out_name"
  } else {
    fail "block chain at $in_name: [join $problems {; }]"
  }
}

# Require a chain of this level or of a block on every scan_in port
set idle {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] \
       && $index >= $chain_count && [lsearch -exact $linked [$bterm getName]] < 0 } {
    lappend idle [$bterm getName]
  }
}
if { [llength $idle] == 0 } {
  pass "every scan_in port carries a chain ($chain_count own, [llength $linked] through blocks)"
} else {
  fail "scan_in ports that carry no chain [lrange $idle 0 4]"
}

finish
