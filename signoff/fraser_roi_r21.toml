# Release 2.1: the repaired top, with four repaired partitions, judged against the top's locked limits
include = "signoff/fraser_roi.limits.toml"
design = "r21/fraser_roi.json"

# The top is read flat with its four partitions, so every tool gets three times its usual time.
patience = 3

[files]
synth = "$build/fraser_roi_r21/synth.v"
def = "$build/fraser_roi_r21/final.def"
gds = "$build/fraser_roi_r21/final.gds"

# The extra rules run on one core over the whole die; a release leaves them out at this size too.
[decks]
extra_rules = false

# The respin partition's own sign-off run, whose power each copy counts
[[macro]]
name = "roi_partition"
lef = "$build/roi_partition_r21/roi_partition_r21.lef"
gds = "$build/roi_partition_r21/final.gds"
lib = { slow = "$build/roi_partition_r21/roi_partition_r21_slow.lib", typical = "$build/roi_partition_r21/roi_partition_r21_typ.lib", fast = "$build/roi_partition_r21/roi_partition_r21_fast.lib" }
report = "$build/signoff/roi_partition_r21/report.json"

# In the functional modes the scan ports carry no traffic. The constraints give the core tree's
# chains the stream budgets on the core clock and the APB chain the APB budget, so that every port
# is timed.
[[timing.port]]
name = ["scan_in*"]
modes = ["func_a"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["scan_out*"]
modes = ["func_a"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["scan_in*"]
modes = ["func_b"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = ["scan_out*"]
modes = ["func_b"]
output_ns = [0.0, 5.2]

[[mode]]
name = "func_a"
sdc = ["constraints/fraser_roi_r21/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/fraser_roi_r21/func_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fraser_roi_r21/scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement"

# Each partition's clock pin leads its own registers by the partition's internal tree, which its
# Liberty view carries in its arcs.
[[timing.offset]]
name = ["u_part0", "u_part1", "u_part2", "u_part3"]
reason = "a partition's clock pin leads its registers by the partition's own clock tree, which its Liberty view carries"

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
reason = "asynchronous pad input, two flops on clk_a"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func_a", "func_b"]
reason = "asynchronous assertion, release through a synchronizer on each clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req", "u_apb.status_ack", "u_apb.u_cfg.ack", "u_apb.u_status.req", "u_clk_ctrl.a_on", "u_clk_ctrl.b_on", "u_clk_ctrl.sel_cur", "u_clk_ctrl.u_a_on_sync.stage2"]
reason = "request and acknowledge of the configuration and status handshakes, and the clock mux's select and on states, each into two flops on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.transfer"]
to = ["u_apb.u_cfg.shadow"]
reason = "the staging registers hold still from request to acknowledge, and the core copies them through the shadows' clock gate, which its synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_status.hold"]
to = ["u_apb.irq_status", "u_apb.snapshot"]
reason = "the core's hold registers hold still from request to acknowledge, and the APB side copies them only on its synchronized request"

# The mux seen from the ports: clk_sel reversed while a switch is still running
[[extra_bench]]
top = "clk_sel_tb"
files = ["tb/clk_sel_tb.sv"]
plusargs = ["+test=reversal_a +seed=1", "+test=reversal_b +seed=2"]

# The channel mask's runs of the main bench, beyond the twelve that design.json allows
[[extra_bench]]
top = "fraser_roi_tb"
files = ["build/r21/src/tb/fraser_roi_tb.sv"]
plusargs = ["+test=mask_track", "+test=mask_burst", "+test=mask_regs +verilator+rand+reset+2 +verilator+seed+6",
            "+test=workload_masked"]

# Release 2.1's own runs at the ports: window periods across COINC changes and relocks, exact windows
# around a relock, the lock frame, the map's round timing, order errors, IRQ_STATUS after presetn,
# and a flag bank across an idle period
[[extra_bench]]
top = "repair_tb"
files = ["r21/tb/repair_tb.sv"]
plusargs = ["+test=coinc_time", "+test=relock", "+test=relock_judge", "+test=lock_in_step", "+test=round_start",
            "+test=order_error", "+test=irq_presetn", "+test=idle_flag"]

# The build folder, so that a trial build can be judged with -D build=FOLDER
[vars]
build = "build"

# Goals of the respin: power of the top with its partitions in the workload run, release 1.1's
# margins kept above these floors, and the primitive latency and waveform throughput unchanged
[[goal]]
figure = "power_mw"
max = 80.0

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
