source flow/setup.tcl
read_views {slow fast}
read_db $build/5_dplace.odb
read_constraints
block_noise_repair
route_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, which clocks
# them well ahead of the flops that feed them and costs hold buffers. They are
# taken off the clock net here, and each SRAM gets a buffer of its own on the
# register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(macro_master)} continue
    set pins {}
    foreach pin $flow(macro_clock_pins) {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin has no clock" }
        lappend pins $iterm
        $iterm disconnect
    }
    lappend macro_clocks [list $inst $pins]
}

# TREE
clock_tree_synthesis -root_buf $kit(clock_root) -buf_list $kit(clock_buffers) \
    -max_skew $flow(clock_max_skew) -max_slew $flow(clock_max_slew) -apply_ndr root_only

# Leaf nets reach the clock port through buffers alone, so a gated branch is
# never chosen.
proc ungated_leaf {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq $port}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {$driver eq "" || $flops == 0} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {![ungated_leaf $net $flow(clock_port)]} continue
    lappend leaves [list $net [$driver getInst]]
}
if {![llength $leaves]} { fail "no ungated leaf of the register tree" }

# Each SRAM's buffer is driven from the net ahead of the leaf buffer nearest
# its clock pins, so that the SRAM is clocked with the flops around it.
set macro_buffer [[ord::get_db] findMaster $flow(macro_clock_buffer)]
foreach item $macro_clocks {
    lassign $item sram pins
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net buffer
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} { set best $buffer; set best_distance $distance }
    }
    set parent [[$best findITerm A] getNet]
    set name [string map {. _} [$sram getName]]_clock
    set buffer [odb::dbInst_create $block $macro_buffer ${name}_buffer]
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s clocked by %s from %s, beside leaf %s %.1f um away" [$sram getName] [$buffer getName] \
        [$parent getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
detailed_placement -max_displacement $flow(max_displacement)

# TIMING AFTER THE TREE
read_constraints_propagated
balance_clock_tree $flow(clock_max_skew)
estimate_parasitics -placement

# PORT REGISTERS AND SLICE CLOCKS
# The port budgets count from the register nearest the mean clock arrival,
# so with a minimum port delay of 0 a port register clocked after it needs
# that time as delay on its input path. Sign-off's mean counts the slices'
# registers, which the builder balances by the longest clock path of the
# slice's view and so clocks before the top's on average. Here the slices
# are macros, so their registers' mean is estimated from the arrival at
# each slice's clock pin and the slice's mean register latency. Each slice
# pin gets one buffer ahead of it, and the header port's registers get a
# branch of their own from the root buffer, aimed before the mean for hold.
source flow/clock_procs.tcl

# Removes clock buffers that drive nothing, up the tree.
proc remove_idle_clock_buffers {nets} {
    set removed 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            if {$input ne "NULL"} { lappend next $input }
        }
        set nets $next
    }
    return $removed
}

