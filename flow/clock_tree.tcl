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
source tools/sta_hooks.tcl

proc port_registers {ports} {
    set block [ord::get_db_block]
    set inputs {}
    set outputs {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    set pins {}
    if {[llength $inputs]} { lappend pins {*}[endpoints_from $inputs] }
    if {[llength $outputs]} { lappend pins {*}[startpoints_to $outputs] }
    set found {}
    foreach pin $pins {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        set db [$block findInst [get_full_name $inst]]
        if {$db eq "NULL" || [[$db getMaster] isBlock]} continue
        set clock [$db findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        dict set found [$db getName] $clock
    }
    return [dict values $found]
}

# Midway between early and late arrival of the rising clock at a pin.
proc clock_arrival {iterm corner} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $name] }
    foreach line [split $text \n] {
        if {[regexp {^\(clk \^\) r (\S+):(\S+)} $line -> early late]} { return [expr {($early + $late) / 2.0}] }
    }
    fail "no clock arrival at $name at $corner"
}

proc mean_arrival {iterms corner} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [clock_arrival $iterm $corner]}] }
    return [expr {$sum / [llength $iterms]}]
}

# The slices' clock pins, each with its registers' count and mean latency
# at each corner, from the slice's views.
proc slice_clocks {} {
    global flow
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $flow(block_pattern) [$inst getName]]} continue
        dict set found [$inst getName] [$inst findITerm $flow(clock_port)]
    }
    return $found
}

proc slice_latency {corner} {
    global flow
    set path [string map [list _slow.lib _$corner.latency] [lindex $flow(block_libs) 0]]
    if {![file isfile $path]} { fail "missing $path" }
    set text [string trim [read [set file [open $path]]]]
    close $file
    if {[scan $text "clk %s %f %d" name latency count] != 3} { fail "unparsed $path" }
    return [list $latency $count]
}

# Mean arrival over the top's registers and the slices' registers.
proc register_mean {corner} {
    set found [::clock_arrival::sinks clk]
    if {![dict exists $found $corner]} { fail "no register arrivals at $corner" }
    set times [dict values [dict get $found $corner]]
    set sum [tcl::mathop::+ {*}$times]
    set count [llength $times]
    lassign [slice_latency $corner] latency registers
    dict for {name iterm} [slice_clocks] {
        set sum [expr {$sum + $registers * ([clock_arrival $iterm $corner] + $latency)}]
        incr count $registers
    }
    return [expr {$sum / double($count)}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

# The clock nets from the root down to a net, through buffers alone.
proc clock_ancestors {net} {
    set chain [list $net]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} break
        set chain [linsert $chain 0 $net]
    }
    return $chain
}

# COUNT buffers of MASTER from SOURCE to INPUT, spread along an L from the
# source's driver, first across and then up or down, to X Y.
proc delay_chain {name source input x y count master} {
    set block [ord::get_db_block]
    lassign [[[driver_of $source] getInst] getLocation] sx sy
    set across [expr {abs($x - $sx)}]
    set length [expr {$across + abs($y - $sy)}]
    set cells {}
    set net $source
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {$length * ($i + 1) / ($count + 1.0)}]
        if {$along <= $across} {
            set px [expr {round($sx + ($x > $sx ? 1 : -1) * $along)}]
            set py $sy
        } else {
            set px $x
            set py [expr {round($sy + ($y > $sy ? 1 : -1) * ($along - $across))}]
        }
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_delay_$i]
        set out [odb::dbNet_create $block ${name}_delay_${i}_clk]
        $out setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $out
        $cell setLocation $px $py
        $cell setPlacementStatus PLACED
        lappend cells [list $cell $out]
        set net $out
    }
    $input connect $net
    estimate_parasitics -placement
    return $cells
}

proc remove_chain {cells input} {
    $input disconnect
    foreach item $cells {
        lassign $item cell net
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
}

# Delay buffers between SOURCE and INPUT whose arrivals, as MEASURE gives
# them at a corner, come nearest the aims at the fast and slow corners.
# flow(delay_buffers) names a fast, a plain and a slow cell. A chain holds
# some fast cells, then plain ones, then slow ones: the fast cells give
# steps of a few picoseconds, and the slow cells, whose delay grows most from
# the fast corner to the slow one, move the slow arrival alone. Returns the
# count of each kind and the two arrivals.
proc build_chain {name source input x y kinds} {
    global flow
    set chain [delay_chain $name $source $input $x $y [llength $kinds] [lindex $flow(delay_buffers) 1]]
    foreach item $chain kind $kinds {
        if {$kind != 1} { [lindex $item 0] swapMaster [[ord::get_db] findMaster [lindex $flow(delay_buffers) $kind]] }
    }
    estimate_parasitics -placement
    return $chain
}

proc aim_chain {name source input x y measure aim_fast aim_slow} {
    global flow
    set best ""
    for {set count 0} {$count <= $flow(delay_limit)} {incr count} {
        set earliest ""
        for {set fast 0} {$fast <= $count} {incr fast} {
            for {set slow 0} {$slow <= $count - $fast} {incr slow} {
                set kinds [concat [lrepeat $fast 0] [lrepeat [expr {$count - $fast - $slow}] 1] [lrepeat $slow 2]]
                set chain [build_chain $name $source $input $x $y $kinds]
                set at_fast [{*}$measure fast]
                set at_slow [{*}$measure slow]
                remove_chain $chain $input
                set miss [expr {max(abs($at_fast - $aim_fast), abs($at_slow - $aim_slow) * $aim_fast / $aim_slow)}]
                puts [format "%s: %d fast, %d plain and %d slow delay buffers, %.1f and %.1f ps at the fast and slow corners" \
                    $name $fast [expr {$count - $fast - $slow}] $slow $at_fast $at_slow]
                if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $kinds $at_fast $at_slow] }
                if {$earliest eq "" || $at_fast < $earliest} { set earliest $at_fast }
            }
        }
        # Every longer chain comes later still.
        if {$earliest > $aim_fast + $flow(aim_tolerance)} break
    }
    lassign $best miss kinds at_fast at_slow
    build_chain $name $source $input $x $y $kinds
    return [list [llength $kinds] [llength [lsearch -all $kinds 2]] $at_fast $at_slow]
}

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

# Each port group's arrival against the mean of the registers, at every
# corner, midway between early and late.
proc report_port_clocks {file} {
    global flow
    set out [open $file w]
    foreach corner {slow fast} {
        set mean [register_mean $corner]
        puts $out [format "%s mean %.1f" $corner $mean]
        foreach {group ports} $flow(port_groups) {
            set clocks [port_registers $ports]
            set times [lsort -real [lmap iterm $clocks { clock_arrival $iterm $corner }]]
            puts $out [format "%s %-10s %4d min %+6.1f mean %+6.1f max %+6.1f" $corner $group [llength $times] \
                [expr {[lindex $times 0] - $mean}] [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}] \
                [expr {[lindex $times end] - $mean}]]
        }
    }
    close $out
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
