source flow/setup.tcl
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : $build}]
set work $::env(HANDOFF)/work/$level

# The top reads the slices' hand-off views, which carry their routed wires:
# in shift mode their shift views, whose scan pins are timed as in shift.
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
set flow(block_libs) [lmap lib $flow(block_libs) {
    string map [list build/ $::env(HANDOFF)/ _slow.lib ${suffix}_slow.lib] $lib
}]
read_views $corner
read_db $source/10_final.odb

# CONSTRAINTS AND PARASITICS
# The SDC copy has no set_driving_cell, which the model would count into
# every arc. The hand-off SPEF is read, since extraction in this session
# would leave the timer without wires, and the SDC again once it is in, for
# the port budgets that count from the registers' mean clock arrival.
set slice_views 1
read_sdc $work/views/$mode.sdc
read_spef $::env(HANDOFF)/$level/$level.spef
set ::clock_tree_built 1
read_sdc $work/views/$mode.sdc

# VIEWS
# Functional views keep the names LEVEL_CORNER; a mode's views are named
# LEVEL_MODE_CORNER, library and file, with the same cell LEVEL.
set name ${level}${suffix}_$corner
write_timing_model -library_name $name -cell_name $level $work/$name.lib
if {$mode eq "func" && $corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $work/$level.lef }
