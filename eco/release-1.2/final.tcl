source flow/setup.tcl
set build build/eco
read_views
read_db $build/9_eco.odb

# FILL
# Fillers went only where new cells needed room; the gaps that the ECO left
# are filled again.
filler_placement $kit(fill_cells)
global_connect
check_placement
save_stage 10_final

# GDS
set cells $kit(cell_gds)
foreach name $flow(block_gds) { lappend cells $name }
stream_gds $kit(lyt) $cells {^fakeregfile.*} $build/$level.gds

# PARASITICS
read_constraints_propagated -extracted
write_spef $build/10_final.spef
