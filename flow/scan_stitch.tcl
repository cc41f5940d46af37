set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# Walks from a clock pin back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_port {iterm} {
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
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cuts the flops into strips of equal count from west to east, and runs each
# strip up one side and back down, so that it starts and ends near the south.
proc strips {flops count} {
    set placed {}
    foreach inst $flops { lappend placed [list {*}[centre $inst] $inst] }
    set placed [lsort -integer -index 0 $placed]
    set chains {}
    set total [llength $placed]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        set strip [lsort -integer -index 1 [lrange $placed $first $last]]
        set up {}
        set down {}
        set n 0
        foreach item $strip {
            if {$n % 2 == 0} { lappend up [lindex $item 2] } else { set down [linsert $down 0 [lindex $item 2]] }
            incr n
        }
        lappend chains [concat $up $down]
    }
    return $chains
}

# FLOPS BY DOMAIN
foreach {clock count} $flow(scan_clock_chains) { set domain($clock) {} }
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![info exists domain($clock)]} { fail "[$inst getName]: clocked from '$clock', which has no scan chain" }
    lappend domain($clock) $inst
}

# CHAIN ORDER
set index 0
foreach {clock count} $flow(scan_clock_chains) {
    foreach strip [strips $domain($clock) $count] {
        set chain($index) $strip
        incr index
    }
}

# STITCH
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fail "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# At the top the RTL already threads each core chain through the four slices
# from scan_in to scan_out, so the top's own flops go between the last slice
# and scan_out, and the slices' pins keep their RTL nets.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The net of the slice pin that reaches a port through buffers, or "".
proc block_head {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} { return $net }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set dropped {}
for {set k 0} {$k < $index} {incr k} {
    set port [port_net "scan_out\[$k\]"]
    set previous [block_head $port]
    set driver [driver_of $port]
    if {$driver ne ""} {
        set inst [$driver getInst]
        $driver disconnect
        if {[[$inst getMaster] isBlock]} {
            set previous [odb::dbNet_create $block scan_link_${k}_block]
            $driver connect $previous
        } else {
            lappend dropped $inst
        }
    }
    if {$previous eq ""} { set previous [port_net "scan_in\[$k\]"] }
    # SDFH has QN alone, so every link of a chain inverts.
    set link 0
    foreach inst $chain($k) {
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN] scan_link_${k}_$link]
        incr link
    }
    set driver [odb::dbInst_create $block $buffer scan_out_buffer_$k]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $port
    set pin [[lindex [[$block findBTerm "scan_out\[$k\]"] getBPins] 0] getBBox]
    $driver setLocation [expr {max([$pin xMin], 0)}] [expr {max([$pin yMin], 0)}]
    $driver setPlacementStatus PLACED
    puts "scan chain $k: $link flops of this level"
}

# TIES LEFT OVER
# Removes the cells that drove only scan outputs, and the cells behind them
# that drove nothing else.
while {[llength $dropped]} {
    set next {}
    foreach inst [lsort -unique $dropped] {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {![$iterm isOutputSignal]} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [$other getInst] ne $inst} { lappend next [$other getInst] }
                }
            }
        }
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"} }]
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
    }
    set dropped $next
}

# The new scan-out buffers join the supply nets.
global_connect
