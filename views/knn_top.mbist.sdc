# knn_top memory BIST mode

# The BIST controller and engines run at speed on the functional clocks and ports, so nothing here
# differs from the functional mode in timing. The file is complete because sign-off reads one file a mode.

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Select core_clk and hclk at both clock muxes and close the reset synchronizer bypass.
set_case_analysis 0 [get_ports scan_mode]
# Hold the scan enable low, so every flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The muxes pass the functional clocks alone, so a constant keeps the unused scan_clk port out of the checks.
set_case_analysis 0 [get_ports scan_clk]

# OCV derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set bus_outside [at_mean_arrival hclk]

# Point ingress
set_input_delay {*}$core_outside -max 400 [get_ports {pt_valid pt_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {pt_valid pt_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports pt_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pt_ready]

# Queries
set_input_delay {*}$core_outside -max 450 [get_ports {qry_valid qry_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {qry_valid qry_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports qry_ready]
set_output_delay {*}$core_outside -min 0 [get_ports qry_ready]

# Results
set_input_delay {*}$core_outside -max 500 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 500 [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data[*] res_last}]

# AHB-Lite
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_outside -max 1100 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 1100 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# Core reset
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
# core_rst_n is asynchronous and enters a two-flop synchronizer. Bound its wire to one cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer resolves any hold miss of the asynchronous reset.
set_false_path -hold -from [get_ports core_rst_n]

# Scan ports
# Quiet in this mode. A fifth of the period keeps them constrained at low cost.
# The stitcher gives the bus clock's registers the top's last chain (7)
set core_scan_in {}
set core_scan_out {}
for { set chain 0 } { $chain < 40 } { incr chain } {
  if { $chain != 7 } {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core_outside -max 200 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 200 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$bus_outside -max 200 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_outside -max 200 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[7]}]

# Crossings from core_clk to hclk
# Each path ends at a two-flop synchronizer (acknowledge, core reset, the Gray-coded order count) or
# at a result register that loads at least two hclk cycles after the acknowledge launched with it.
# One core_clk period bounds it, which also keeps the skew across the Gray bits below one count step.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The synchronizers and the acknowledge handshake make the hold check meaningless here.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Crossings from hclk to core_clk
# The only path is the BIST request into its two-flop synchronizer. One core_clk period bounds it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The synchronizer makes the hold check meaningless here.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
