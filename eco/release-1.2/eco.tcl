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
set kept {}
foreach inst [$block getInsts] { dict set kept [$inst getName] 1 }
begin_edits
set changed [take_netlist $build/target.v]
set added_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $kept [$inst getName]]} { lappend added_cells $inst }
}
puts "netlist: $changed nets with other pins, [llength $added_cells] cells added"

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

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# NEW SCAN FLOPS
# The flops that the patch adds are scan flops with no scan source yet.
set added {}
foreach inst $added_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend added $inst }
}
if {![llength $added]} { fail "no new scan flop" }
foreach inst $added {
    if {[[$inst findITerm SI] getNet] ne "NULL"} { fail "[$inst getName] has a scan source" }
    if {[clock_source [$inst findITerm CLK]] ne "clk"} { fail "[$inst getName] is not clocked by clk alone" }
}

# NEW FLOPS
# The new flops hold the reserve and replace revision 1's compare of the
# allocator's count with a constant, at the east end. They are placed at the
# allocator's take flop, on its clock leaf, and the new gates on their nets
# at the mean place of those nets' cells. Where the router had put them, 50
# to 130 um west, the reserve test ran there and back on the take path, and
# their clock wires broke the 60 ps slew limit at TT. The other new gates
# keep the router's place by the logic that they join; moving every new gate
# to its nets' mean crowded the allocator (overflow on 422 edges).
set taken ""
foreach inst [$block getInsts] {
    if {[string match {u_ingress.u_context_alloc.taken*} [$inst getName]]} { set taken $inst }
}
if {$taken eq ""} { fail "no take flop in the allocator" }
foreach inst $added { $inst setLocation {*}[$taken getLocation] }
foreach inst $added_cells {
    if {$inst in $added} continue
    set points {}
    set joined 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
        foreach other [$net getITerms] {
            if {[$other getInst] in $added} { set joined 1 }
            if {[$other getInst] ne $inst} { lappend points [centre [$other getInst]] }
        }
    }
    if {$joined} { $inst setLocation {*}[mean $points] }
}

# CELLS THAT STAY
# Release 1.1's cells, fillers aside, are locked while the edits are placed,
# so that only new cells are legalised. Repair may size and move them again,
# since locked cells left 644 ends short.
set fillers {}
foreach name $kit(fill_cells) { dict set fillers $name 1 }
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $kept [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $fillers [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}

# CLOCK LEAF AND SCAN ENABLE
# The router places each new flop near the logic that it joins. It takes the
# leaf net of clk and the scan enable net of the nearest flop on an ungated
# leaf, so that it joins the tree where it stands.
set candidates {}
foreach inst [$block getInsts] {
    if {$inst in $added || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [[$inst findITerm SI] getNet]
    if {$source eq "NULL" || [llength [$source getBTerms]]} continue
    if {[clock_source [$inst findITerm CLK]] ne "clk"} continue
    lappend candidates $inst
}
proc nearest_flop {point candidates} {
    set nearest ""
    foreach inst $candidates {
        set gap [distance [centre $inst] $point]
        if {$nearest eq "" || $gap < $best} {
            set nearest $inst
            set best $gap
        }
    }
    return $nearest
}
set leaves {}
foreach inst $added {
    set neighbour [nearest_flop [centre $inst] $candidates]
    if {$neighbour eq ""} { fail "no flop on an ungated leaf of clk" }
    set leaf [[$neighbour findITerm CLK] getNet]
    foreach {pin net} [list CLK $leaf SE [[$neighbour findITerm SE] getNet]] {
        [$inst findITerm $pin] disconnect
        [$inst findITerm $pin] connect $net
    }
    dict lappend leaves [$leaf getName] $inst
}

# SPLICE
# The new flops go into the one existing link, X to Y, whose flop Y lies
# nearest to them on the leaf that most of them take. Each link inverts, so
# the chain's inversion changes with an odd number of new flops.
set major ""
dict for {name members} $leaves {
    if {$major eq "" || [llength $members] > [llength [dict get $leaves $major]]} { set major $name }
}
set middle [mean [lmap inst $added {centre $inst}]]
set on_leaf {}
foreach inst $candidates {
    if {[[[$inst findITerm CLK] getNet] getName] eq $major} { lappend on_leaf $inst }
}
set nearest [nearest_flop $middle $on_leaf]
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
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
}
[$nearest findITerm SI] connect $previous
puts "splice: [llength $order] flops ahead of [$nearest getName] on $major, [format %.1f [expr {double([distance [centre $nearest] $middle]) / $dbu}]] um from their centre"
dict for {name members} $leaves { puts "leaf $name: [llength $members] new flops" }
set splice [open $build/9_eco.splice.txt w]
foreach inst $order { puts $splice [$inst getName] }
puts $splice [$nearest getName]
close $splice

# SCAN INPUT BUFFERS
# Each scan input gets a buffer at its pin, so that the wire to its first
# cell is inside the hand-off's timing model. Without it the shift-mode views
# put up to 14 fF of wire at the pin as one load, which read up to 10 ps off
# flat timing at scan_in[3].
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set port [$bterm getNet]
    set name [regsub -all {\W} [$bterm getName] _]
    set loads [odb::dbNet_create $block ${name}buffered]
    foreach iterm [$port getITerms] {
        $iterm disconnect
        $iterm connect $loads
    }
    set inst [odb::dbInst_create $block $buffer ${name}buffer]
    [$inst findITerm A] connect $port
    [$inst findITerm Y] connect $loads
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    $inst setLocation [expr {max([$pin xMin], 0)}] [expr {max([$pin yMin], 0)}]
    $inst setPlacementStatus PLACED
}
global_connect

