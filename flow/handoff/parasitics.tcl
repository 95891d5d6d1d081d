# Nominal extraction of one level's final layout, which the hand-off SPEF of each corner scales

source [file join [file dirname [info script]] setup.tcl]
read_kit {} $block_lefs
read_def $build/$level/final.def

# The cut resistances stay the technology LEF's (Cont 22 ohms, Via1 to Via4 20, TopVia1 4,
# TopVia2 2.2), as at sign-off. The platform's setRC.tcl gives them a tenth of that, so it is not
# sourced here.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $work/nominal.spef
