set level $::env(LEVEL)
source build/kit/kit.tcl
source flow/$level.tcl
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs) $flow(block_lefs)] { read_lef $lef }
foreach lib $kit(libs,slow) { read_liberty $lib }
read_def build/$level/10_final.def

# OpenRCX with the platform's rules, as sign-off extracts
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
# Node places let the correlation share each node's capacitance among layers.
write_spef -coordinates build/$level/10_final.rcx.spef
