source flow/setup.tcl
set build build/eco
read_views
read_db $::env(START)
set block [ord::get_db_block]

# An inverter pair that repair put on a link passes the value; a single
# inverter would be a fault of the start database.
proc checked {inverted args} {
    if {$inverted} { fail "odd number of inverters ahead of [lindex $args end]" }
    return $args
}

# SCAN LINKS OF THE START DATABASE
# The logical source of each scan input and scan output, through the hold
# and repair buffers that the flow put on the links.
proc source_of {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [checked $inverted port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { fail "[$net getName] has no driver" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} { return [checked $inverted pin [$inst getName] [[$driver getMTerm] getName]] }
        if {[string match SDFH* [$master getName]] || [string match DFFHQN* [$master getName]]} {
            return [checked $inverted flop [$inst getName]]
        }
        if {[string match INV* [$master getName]]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} [$master getName]]} {
            fail "[$net getName]: driven by [$master getName] [$inst getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    fail "no source within 64 cells"
}

set out [open $::env(OUT) w]
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} continue
    puts $out "flop\t[$inst getName]\t$master\t[join [source_of [[$inst findITerm SI] getNet]] \t]"
    incr flops
}
set ports 0
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    puts $out "out\t[$bterm getName]\t[join [source_of [$bterm getNet]] \t]"
    incr ports
}
close $out
puts "scan links: $flops scan flops, $ports scan outputs"
