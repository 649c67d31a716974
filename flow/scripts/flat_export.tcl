# Netlist and estimated parasitics of one level

# Read the database and one corner's libraries
foreach lib $::env(KNN_LIBS) {
  read_liberty $lib
}
if {![file isfile $::env(KNN_DB)]} {
  puts "flat_export: FAIL missing database $::env(KNN_DB)"
  exit 1
}
read_db $::env(KNN_DB)
set block [ord::get_db_block]
puts "flat_export: [$block getName] from $::env(KNN_DB), [llength [$block getInsts]] instances"

# Leave out cells without signal pins, as the final netlist does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(KNN_NETLIST)
puts "flat_export: wrote $::env(KNN_NETLIST)"

# Estimate the wires from placement and write them as SPEF
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(KNN_SPEF)
puts "flat_export: wrote $::env(KNN_SPEF)"
puts "flat_export: PASS [$block getName]"
