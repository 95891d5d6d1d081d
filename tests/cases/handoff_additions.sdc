# tiny, func: lines for the hand-off SDC alone, written for tests/test_handoff.py

# Clock gate
# The off gate's clock network would reach the registers.
set_disable_timing -from CLK -to GCLK [get_cells u_gate.u_cell]
# test_clk is unused in this mode.
set_case_analysis 0 [get_ports test_clk]

# Reset
# rst_n is released through a synchronizer.
set_input_delay 0.0 -clock core [get_ports rst_n]
