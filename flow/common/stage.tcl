# Stage entry and exit: each stage starts from the DEF of the one before and saves its own

proc open_stage {level previous sdc {block_lefs {}} {block_libs {}} {corner slow}} {
    global build
    read_kit $corner $block_lefs $block_libs
    read_def $build/$level/$previous.def
    read_sdc $sdc
}

proc save_stage {level stage} {
    global build
    file mkdir $build/$level
    write_def $build/$level/$stage.def
}
