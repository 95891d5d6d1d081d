# fraser-roi partition, 128 MHz grade: mode A at 7.8125 ns, all else as the 120 MHz partition.
# One 32-channel ADC group, hardened once and placed four times.
kind = "block"
kit = "ihp-sg13g2"

# Planned size 16,000 cells; the bar is twice that, since synthesis settings alone move the count by half.
cells = 32000

[limits]
# The 3% static-drop budget per rail is shared: 2.0% inside the partition, 1.0% in the top's grid.
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The partition has one clock port, clk, which carries clk_a, clk_b or scan_clk from the top's tree.
# Setup uncertainty is 3% of each period (0.234375 ns at 7.8125 ns); hold uncertainty is
# 50 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func_a"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.234375]

[[timing.clock]]
name = ["clk"]
modes = ["func_b"]
period_ns = 10.416
uncertainty_ns = [0.05, 0.3125]

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at RTL freeze: 1,159.7 x 1,243.6 um, from the cells and SRAMs of the first synthesis at
# 52% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 1442500
