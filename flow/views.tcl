source flow/setup.tcl
set corner $::env(CORNER)
read_views $corner
read_db $build/5_dplace.odb

# The first abstract and timing views of the slice come from its placement,
# with the constraints as the top sees the slice, one corner a session.
set slice_views 1
read_constraints
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $build/$level.lef }
