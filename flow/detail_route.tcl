source flow/setup.tcl
read_views {slow fast}
read_db $build/7_groute.odb
read_constraints_propagated -global_routing
route_layers

# DETAILED ROUTE
lassign $kit(signal_layers,$level) bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build/8_route.drc.rpt -droute_time_limit $flow(route_time_limit)
check_routed_wiring

# The database is written before extraction, which drops the router's patches.
save_stage 8_route

# REPORTS
# Markers that the route leaves are the ECO stage's, so a fault of the
# layout does not stop the reports here.
extract_routed -allow_connection_faults
report_insertion $build/8_route.clock.txt
report_slacks $build/8_route.slack.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/8_route.paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $build/8_route.hold_paths.txt
