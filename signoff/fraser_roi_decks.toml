# The top's DRC with the kit's extra rules and the partitions read inside, as a run of its own
# beside the whole sign-off, which leaves the extra rules out at this size and takes each
# partition as a black box on the partition's own passing run. Run it with --only drc, from a
# checkout whose build folder holds no sign-off run of the partition.
include = "signoff/fraser_roi.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "$build/fraser_roi/synth.v"
def = "$build/fraser_roi/final.def"
gds = "$build/fraser_roi/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "roi_partition"
lef = "$build/roi_partition/roi_partition.lef"
gds = "$build/roi_partition/final.gds"
lib = { slow = "$build/roi_partition/roi_partition_slow.lib", typical = "$build/roi_partition/roi_partition_typ.lib", fast = "$build/roi_partition/roi_partition_fast.lib" }

[[mode]]
name = "func_a"
sdc = ["constraints/fraser_roi/func_a.sdc"]

[vars]
build = "build"
