# Abstract and supply-connected netlist of one level's final layout

source [file join [file dirname [info script]] setup.tcl]
read_kit {} $block_lefs
read_def $build/$level/final.def

write_abstract_lef -bloat_occupied_layers $handoff/$level/$level.lef
write_verilog -include_pwr_gnd $handoff/$level/$level.pg.v
