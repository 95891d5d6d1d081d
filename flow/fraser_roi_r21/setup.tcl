# fraser_roi_r21: release 2.1's settings, read after release 2.0's

source [file join $flow_dir fraser_roi_lp setup.tcl]

set level fraser_roi_r21
set netlist $build/$level/synth.v
set constraints_folder constraints/$level
set sdc $constraints_folder/func_a.sdc

# A layout repeats only at a fixed thread count, and release 2.1 is laid out with six.
set_thread_count 6

# Release 2.1's partition
set partition_view $build/roi_partition_r21/roi_partition_r21
set partition_lef $partition_view.lef
set partition_lib ${partition_view}_slow.lib
set partition_libs [dict create slow $partition_lib fast ${partition_view}_fast.lib]
set block_lefs [list $partition_lef]
set block_libs $partition_libs

# APB tree balance for scan shift
# The delay cells have a weak and slow output, and the APB tree's first two buffers lie about
# 300 um from the test mux, so a buffer beside the cells drives the tree. That keeps the tree's
# slew under the 0.4 ns clock-network limit at slow.
set balance_driver sg13g2_buf_8
