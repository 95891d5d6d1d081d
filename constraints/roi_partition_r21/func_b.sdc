# roi_partition, func_b: clk carries clk_b

create_clock -name clk -period 10.416 [get_ports clk]
set_clock_uncertainty -setup 0.3125 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test inputs
# test_mode low selects the functional reset path and clock gate behaviour.
set_case_analysis 0 [get_ports test_mode]
# scan_en low puts every scan flop on its functional data input.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# Every output leaves a flop and every input enters one, so a boundary path is flop, wire and buffers
# on each side, and flop. We give each side half of the period less setup uncertainty:
# (10.416 - 0.3125) / 2 = 5.05 ns. The ADC inputs come from the top's ports, whose budget is 4.2 ns,
# plus 0.5 ns for the top's port buffer and the short wire up to the partition's south edge.
source /opt/signoff/sdc.tcl
set edge [at_mean_arrival clk]
set adc_inputs [get_ports {adc_data* adc_valid adc_sof}]
set top_inputs [get_ports {rst_n cfg_* period_* prim_ready desc_channel* desc_start* desc_words* desc_valid wave_ready scan_in*}]
set top_outputs [get_ports {hit_* prim_data* prim_valid desc_ready wave_data* wave_last wave_valid stat_* scan_out*}]

# ADC group
set_input_delay {*}$edge -max 4.7 $adc_inputs
set_input_delay {*}$edge -min 0.0 $adc_inputs

# Top interfaces: configuration, period count, streams, status, scan chains
set_input_delay {*}$edge -max 5.05 $top_inputs
set_input_delay {*}$edge -min 0.0 $top_inputs
set_output_delay {*}$edge -max 5.05 $top_outputs
set_output_delay {*}$edge -min 0.0 $top_outputs

