# Partition clock tree setup
set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off core_clk before the tree is built. The tree
# builder would put the ten macros on a macro tree of their own and clock
# them well ahead of the read registers, which costs the search step its
# margin. They go back onto the register tree once it is built.
set ::knn_sram_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin == "NULL" || [$pin getNet] == "NULL" } {
    utl::error FLW 141 "SRAM [$inst getName] has no clock net."
  }
  lappend ::knn_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::knn_sram_clocks] SRAM clock pins held off the tree"
