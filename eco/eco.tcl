source flow/setup.tcl
set build build/eco
read_views {slow fast}
read_db $::env(START)
block_noise_repair
route_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING OF THE START
read_constraints_propagated -extracted
report_slacks $build/9_eco.start_slack.txt

# NETLIST
# The design takes on the patched netlist with release 1.1's scan. Cells
# that still serve stay in place with their wires.
begin_edits
set changed [take_netlist $build/target.v]
puts "netlist: $changed nets with other pins"

# CLOCK SOURCE
# The port that a clock pin traces to through buffers and inverters, or
# "gated" behind a clock gate.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return gated }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# NEW SCAN FLOPS
# The flops that the patch adds are scan flops with no scan source yet.
set added {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} { lappend added $inst }
}
if {![llength $added]} { fail "no new scan flop" }
set x 0
set y 0
foreach inst $added {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
    if {[clock_source [$inst findITerm CLK]] ne "clk"} { fail "[$inst getName] is not clocked by clk alone" }
}
set middle [list [expr {$x / [llength $added]}] [expr {$y / [llength $added]}]]

# SPLICE
# The new flops go into the one existing link, X to Y, whose flop Y lies
# nearest to them on an ungated leaf of clk, and take Y's leaf net. Each
# link inverts, so ten more flops keep the chain's inversion.
set nearest ""
foreach inst [$block getInsts] {
    if {$inst in $added || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [[$inst findITerm SI] getNet]
    if {[llength [$source getBTerms]]} continue
    if {[clock_source [$inst findITerm CLK]] ne "clk"} continue
    set gap [distance [centre $inst] $middle]
    if {$nearest eq "" || $gap < $best} {
        set nearest $inst
        set best $gap
    }
}
if {$nearest eq ""} { fail "no link to splice into" }
set leaf [[$nearest findITerm CLK] getNet]
set previous [[$nearest findITerm SI] getNet]
set here [centre $nearest]
set order {}
set left $added
while {[llength $left]} {
    set next [lindex $left 0]
    foreach inst $left {
        if {[distance [centre $inst] $here] > [distance [centre $next] $here]} { set next $inst }
    }
    set order [linsert $order 0 $next]
    set here [centre $next]
    set left [lsearch -all -inline -not -exact $left $next]
}
[$nearest findITerm SI] disconnect
foreach inst $order {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
}
[$nearest findITerm SI] connect $previous
puts "splice: [llength $order] flops ahead of [$nearest getName] on [$leaf getName], [format %.1f [expr {double($best) / $dbu}]] um from their centre"
set splice [open $build/9_eco.splice.txt w]
foreach inst $order { puts $splice [$inst getName] }
puts $splice [$nearest getName]
close $splice

# PLACE AND ROUTE THE EDITS
# Only the changed cells are legalised, and only the nets whose pins changed
# are routed again, globally and in detail.
set result [follow_routed_edits $kit(rcx_rules) [list -output_drc $build/9_eco.drc.rpt -droute_time_limit $flow(route_time_limit)]]
puts "edits: $result"
global_route -end_incremental

# TIMING REPAIR
# Release 1.1's worst ends had 128 ps of setup and 6.2 ps of hold here, so
# an end under the margins below is one that the change made fail, and
# repair pads and sizes only those. Setup takes the tree stage's margin of
# 40 ps rather than the route's 10, since flat timing read the new compare
# 14 ps below the router on the first ECO.
set setup_margin $flow(cts_setup_margin)
read_constraints_propagated -extracted
report_slacks $build/9_eco.edit_slack.txt
set failing 0
set channel [open $build/9_eco.edit_slack.txt]
foreach line [split [read $channel] \n] {
    if {![regexp {^\S+ (setup|hold) worst (-?[0-9.]+)} $line -> side worst]} continue
    set margin [expr {$side eq "setup" ? $setup_margin : $flow(hold_margin)}]
    if {$worst < $margin} { incr failing }
}
close $channel
if {$failing} {
    repair_routed $flow(eco_rounds) $setup_margin $flow(hold_margin) $flow(slew_margin) $kit(rcx_rules) \
        [list -output_drc $build/9_eco.repair_drc.rpt -droute_time_limit $flow(route_time_limit)] 1
}

# MARKERS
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
