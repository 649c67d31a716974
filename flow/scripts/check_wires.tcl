# Every signal net with two or more pins has a wire
#
# Sourced by the top's ECO stage after routing, and run alone on a database
# (KNN_DB) by make check-wires-fails. Run 021's ECO stage routed every wire
# that had a global route and left the 50 nets that its first session had
# created without any, while the router reported no violation.
proc knn_nets_without_wires { block } {
  set open {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [$net getWire] == "NULL" } {
      lappend open [$net getName]
    }
  }
  return $open
}

proc knn_check_wires { block } {
  set open [knn_nets_without_wires $block]
  if { [llength $open] > 0 } {
    puts "check_wires: FAIL [llength $open] nets without wires: [lrange $open 0 9]"
    return 0
  }
  puts "check_wires: PASS every net of two or more pins has a wire"
  return 1
}

# Alone: KNN_BREAK = N drops the wires of the first N routed signal nets
# first, so that the check is seen to fail on a bad database
if { [info exists ::env(KNN_DB)] && ![info exists ::knn_check_wires_sourced] } {
  read_db $::env(KNN_DB)
  set block [ord::get_db_block]
  if { [info exists ::env(KNN_BREAK)] && $::env(KNN_BREAK) > 0 } {
    set dropped 0
    foreach net [$block getNets] {
      if { $dropped >= $::env(KNN_BREAK) } {
        break
      }
      if { ![$net isSpecial] && [$net getWire] != "NULL" \
           && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
        odb::dbWire_destroy [$net getWire]
        incr dropped
      }
    }
    puts "check_wires: wires of $dropped nets dropped for the bad case"
  }
  if { ![knn_check_wires $block] } {
    exit 1
  }
}
