set level $::env(LEVEL)
source build/kit/kit.tcl
source flow/$level.tcl
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs) $flow(block_lefs)] { read_lef $lef }
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "build/$level"}]
read_def $source/10_final.def

# PARASITICS
# OpenRCX with the platform's rules, the one set that ASAP7 has and that
# sign-off extracts with for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $::env(OUT)
