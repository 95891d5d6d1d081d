# fraser_roi, func_a: additions to the hand-off SDC for a plain timer's check_setup

# Clock mux
# Case analysis stops clk_b's arrivals at the held-off gate B, but not its clock network.
set_disable_timing -from CLK -to GCLK [get_cells u_clk_ctrl.u_gate_b.u_cell]
# scan_clk reaches only the test side of the clock muxes, so it is unused in this mode.
set_case_analysis 0 [get_ports scan_clk]

# Resets
# rst_n is released through synchronizers, which sign-off's crossing check covers.
set_input_delay 0.0 -clock clk_a [get_ports rst_n]
# presetn is released through the APB synchronizer, which sign-off's crossing check covers.
set_input_delay 0.0 -clock pclk [get_ports presetn]
