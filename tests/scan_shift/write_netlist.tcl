# Netlist for the shift simulation
read_db $::env(KNN_DB)
write_verilog $::env(KNN_NETLIST)
puts "write_netlist: $::env(KNN_NETLIST) from $::env(KNN_DB)"
