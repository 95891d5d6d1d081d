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

# Placement
# With release 2.1's larger map the global placer put 46 of its window-state flops and their
# select logic into the south strip, 1.2 mm from the band, and each such flop's gated clock branch
# then ran 0.88 ns of slew and 0.94 ns of skew. The strip is kept for the ADC port cells.
set strip_logic 0

# Clock tree
# The pad trees' roots stand at the west edge and the mux's gates A and B at the band's centre, so
# the root net of clk_a ran 2.1 mm to the leaf buffer beside gate A, with 0.42 ns of slew at slow at
# that buffer's input. Each root net's loads further than 1 mm away get a buffer halfway. The
# trunk's root net runs 1.19 mm to each half's buffer, and routed around the band's logic it gave
# 0.42 ns of slew at the left one, so it gets a buffer halfway to each.
set clock_repeater_nets {clknet_0_clk_a clknet_0_clk_b clk_trunk_root}

# The trunk's nets are kept from repair, which keeps the repeaters' insertion off them too. Release
# 2.1's repeaters therefore go in with each kept net opened for the insertion and kept again after.
if {[info procs repeat_kept_clock_wires] eq ""} {
    rename repeat_clock_wires repeat_kept_clock_wires
    proc repeat_clock_wires {nets reach cell} {
        set block [ord::get_db_block]
        set kept {}
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend kept $net
            }
        }
        repeat_kept_clock_wires $nets $reach $cell
        foreach net $kept { $net setDoNotTouch 1 }
    }
}

