set block [ord::get_db_block]

# Chains are stitched by location before the tree exists, so consecutive
# flops sit on different leaves and each such link costs hold buffers. Once
# the tree stands, each chain keeps its flops, its first and its last, and
# the flops between are regrouped by leaf clock net. Groups follow the mean
# of their old positions, so the chain stays as local as it was.

# The flop whose output reaches a scan input through buffers or an even
# number of inverters, which repair may have put on that output.
proc scan_source {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 16} {incr depth} {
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
    fail "scan input [[$iterm getInst] getName]/SI: more than 16 buffers ahead of it"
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

    # Groups by leaf
    array unset members
    array unset rank
    set index 0
    foreach inst [lrange $chain 1 end-1] {
        set clock [[[$inst findITerm CLK] getNet] getName]
        lappend members($clock) $inst
        lappend rank($clock) $index
        incr index
    }
    set groups {}
    foreach clock [array names members] {
        set sum 0
        foreach value $rank($clock) { incr sum $value }
        lappend groups [list [expr {double($sum) / [llength $rank($clock)]}] $clock]
    }
    set order [list [lindex $chain 0]]
    foreach group [lsort -real -index 0 $groups] { lappend order {*}$members([lindex $group 1]) }
    lappend order [lindex $chain end]

    # Links before and after
    set before 0
    set after 0
    for {set i 1} {$i < $length} {incr i} {
        set clock_of_link [[[[lindex $chain $i] findITerm CLK] getNet] getName]
        if {$clock_of_link eq [[[[lindex $chain $i-1] findITerm CLK] getNet] getName]} { incr before }
        if {[[[[lindex $order $i] findITerm CLK] getNet] getName] eq [[[[lindex $order $i-1] findITerm CLK] getNet] getName]} { incr after }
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
    puts [format "scan chain from %s: %d flops, %d of %d links on one leaf before, %d after" \
        [$head getName] $length $before [expr {$length - 1}] $after]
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
