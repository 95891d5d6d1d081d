# fraser_roi, scan_shift: additions to the hand-off SDC for a plain timer's check_setup

# Clock mux
# test_mode selects scan_clk, but clk_a and clk_b still reach the core tree's network through A0.
set_disable_timing -from A0 -to X [get_cells u_clk_ctrl.u_core_mux.u_cell]
# pclk reaches only the functional side of the APB mux, so it is unused in this mode.
set_case_analysis 0 [get_ports pclk]
