# roi_partition power grid

source [file join [file dirname [info script]] setup.tcl]
open_stage $level floorplan $sdc

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails join the TopMetal1 straps, which are the block's supply pins, through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch -offset $strap_top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps over the logic
# Each strap lies on a rail of its own net, so that the rail's stacked vias to TopMetal1 do not
# cross a strap of the other net. A via along the whole overlap would wall off Metal2 to Metal4
# under every strap, so the strap meets its rail through single-cut stacks at logic_strap_joins.
if {$logic_strap_width > 0} {
    add_pdn_stripe -grid core -layer Metal5 -width $logic_strap_width -pitch $logic_strap_pitch \
        -offset [expr {$logic_strap_offset - $logic_strap_width / 2}]
    set joins [list Metal2 $logic_strap_joins Metal3 $logic_strap_joins Metal4 $logic_strap_joins]
    add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts $joins -ongrid {Metal2 Metal3 Metal4}
    add_pdn_connect -grid core -layers {Metal5 TopMetal1}
}

# SRAM supply pins
# VDD!, VDDARRAY! and VSS! run north-south on Metal4. Metal5 straps east-west cross them and
# reach up to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $level pdn
