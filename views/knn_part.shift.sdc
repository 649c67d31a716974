# knn_part scan shift mode

# scan_clk
# The top delivers scan_clk on the core_clk port in this mode.
create_clock -name scan_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 75 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold the test mode on, as the tester does for the whole of shift.
set_case_analysis 1 [get_ports scan_mode]
# Hold the scan enable high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# OCV derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# SRAM derates, larger because fakeram_256x64 has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
# Its setup and hold checks take 10% more (specification, The search
# step). OpenSTA applies the early factor to hold checks,
# so both factors are 1.10: 55 ps of setup and 55 ps of hold.
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# Port drive and load
# Timing views are written with KNN_TIMING_VIEW set and no drivers, because write_timing_model
# would add the clock driver's delay to every arc.
if {![info exists ::env(KNN_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan ports
# The top's 1000 ps at its pins plus up to 500 ps of spine wire.
set_input_delay {*}$scan_outside -max 1500 [get_ports scan_in[*]]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$scan_outside -max 1500 [get_ports scan_out[*]]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out[*]]

# Spine inputs, with their functional budgets
# The hold budgets come from the placed top's earliest pin arrivals at FF, less 50 ps of skew.
set spine_inputs [get_ports {rst_n pw_valid pw_ring[*] pw_data[*] pq_valid pq_data[*] pr_ready mbist_start}]
set_input_delay {*}$scan_outside -max 600 $spine_inputs
set_input_delay {*}$scan_outside -min -15 $spine_inputs

# Spine outputs, with their functional budgets
set spine_outputs [get_ports {pw_ready pq_ready pr_valid pr_data[*] pr_last mbist_done mbist_fail[*] order_error}]
set_output_delay {*}$scan_outside -max 700 $spine_outputs
set_output_delay {*}$scan_outside -min -60 $spine_outputs