proc port_branch {group ports lead} {
    global flow
    set block [ord::get_db_block]
    set clocks [port_registers $ports]
    if {![llength $clocks]} { fail "port group $group reaches no register" }

    # Leaves whose registers are mostly the group's take the branch whole,
    # and the group's registers on other leaves move to the nearest of them.
    set members {}
    foreach iterm $clocks { dict lappend members [[$iterm getNet] getName] $iterm }
    set leaves {}
    set strays {}
    dict for {name iterms} $members {
        set net [$block findNet $name]
        set driver [driver_of $net]
        set sinks [expr {[llength [$net getITerms]] - 1}]
        if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
            [ungated_leaf $net $flow(clock_port)] && 2 * [llength $iterms] >= $sinks} {
            lappend leaves [$driver getInst]
        } else {
            lappend strays {*}$iterms
        }
    }
    if {![llength $leaves]} { fail "port group $group has no leaf of its own" }
    set emptied {}
    foreach iterm $strays {
        lassign [$iterm getAvgXY] found x y
        set best ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
        }
        lappend emptied [$iterm getNet]
        $iterm disconnect
        $iterm connect [[[lindex $best 1] findITerm Y] getNet]
    }

    # The branch buffer stands at the leaves' centre.
    set common ""
    foreach leaf $leaves {
        set chain [clock_ancestors [[$leaf findITerm A] getNet]]
        if {$common eq ""} { set common $chain; continue }
        set shared {}
        foreach a $common b $chain { if {$a ne $b} break; lappend shared $a }
        set common $shared
    }
    set source ""
    foreach net $common { if {[driver_of $net] ne ""} { set source $net; break } }
    if {$source eq ""} { fail "port group $group: no buffered clock net feeds all its leaves" }
    set xs [lmap leaf $leaves { lindex [$leaf getLocation] 0 }]
    set ys [lmap leaf $leaves { lindex [$leaf getLocation] 1 }]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set branch [odb::dbInst_create $block [[ord::get_db] findMaster $flow(branch_buffer)] ${group}_branch]
    set net [odb::dbNet_create $block ${group}_branch_clk]
    $net setSigType CLOCK
    [$branch findITerm Y] connect $net
    $branch setLocation $x $y
    $branch setPlacementStatus PLACED
    foreach leaf $leaves {
        set input [$leaf findITerm A]
        lappend emptied [$input getNet]
        $input disconnect
        $input connect $net
    }

    # From the root buffer's net to the branch, aimed at both corners.
    set aim_fast [expr {[register_mean fast] + [lindex $lead 0]}]
    set aim_slow [expr {[register_mean slow] + [lindex $lead 1]}]
    lassign [aim_chain $group $source [$branch findITerm A] $x $y [list mean_arrival $clocks] $aim_fast $aim_slow] count slow fast late
    set removed [remove_idle_clock_buffers [lsort -unique $emptied]]
    estimate_parasitics -placement
    puts [format "PORT BRANCH %s: %d registers on %d leaves (%d moved), from %s through %d delay buffers (%d slow), %d idle buffers removed; %.1f and %.1f ps at the fast and slow corners against the aims %.1f and %.1f" \
        $group [llength $clocks] [llength $leaves] [llength $strays] [$source getName] $count $slow $removed $fast $late $aim_fast $aim_slow]
}

if {[info exists flow(block_clock_buffer)]} {
    dict for {name iterm} [slice_clocks] {
        set source [$iterm getNet]
        $iterm disconnect
        lassign [$iterm getAvgXY] found x y
        delay_chain [string map {. _} $name]_clock $source $iterm $x $y 1 $flow(block_clock_buffer)
        puts [format "SLICE CLOCK %s: registers' mean %.1f and %.1f ps at the fast and slow corners" $name \
            [expr {[clock_arrival $iterm fast] + [lindex [slice_latency fast] 0]}] \
            [expr {[clock_arrival $iterm slow] + [lindex [slice_latency slow] 0]}]]
    }
}
if {[info exists flow(port_branches)]} {
    foreach {group ports lead} $flow(port_branches) { port_branch $group $ports $lead }
    # The budgets' reference follows the tree.
    read_sdc constraints/$level/func.sdc
    estimate_parasitics -placement
}

if {[info exists flow(port_groups)]} { report_port_clocks $build/6_cts.port_clocks.txt }

# SCAN ORDER
# The chains are regrouped on the balanced tree, whose leaf arrivals set
# their order.
source flow/scan_order.tcl
if {[info exists flow(lockup_latch)] && $flow(lockup_latch) ne ""} { source flow/scan_latches.tcl }
estimate_parasitics -placement
repair_design -slew_margin $flow(slew_margin)
repair_timing -setup -setup_margin $flow(cts_setup_margin)
repair_hold $flow(hold_margin)
detailed_placement -max_displacement $flow(max_displacement)
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_insertion $build/6_cts.clock.txt
report_cts -out_file $build/6_cts.cts.txt
report_slacks $build/6_cts.slack.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/6_cts.paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $build/6_cts.hold_paths.txt
report_checks -path_delay max -scene slow -format end -group_path_count 500 -endpoint_path_count 1 -digits 1 > $build/6_cts.endpoints.txt
report_design_area > $build/6_cts.area.txt
check_slvt_share

save_stage 6_cts
