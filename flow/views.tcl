source flow/setup.tcl
set corner $::env(CORNER)
read_views $corner
read_db $build/10_final.odb

# The abstract and timing views of the slice come from its routed layout,
# with the constraints as the top sees the slice and one corner a session.
# The SDC leaves out its drivers here, which the model would count into
# every arc.
set slice_views 1
read_constraints_propagated -extracted
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $build/$level.lef }
