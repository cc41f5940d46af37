source flow/setup.tcl
read_views {slow fast}
read_db $build/6_cts.odb
read_constraints_propagated
block_noise_repair
route_layers

# GLOBAL ROUTE
foreach {layers adjustment} $flow(route_adjustments) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose -congestion_report_file $build/7_groute.congestion.rpt

# PORT BRANCHES ON GLOBAL ROUTES
# The layers that the router gives a long clock branch move its arrival
# against the tree stage's estimate on placement, which takes every clock
# wire on M5. The global routes' layers come within a few picoseconds of
# extraction, so each branch of flow(routed_branch_leads) is aimed again
# here, ahead of the repairs, and its new delay buffers are legalized and
# routed.
if {[info exists flow(routed_branch_leads)]} {
    source flow/clock_procs.tcl
    global_route -start_incremental
    foreach {group ports lead} $flow(port_branches) {
        if {![dict exists $flow(routed_branch_leads) $group]} continue
        reaim_branch $group $ports [dict get $flow(routed_branch_leads) $group]
    }
    detailed_placement -max_displacement $flow(max_displacement)
    global_route -end_incremental -congestion_report_file $build/7_groute.congestion.rpt
    # The budgets' reference follows the branch.
    read_sdc constraints/$level/func.sdc
    estimate_parasitics -global_routing
    report_port_clocks $build/7_groute.port_clocks.txt
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design -slew_margin $flow(slew_margin)
repair_held_inputs
repair_setup $flow(setup_margin) [expr {[info exists flow(groute_few_cells)] && $flow(groute_few_cells)}]
repair_hold $flow(hold_margin)
detailed_placement -max_displacement $flow(max_displacement)
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/7_groute.congestion.rpt

# REPORTS
estimate_parasitics -global_routing
report_insertion $build/7_groute.clock.txt
report_slacks $build/7_groute.slack.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/7_groute.paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $build/7_groute.hold_paths.txt
report_design_area > $build/7_groute.area.txt
check_slvt_share

save_stage 7_groute
