include = "signoff/fraser_roi.limits.toml"
design = "design.json"

[files]
synth = "build/fraser_roi/synth.v"
def = "build/fraser_roi/final.def"
gds = "build/fraser_roi/final.gds"

[[macro]]
name = "roi_partition"
lef = "build/roi_partition/roi_partition.lef"
gds = "build/roi_partition/final.gds"
lib = { slow = "build/roi_partition/roi_partition_slow.lib", typical = "build/roi_partition/roi_partition_typ.lib", fast = "build/roi_partition/roi_partition_fast.lib" }

# In the functional modes the scan ports carry no traffic. The constraints give them the stream
# budgets on the core clock, so that every port is timed.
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
sdc = ["constraints/fraser_roi/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/fraser_roi/func_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fraser_roi/scan_shift.sdc"]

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
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["scan_shift"]
reason = "test mode bypasses the reset synchronizers so that scan controls the resets directly"
