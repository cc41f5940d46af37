source flow/setup.tcl
read_views {slow fast}
read_db $build/7_groute.odb
read_constraints_propagated -global_routing
route_layers

# SRAM PIN ACCESS
# A via dropped onto an SRAM pin at the macro's edge leaves an M4 patch that
# breaks spacing to the SRAM's supply strip (see the ECO stage). Where the
# level sets flow(macro_pin_keepout), M5 is kept off every SRAM signal pin
# while the route runs, so that wires enter the pins on M4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set keepouts {}
if {[info exists flow(macro_pin_keepout)] && $flow(macro_pin_keepout)} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $flow(macro_master)} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set shape [odb::Rect]
                    $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    [$inst getTransform] apply $shape
                    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer M5] \
                        [expr {[$shape xMin] - round(0.1 * $dbu)}] [expr {[$shape yMin] - round(0.05 * $dbu)}] \
                        [expr {[$shape xMax] + round(0.1 * $dbu)}] [expr {[$shape yMax] + round(0.05 * $dbu)}]]
                }
            }
        }
    }
    puts "M5 kept off [llength $keepouts] SRAM pin shapes"
}

# DETAILED ROUTE
lassign $kit(signal_layers,$level) bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build/8_route.drc.rpt -droute_time_limit $flow(route_time_limit)
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }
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
