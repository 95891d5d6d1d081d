# fraser_roi, func_b: the core runs on clk_b

# Clocks
# clk_a and the A side of the clock mux stay defined, since the mux control flops run on it.
create_clock -name clk_a -period 8.333 [get_ports clk_a]
create_clock -name clk_b -period 10.416 [get_ports clk_b]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_a]
set_clock_uncertainty -setup 0.3125 [get_clocks clk_b]
set_clock_uncertainty -setup 1.2 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_a clk_b pclk}]

# Clock mux
# test_mode low puts the functional clocks on the core and APB trees.
set_case_analysis 0 [get_ports test_mode]
# scan_en low puts every scan flop on its functional data input.
set_case_analysis 0 [get_ports scan_en]
# The A side gate is held off so that the core registers see clk_b itself through gate B and the OR,
# with no generated clock on the mux output.
set_case_analysis 0 [get_pins u_clk_ctrl.u_gate_a.u_cell/GCLK]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_b]
set apb [at_mean_arrival pclk]

# ADC groups, south edge
set adc_inputs [get_ports {adc*_data* adc*_valid adc*_sof}]
set_input_delay {*}$core -max 4.2 $adc_inputs
set_input_delay {*}$core -min 0.0 $adc_inputs

# Primitive and waveform streams, north edge
set stream_outputs [get_ports {prim_* wave_*} -filter "direction == output"]
set_input_delay {*}$core -max 4.7 [get_ports {prim_ready wave_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {prim_ready wave_ready}]
set_output_delay {*}$core -max 5.2 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# Scan chains
# The chains shift only in scan_shift. Here the ports get a budget on the clock of the tree that
# their chain runs on, so that every port is timed while scan_en keeps them off the functional
# paths. Chains 0 to 18 run on the core tree and chain 19 on the APB tree.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 4.7 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 5.2 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max 16.0 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 16.0 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[19]}]

# APB3 and interrupt, west edge
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$apb -max 16.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 16.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Asynchronous inputs
# The timer starts no path at an input without a delay, so clk_sel gets a zero delay on clk_a, and the
# maximum delay below then bounds its wire into the synchronizer.
set_input_delay 0.0 -clock clk_a [get_ports clk_sel]
# clk_sel enters a two-flop synchronizer on clk_a. Its wire is bounded to one clk_a period and has no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports clk_sel]
set_false_path -hold -from [get_ports clk_sel]
# rst_n clears the core synchronizer and the mux control flops asynchronously, presetn the APB synchronizer.
# Their assertion is bounded to the fastest clock they reach, and release is timed after the synchronizers.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Clock crossings
# The mux control synchronizers pass select and on states between clk_a and clk_b.
# Each wire into a first stage is bounded to the faster period, and hold is not checked across.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_b]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_a]
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]
# Configuration and status cross between the core and pclk by request and acknowledge, with the data held
# in registers for the whole handshake. Data and synchronizer inputs are bounded to one core period.
set_max_delay 10.416 -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks pclk]
set_max_delay 10.416 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_b]
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_b]
