# Release 2.1: the repaired partition, judged against its locked limits
include = "signoff/roi_partition.limits.toml"
design = "r21/roi_partition.json"

[files]
synth = "$build/roi_partition_r21/synth.v"
def = "$build/roi_partition_r21/final.def"
gds = "$build/roi_partition_r21/final.gds"

# Port budgets. Every output leaves a flop and every input enters one, so a path across the edge is
# a flop, a wire with its buffers on each side, and a flop. Each side gets half of the period less
# setup uncertainty. The ADC inputs take the top's ADC port budget plus 0.5 ns for the top's port
# buffer and its short wire to the south edge.
[[timing.port]]
name = ["adc_*"]
modes = ["func_a"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["adc_*"]
modes = ["func_b"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = ["*"]
modes = ["func_a"]
input_ns = [0.0, 4.04]
output_ns = [0.0, 4.04]

[[timing.port]]
name = ["*"]
modes = ["func_b"]
input_ns = [0.0, 5.05]
output_ns = [0.0, 5.05]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 19.4]
output_ns = [0.0, 19.4]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func_a"
sdc = ["constraints/roi_partition_r21/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/roi_partition_r21/func_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/roi_partition_r21/scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["desc_start[0]", "test_mode"]
reason = "windows start on even periods, so the start's bit 0 is never read; test_mode is a port of every copy for the top's test wiring and has no function inside"

# Release 2.1's own runs at the top's ports, with the top's sources around the partition: window periods
# across COINC changes and relocks, the lock frame, the map's round timing, order errors, IRQ_STATUS
# after presetn, and a flag bank across an idle period
[[extra_bench]]
top = "repair_tb"
files = ["$build/r21/src/rtl/top/apb_regs.sv",
         "$build/r21/src/rtl/top/cfg_handshake.sv",
         "$build/r21/src/rtl/top/clk_ctrl.sv",
         "$build/r21/src/rtl/top/clock_mux.sv",
         "$build/r21/src/rtl/top/clock_or.sv",
         "$build/r21/src/rtl/top/coinc_map.sv",
         "$build/r21/src/rtl/top/desc_queue.sv",
         "$build/r21/src/rtl/top/event_counters.sv",
         "$build/r21/src/rtl/top/fraser_roi.sv",
         "$build/r21/src/rtl/top/output_stage.sv",
         "$build/r21/src/rtl/top/period_timer.sv",
         "$build/r21/src/rtl/top/readout_merger.sv",
         "$build/r21/src/rtl/top/status_handshake.sv",
         "r21/tb/repair_tb.sv"]
plusargs = ["+test=coinc_time", "+test=relock", "+test=lock_in_step", "+test=round_start", "+test=order_error",
            "+test=irq_presetn", "+test=idle_flag"]

# Release 2.1's partition against release 2.0's (make r21-reference), cycle by cycle on random inputs
# without the stray adc_sof and count steps on which the two differ by design, with late ADC
# samples, long pulses, read-back, mid-run resets and every clock gate's phase checked
[[extra_bench]]
top = "partition_compare_tb"
files = ["$build/r21/reference/*.sv", "r21/tb/partition_compare_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +verilator+rand+reset+2 +verilator+seed+12", "+seed=3"]

# The build folder, so that a trial build can be judged with -D build=FOLDER
[vars]
build = "build"

# Goals of the respin: power in the workload run, and release 1.1's margins kept above these floors
[[goal]]
figure = "power_mw"
max = 15.0

[[goal]]
figure = "setup_slack_ns"
min = 0.2

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[goal]]
figure = "bench_prim_latency_cycles"
max = 8

[[goal]]
figure = "bench_wave_words_per_kcycle"
min = 990
