# fraser_roi power grid

source [file join [file dirname [info script]] setup.tcl]
open_stage $level floorplan $sdc [list $partition_lef] [list $partition_lib]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails join TopMetal1 straps through stacked vias. TopMetal2 straps run east-west over
# the whole die and are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $band_strap_width -pitch $band_strap_pitch -offset $band_strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -pitch $tm2_strap_pitch -offset $tm2_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name partitions -macro -cells [list $partition] -grid_over_boundary -halo 0
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $level pdn
