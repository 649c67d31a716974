# Flat timing additions

# SRAM derates, larger because fakeram_256x64 has a typical view only.
# The top's own SDC leaves these out, because the SRAMs are visible only
# when the partitions' netlists are linked into the top.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
# Its setup and hold checks take 10% more (specification, The search
# step). OpenSTA applies the early factor to hold checks,
# so both factors are 1.10: 55 ps of setup and 55 ps of hold.
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
