# Flat timing additions

# SRAM derates, larger because fakeram_256x64 has a typical view only.
# The top's own SDC leaves these out, because the SRAMs are visible only
# when the partitions' netlists are linked into the top.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