# PLACE AND ROUTE THE EDITS
# Only the changed cells are legalised, and only the nets whose pins changed
# are routed again, globally and in detail.
set result [follow_routed_edits $kit(rcx_rules) [list -output_drc $build/9_eco.drc.rpt -droute_time_limit $flow(route_time_limit)]]
puts "edits: $result"
global_route -end_incremental
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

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

# NEW CELLS ALONE
# Then repair that may change only the ECO's own cells and nets: release
# 1.1's cells are locked and under dont_touch, and so are the nets that
# join only them, so that no end of release 1.1 is touched where the change
# does not reach it. Its setup margin comes from release 1.1's tree stage:
# the 500 worst ends there had 118 to 225 ps, and the slack correlation
# keeps 95% of them within the tree margin of 40 ps at sign-off, so up to
# 185 ps, which the router reads about 15 ps low on this layout. Area spent
# on the new cells alone counts for little, so this repair may spend more of
# it than by default, at high effort: at normal effort, at the default
# price and at 20, it stopped at +101.8 ps (RSZ-9933), and ends of the
# commit table and the fifth lane still lost over 40 ps from the tree stage.
set new_cells_margin 170
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $kept [$inst getName]] || [dict exists $fillers [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held [list status $inst]
    }
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held [list touch $inst]
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial]} continue
    set own 1
    foreach iterm [$net getITerms] {
        if {![dict exists $kept [[$iterm getInst] getName]]} { set own 0; break }
    }
    if {$own} {
        $net setDoNotTouch 1
        lappend held [list touch $net]
    }
}
set_opt_config -area_per_period 20
set_effort high
repair_routed $flow(eco_rounds) $new_cells_margin $flow(hold_margin) $flow(slew_margin) $kit(rcx_rules) \
    [list -output_drc $build/9_eco.new_cells_drc.rpt -droute_time_limit $flow(route_time_limit)] 1
foreach item $held {
    lassign $item kind object
    if {$kind eq "status"} {
        if {[$object getPlacementStatus] eq "LOCKED"} { $object setPlacementStatus PLACED }
    } else {
        $object setDoNotTouch 0
    }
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
