# fraser-roi top, 128 MHz grade: mode A at 7.8125 ns for the 2.0 MS/s ADC bank, all else as the
# 120 MHz top. Coincidence map, descriptor queue, readout merger, APB registers and clock control,
# with the four roi_partition blocks placed in a row along the south edge.
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic 15,000 cells; the bar is twice that.
cells = 30000

[limits]
# The 3% static-drop budget per rail is shared: 1.0% in the top's grid, 2.0% inside each partition.
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# The partitions' memories, counted at this level too.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Clocks by mode. clk_a and clk_b stay defined in every mode, since the clock mux's own
# synchronizers run on them. Setup uncertainty is 3% of each period (0.234375 ns at 7.8125 ns);
# hold uncertainty is 50 ps.
[[timing.clock]]
name = ["clk_a"]
modes = ["func_a", "func_b", "scan_shift"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.234375]

[[timing.clock]]
name = ["clk_b"]
modes = ["func_a", "func_b", "scan_shift"]
period_ns = 10.416
uncertainty_ns = [0.05, 0.3125]

[[timing.clock]]
name = ["pclk"]
modes = ["func_a", "func_b"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Any other clock takes the uncertainty of its mode's sample clock.
[[timing.clock]]
name = ["*"]
modes = ["func_a"]
uncertainty_ns = [0.05, 0.234375]

[[timing.clock]]
name = ["*"]
modes = ["func_b"]
uncertainty_ns = [0.05, 0.3125]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
uncertainty_ns = [0.05, 1.2]

# Port budgets by interface and mode, counted from the mean clock arrival at the registers.
# ADC samples, south edge.
[[timing.port]]
name = ["adc*"]
modes = ["func_a"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["adc*"]
modes = ["func_b"]
input_ns = [0.0, 4.2]

# Stream ready inputs, north edge.
[[timing.port]]
name = ["prim_ready", "wave_ready"]
modes = ["func_a"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["prim_ready", "wave_ready"]
modes = ["func_b"]
input_ns = [0.0, 4.7]

# Primitive and waveform streams, north edge.
[[timing.port]]
name = ["prim_*", "wave_*"]
modes = ["func_a"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["prim_*", "wave_*"]
modes = ["func_b"]
output_ns = [0.0, 5.2]

# APB3 and interrupt, west edge, on pclk.
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan shift: scan ports, and every other port that the shift clock times, 16 ns each way.
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of the chip around the block. The stream outputs drive a longer wire north.
[[timing.port]]
name = ["prim_*", "wave_*"]
load_ff = 20

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained waveform readout, from the workload run.
[[goal]]
figure = "bench_wave_words_per_kcycle"
min = 990

# Hit end to primitive at the output, without contention, over every run that measures it.
[[goal]]
figure = "bench_max_prim_latency_cycles"
max = 11

# Outline at RTL freeze: four partitions of 1,159.7 x 1,243.6 um with 30 um channels and 20 um
# edge margins give a 4,768.8 x 1,591.4 um die, 3:1.
[[goal]]
figure = "die_area_um2"
max = 7590000
