source flow/setup.tcl
read_views {slow fast}
read_db $build/8_route.odb
block_noise_repair
route_layers

# MARKERS LEFT BY THE ROUTE
puts "router markers left before the ECO: [mend_route_markers]"

# PIN ACCESS AT THE SRAM EDGES
# A via dropped onto an SRAM pin at the macro's edge leaves an M4 patch that
# reaches the SRAM's supply strip 24 nm away, and the router keeps choosing
# it. Each net with such a marker is routed again with M5 blocked over its
# pin, so that its wire enters the pin on M4; the blockage is then removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set report [open $build/8_route.drc.rpt]
set nets {}
foreach line [split [read $report] \n] {
    if {[regexp {srcs: net:(\S+) inst:(\S+)} $line -> net_name inst_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $flow(macro_master)} { dict set nets $net_name $inst }
    }
}
close $report
set blockages {}
dict for {net_name inst} $nets {
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set shape [odb::Rect]
                $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                [$inst getTransform] apply $shape
                lappend blockages [odb::dbObstruction_create $block [$tech findLayer M5] \
                    [expr {[$shape xMin] - round(0.1 * $dbu)}] [expr {[$shape yMin] - round(0.05 * $dbu)}] \
                    [expr {[$shape xMax] + round(0.1 * $dbu)}] [expr {[$shape yMax] + round(0.05 * $dbu)}]]
            }
        }
    }
    puts "routing $net_name again with M5 kept off its pin on [$inst getName]"
}
if {[dict size $nets]} {
    global_route -start_incremental
    dict for {net_name inst} $nets { odb::dbWire_destroy [[$block findNet $net_name] getWire] }
    global_route -end_incremental
    lassign $kit(signal_layers,$level) bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $build/9_eco.access.rpt
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
}

# TIMING AND LIMITS ON EXTRACTED WIRES
read_constraints_propagated -extracted
# Each round repairs, routes the touched nets again and extracts, and a
# round that loses is taken back.
# The level may keep more hold in hand here than the placed stages do
# (flow(eco_hold_margin)), where sign-off's extraction reads it lower.
set hold_margin [expr {[info exists flow(eco_hold_margin)] ? $flow(eco_hold_margin) : $flow(hold_margin)}]
repair_routed $flow(eco_rounds) $flow(setup_margin) $hold_margin $flow(slew_margin) $kit(rcx_rules) \
    [list -output_drc $build/9_eco.drc.rpt -droute_time_limit $flow(route_time_limit)] \
    [expr {[info exists flow(eco_hold_missed_only)] && $flow(eco_hold_missed_only)}]

# LEFTOVER MARKERS
set markers [mend_route_markers]
puts "router markers left: $markers"
check_routed_wiring
global_connect

save_stage 9_eco

# REPORTS
extract_routed
report_insertion $build/9_eco.clock.txt
report_slacks $build/9_eco.slack.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/9_eco.paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $build/9_eco.hold_paths.txt
report_design_area > $build/9_eco.area.txt
check_slvt_share
