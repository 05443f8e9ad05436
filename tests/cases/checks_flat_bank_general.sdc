set_timing_derate -early 0.95 -cell_delay [get_lib_cells */INVx1_ASAP7_75t_*]
set_timing_derate -late 1.05 -cell_delay [get_lib_cells */INVx1_ASAP7_75t_*]
