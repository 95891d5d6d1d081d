# roi_partition, scan_shift: clk carries scan_clk

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test inputs
# test_mode high bypasses the reset synchronizers for test.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# Each side of a boundary path gets half of the period less setup uncertainty: (40 - 1.2) / 2 = 19.4 ns.
# That also covers the top's 16 ns scan port budget plus its wire across the die.
# scan_en is timed like the other inputs, into the scan enable of every scan flop and the test
# enable of every clock gate, so this mode also checks each flop's data input on scan_clk.
source /opt/signoff/sdc.tcl
set edge [at_mean_arrival clk]
set inputs [get_ports {rst_n adc_* cfg_* period_* prim_ready desc_channel* desc_start* desc_words* desc_valid wave_ready scan_in* scan_en}]
set outputs [all_outputs]

set_input_delay {*}$edge -max 19.4 $inputs
set_input_delay {*}$edge -min 0.0 $inputs
set_output_delay {*}$edge -max 19.4 $outputs
set_output_delay {*}$edge -min 0.0 $outputs
