set_timing_derate -early 0.90 -cell_delay [get_lib_cells */INVx1_ASAP7_75t_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */INVx1_ASAP7_75t_*]
