# knn_top scan shift mode

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 75 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Select scan_clk at both clock muxes and let core_rst_n bypass its synchronizer.
set_case_analysis 1 [get_ports scan_mode]
# Hold the scan enable high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The muxes pass scan_clk alone, so a constant keeps the unused core_clk port out of the checks.
set_case_analysis 0 [get_ports core_clk]
# The same holds for the unused hclk port.
set_case_analysis 0 [get_ports hclk]

# OCV derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan ports, a fifth of the period each way
set_input_delay {*}$scan_outside -max 1000 [get_ports scan_in[*]]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$scan_outside -max 1000 [get_ports scan_out[*]]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out[*]]

# Core reset, driven by the tester like a scan input
set_input_delay {*}$scan_outside -max 1000 [get_ports core_rst_n]
set_input_delay {*}$scan_outside -min 0 [get_ports core_rst_n]

# Point ingress, with its functional budget
set_input_delay {*}$scan_outside -max 400 [get_ports {pt_valid pt_data[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {pt_valid pt_data[*]}]
set_output_delay {*}$scan_outside -max 400 [get_ports pt_ready]
set_output_delay {*}$scan_outside -min 0 [get_ports pt_ready]

# Queries, with their functional budget
set_input_delay {*}$scan_outside -max 450 [get_ports {qry_valid qry_data[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {qry_valid qry_data[*]}]
set_output_delay {*}$scan_outside -max 450 [get_ports qry_ready]
set_output_delay {*}$scan_outside -min 0 [get_ports qry_ready]

# Results, with their functional budget
set_input_delay {*}$scan_outside -max 500 [get_ports res_ready]
set_input_delay {*}$scan_outside -min 0 [get_ports res_ready]
set_output_delay {*}$scan_outside -max 500 [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$scan_outside -min 0 [get_ports {res_valid res_data[*] res_last}]

# AHB-Lite, with its functional budget
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$scan_outside -max 1100 $bus_inputs
set_input_delay {*}$scan_outside -min 0 $bus_inputs
set_output_delay {*}$scan_outside -max 1100 $bus_outputs
set_output_delay {*}$scan_outside -min 0 $bus_outputs
