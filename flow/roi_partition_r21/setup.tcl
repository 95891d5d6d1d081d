# roi_partition_r21: release 2.1's settings, read after release 2.0's

source [file join $flow_dir roi_partition_lp setup.tcl]

set level roi_partition_r21
set netlist $build/$level/synth.v
set constraints_folder constraints/$level
set sdc $constraints_folder/func_a.sdc

# A layout repeats only at a fixed thread count, and release 2.1 is laid out with six.
set_thread_count 6

# Grid
# Metal5 straps east-west over the whole block, 1.2 um wide so that they stay under the two-cut
# width of Metal5 (1.4 um), and 37.8 um apart for each net, half the TopMetal1 pitch. The pair
# takes about 9% of the Metal5 tracks. Each strap meets its rail every 9.6 um (20 tracks).
# The first VSS strap lies four rows above the core's edge and the VDD strap half a pitch (five
# rows) above it, so that each lies on a rail of its own net. Every strap outside the SRAMs then
# keeps at least 8 um from their edges, since along an edge the joins' Metal2 would come within
# spacing of the macro.
set logic_strap_width 1.2
set logic_strap_pitch 37.8
set logic_strap_offset 15.12
set logic_strap_joins 9.6
