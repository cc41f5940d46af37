source flow/setup.tcl
set corner $::env(CORNER)
set work $::env(HANDOFF)/work/$level

# The top reads the slices' hand-off views, which carry their routed wires.
set flow(block_libs) [string map [list build/ $::env(HANDOFF)/] $flow(block_libs)]
read_views $corner
read_db $build/10_final.odb

# CONSTRAINTS AND PARASITICS
# The SDC copy has no set_driving_cell, which the model would count into
# every arc. The hand-off SPEF is read, since extraction in this session
# would leave the timer without wires, and the SDC again once it is in, for
# the port budgets that count from the registers' mean clock arrival.
set slice_views 1
read_sdc $work/views/func.sdc
read_spef $::env(HANDOFF)/$level/$level.spef
set ::clock_tree_built 1
read_sdc $work/views/func.sdc

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $work/${level}_$corner.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $work/$level.lef }
