# Bad input for the clock script: the clock arc of one clock gate (the mapper's first) is disabled, so that the
# registers behind it get no clock arrival in any mode, as they would with a clock gate that the timer cannot pass
set_disable_timing -from CLK -to GCLK [get_cells u_mapper.u_clock_gate.u_cell]
