# Clock procedures that the tree stage and the global route stage share:
# port registers, clock arrivals, the registers' mean with the slices', and
# the aim of a port branch's delay buffers.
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

# A port branch aimed again once the global routes stand. The branch is
# measured on global-route parasitics and on placement parasitics, and the
# difference is what the routes' layers make of the tree stage's estimate.
# The chain of delay buffers is then built again from the same net to the
# branch buffer by the tree stage's search on placement parasitics, at aims
# moved by that difference, so that on global routes the branch lands LEAD
# (FF and SS) from the registers' mean. The caller opens the incremental
# route session before and legalizes and routes the new cells after.
proc reaim_branch {group ports lead} {
    set block [ord::get_db_block]
    set clocks [port_registers $ports]
    if {![llength $clocks]} { fail "port group $group reaches no register" }
    set branch [$block findInst ${group}_branch]
    if {$branch eq "NULL"} { fail "port group $group has no branch buffer" }
    set input [$branch findITerm A]
    set cells {}
    set net [$input getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { fail "port branch $group: [$net getName] has no driver" }
        set inst [$driver getInst]
        if {![string match ${group}_delay_* [$inst getName]]} break
        set cells [linsert $cells 0 [list $inst $net]]
        set net [[$inst findITerm A] getNet]
    }
    set source $net
    set was [lmap item $cells { [[lindex $item 0] getMaster] getName }]

    estimate_parasitics -global_routing
    set mean [list [register_mean fast] [register_mean slow]]
    set routed [list [mean_arrival $clocks fast] [mean_arrival $clocks slow]]
    estimate_parasitics -placement
    set placed [list [mean_arrival $clocks fast] [mean_arrival $clocks slow]]
    lassign [lmap m $mean l $lead r $routed p $placed { expr {$m + $l - ($r - $p)} }] aim_fast aim_slow

    remove_chain $cells $input
    lassign [$branch getLocation] x y
    lassign [aim_chain $group $source $input $x $y [list mean_arrival $clocks] $aim_fast $aim_slow] count slow at_fast at_slow
    set now {}
    for {set i 0} {[set inst [$block findInst ${group}_delay_$i]] ne "NULL"} {incr i} { lappend now [[$inst getMaster] getName] }
    puts [format "PORT BRANCH %s on global routes: %+.1f and %+.1f ps from the mean at the fast and slow corners through %s, %+.1f and %+.1f ps on placement parasitics; chain now %s, %.1f and %.1f ps on placement parasitics against the moved aims %.1f and %.1f" \
        $group {*}[lmap r $routed m $mean { expr {$r - $m} }] [join $was {, }] {*}[lmap p $placed m $mean { expr {$p - $m} }] \
        [join $now {, }] $at_fast $at_slow $aim_fast $aim_slow]
}
