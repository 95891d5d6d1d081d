# fraser_roi, scan_shift: every scan flop runs on scan_clk

# Clocks
# clk_a and clk_b stay defined, since the mux control flops, which are not scanned, run on them.
create_clock -name clk_a -period 8.333 [get_ports clk_a]
create_clock -name clk_b -period 10.416 [get_ports clk_b]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_a]
set_clock_uncertainty -setup 0.3125 [get_clocks clk_b]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_a clk_b scan_clk}]

# Clock mux
# test_mode high puts scan_clk on the core and APB trees and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {prim_* wave_*} -filter "direction == output"]

# Port budgets
# In shift every port that scan_clk times gets 16 ns each way. scan_en is one of them. It reaches
# the scan enable of every scan flop and the test enable of every clock gate, so this mode also
# checks each flop's data input on scan_clk.
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]
set inputs [get_ports {adc* prim_ready wave_ready paddr* psel penable pwrite pwdata* scan_in* scan_en}]
set outputs [all_outputs]
set_input_delay {*}$shift -max 16.0 $inputs
set_input_delay {*}$shift -min 0.0 $inputs
set_output_delay {*}$shift -max 16.0 $outputs
set_output_delay {*}$shift -min 0.0 $outputs

# Static inputs
# The tester holds clk_sel and both resets steady while the chains shift, so the mux select and the
# reset nets carry no shift path.
set_case_analysis 0 [get_ports clk_sel]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# Clock crossings
# The mux control synchronizers pass select and on states between clk_a and clk_b.
# Each wire into a first stage is bounded to the faster period, and hold is not checked across.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_b]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_a]
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]
# scan_en also reaches the test enables of the clock mux's gates A and B, which run on clk_a and
# clk_b. Their clocks reach no register in this mode, since the test mux passes scan_clk, so the
# wire is only bounded to one shift period, and hold is not checked across.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {clk_a clk_b}]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_a clk_b}]
