source flow/setup.tcl
read_views
read_db $build/9_eco.odb

# FILL
filler_placement $kit(fill_cells)
global_connect
check_placement
save_stage 10_final

# GDS
# The SRAM has no layout in the kit, so its cell stays empty in the stream.
set cells $kit(cell_gds)
foreach name $flow(block_gds) { lappend cells $name }
stream_gds $kit(lyt) $cells {^fakeregfile.*} $build/$level.gds

# PARASITICS
read_constraints_propagated -extracted
write_spef $build/10_final.spef
