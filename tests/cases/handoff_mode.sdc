# tiny, func: one clock and its port budgets

create_clock -name core -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core]

# Port budgets
source /opt/signoff/sdc.tcl
set edge [at_mean_arrival core]
set data_in [get_ports {in*}]

set_input_delay {*}$edge -max 4.0 $data_in
set_input_delay {*}$edge -min 0.0 $data_in
set_output_delay {*}$edge -max 3.5 [get_ports out]
set_output_delay {*}$edge -min 0.5 [get_ports out]
# A fixed delay on another clock stays as written.
set_input_delay 0.0 -clock core [get_ports sel]
