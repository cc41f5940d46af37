set block [ord::get_db_block]

# Chains are stitched by location before the tree exists, so consecutive
# flops sit on different leaves and each such link costs hold buffers. Once
# the tree stands, each chain keeps its flops, its first and its last, and
# the flops between are regrouped by leaf clock net, and inside a group the
# nearest flop comes next.
# A link between two leaves is timed with the early derate on the launch
# branch and the late one on the capture branch below their common buffer,
# so leaves that part near the root need hold buffers even at equal arrival.
# Groups are therefore visited in the order of a walk down the tree, so that
# most links between groups join leaves of one parent, and the children of
# each buffer are taken from the earliest arrival to the latest, so that a
# link that climbs high in the tree leaves a late leaf for an early one.

# The flop whose output reaches a scan input through buffers or an even
# number of inverters, which repair may have put on that output.
proc scan_source {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return [list "" NULL] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return [list "" $net] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {$inverted} { return [list "" $net] }
            return [list $inst $net]
        }
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master]} {
            return [list "" $net]
        }
        set net [[$inst findITerm A] getNet]
    }
    fail "scan input [[$iterm getInst] getName]/SI: more than 32 buffers ahead of it"
}

proc location {inst} {
    global centre
    if {![info exists centre($inst)]} {
        set box [$inst getBBox]
        set centre($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $centre($inst)
}

# Arrival at an output pin of the tree, midway between early and late, at
# the fast corner, where hold is tightest.
proc pin_arrival {name} {
    with_output_to_variable text { report_arrival -scene fast -digits 3 [get_pins $name] }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { fail "$name: no clock arrival" }
    expr {($early + $late) / 2}
}

# The cells from the clock port down to a leaf net, each with its arrival.
proc tree_path {net} {
    global node_arrival
    set path {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set name [$inst getName]
        if {![info exists node_arrival($name)]} {
            set node_arrival($name) [pin_arrival $name/[[$driver getMTerm] getName]]
        }
        set path [linsert $path 0 [list $node_arrival($name) $name]]
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return $path
}

proc compare_paths {a b} {
    foreach left $a right $b {
        if {$left eq ""} { return -1 }
        if {$right eq ""} { return 1 }
        lassign $left la ln
        lassign $right ra rn
        if {$ln eq $rn} continue
        if {$la < $ra} { return -1 }
        if {$la > $ra} { return 1 }
        return [string compare $ln $rn]
    }
    return 0
}

proc distance {inst x y} {
    lassign [location $inst] px py
    expr {abs($px - $x) + abs($py - $y)}
}

# LINKS
set flops {}
set heads {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
foreach inst $flops {
    lassign [scan_source [$inst findITerm SI]] source net
    set qn_net([$inst getName]) [[$inst findITerm QN] getNet]
    if {$source eq ""} {
        lappend heads $inst
        continue
    }
    set key [$source getName]
    if {[info exists next($key)]} { fail "$key drives the scan inputs of [$next($key) getName] and [$inst getName]" }
    set next($key) $inst
}

# CHAINS
set regrouped 0
set dropped {}
foreach head $heads {
    set chain [list $head]
    set inst $head
    while {[info exists next([$inst getName])]} {
        set inst $next([$inst getName])
        lappend chain $inst
        if {[llength $chain] > [llength $flops]} { fail "scan chain from [$head getName] loops" }
    }
    set length [llength $chain]
    if {$length < 4} continue

    # Groups by leaf, in the order of the tree
    array unset members
    foreach inst [lrange $chain 1 end-1] {
        lappend members([[[$inst findITerm CLK] getNet] getName]) $inst
    }
    set order [list [lindex $chain 0]]
    lassign [location [lindex $chain 0]] x y
    set keyed [lmap clock [array names members] { list [tree_path [$block findNet $clock]] $clock }]
    set groups [lmap item [lsort -command compare_paths -index 0 $keyed] { lindex $item 1 }]
    foreach clock $groups {
        set group_flops $members($clock)
        while {[llength $group_flops]} {
            set best 0
            set best_distance Inf
            set position 0
            foreach inst $group_flops {
                set distance [distance $inst $x $y]
                if {$distance < $best_distance} { set best $position; set best_distance $distance }
                incr position
            }
            set inst [lindex $group_flops $best]
            set group_flops [lreplace $group_flops $best $best]
            lappend order $inst
            lassign [location $inst] x y
        }
    }
    lappend order [lindex $chain end]

    # Links before and after
    set before 0
    set after 0
    set span_before 0
    set span_after 0
    for {set i 1} {$i < $length} {incr i} {
        foreach list {chain order} count {before after} span {span_before span_after} {
            set inst [lindex [set $list] $i]
            set previous [lindex [set $list] $i-1]
            if {[[[$inst findITerm CLK] getNet] getName] eq [[[$previous findITerm CLK] getNet] getName]} { incr $count }
            set $span [expr {[set $span] + [distance $inst {*}[location $previous]]}]
        }
    }

    # Restitch
    # The new link takes the flop's own net, and a buffer or inverter left
    # with no load goes.
    for {set i 1} {$i < $length} {incr i} {
        set iterm [[lindex $order $i] findITerm SI]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $qn_net([[lindex $order $i-1] getName])
        if {$old ne "NULL"} { lappend dropped $old }
    }
    incr regrouped
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    puts [format "scan chain from %s: %d flops, %d of %d links on one leaf before, %d after, links %.0f um before, %.0f um after" \
        [$head getName] $length $before [expr {$length - 1}] $after [expr {$span_before / $microns}] [expr {$span_after / $microns}]]
}
if {$regrouped == 0} { fail "no scan chain found to regroup" }

# Unloaded buffers
set removed 0
while {[llength $dropped]} {
    set next_round {}
    foreach net [lsort -unique $dropped] {
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
        set driver [lindex [$net getITerms] 0]
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} { lappend next_round $input }
    }
    set dropped $next_round
}
puts "scan order: $regrouped chains regrouped by leaf, $removed unloaded buffers removed"
