# 1100 grade, 909 ps in func
# a partition draws its cells' 2.49 mW of the 1.0 GHz bank, scaled by rate, and 3.3 mW for each way
set macro_power {fakeregfile_32x46 0.00165 kpd_bank 0.0159}

# detailed route, with fillers for the LVT implant too
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# spare cells, about 2% of the standard-cell area in three lines across the
# band (doc/flow.rst)
set spare_pitch {17.0 12.5}

# The output buffers' gates take their enable from col*_tready and the
# lanes' input gates theirs from tok*_tvalid, whose budgets count from the
# band's mean arrival, while the tree clocks the gates about 180 ps ahead of
# it and the registers behind them up to 85 ps ahead. One buffer on each
# gate's clock is the planned remedy for those paths.
set late_clock_gates {
  {g_output\[*\].u_output.u_head_gate.u_icg} {g_output\[*\].u_output.u_spare_gate.u_icg}
  {g_lane\[*\].u_lane.u_input.u_head_gate.u_icg} {g_lane\[*\].u_lane.u_input.u_spare_gate.u_icg}
}
set late_gate_buffer BUFx4_ASAP7_75t_R
