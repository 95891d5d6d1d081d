# The DRC of release 2.1's top with the kit's extra rules and its partitions read inside, as a run
# of its own beside the whole sign-off, like the released top's. Run it with --only drc, from a
# checkout whose build folder holds no sign-off run of the partition.
include = "signoff/fraser_roi.limits.toml"
design = "r21/fraser_roi.json"
# Its KLayout processes are held back while the release run's tops need the memory, so its tools
# get more time than the top's whole run.
patience = 8

[files]
synth = "$build/fraser_roi_r21/synth.v"
def = "$build/fraser_roi_r21/final.def"
gds = "$build/fraser_roi_r21/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "roi_partition"
lef = "$build/roi_partition_r21/roi_partition_r21.lef"
gds = "$build/roi_partition_r21/final.gds"
lib = { slow = "$build/roi_partition_r21/roi_partition_r21_slow.lib", typical = "$build/roi_partition_r21/roi_partition_r21_typ.lib", fast = "$build/roi_partition_r21/roi_partition_r21_fast.lib" }

[[mode]]
name = "func_a"
sdc = ["constraints/fraser_roi_r21/func_a.sdc"]

[vars]
build = "build"
