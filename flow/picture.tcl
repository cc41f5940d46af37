set level $::env(LEVEL)
set stage $::env(STAGE)
source build/kit/kit.tcl
source flow/$level.tcl
set dir [expr {[info exists ::env(LEVEL_DIR)] ? $::env(LEVEL_DIR) : "build/$level"}]
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs) $flow(block_lefs)] { read_lef $lef }
read_def $dir/$stage.def
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 2400}] -display_option {{Rows/*} false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M5 false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    [file normalize $dir/$::env(IMAGE).png]
