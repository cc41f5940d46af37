source flow/setup.tcl
set build build/eco
read_views
read_verilog $build/1_synth.v
link_design $level
set block [ord::get_db_block]
set db [ord::get_db]

# TARGET NETLIST
# The patched RTL's netlist with the scan of the start database: each flop
# that was a scan flop there gets the same master, scan_en and the same scan
# source, and each scan output the same last flop. The flops that the patch
# adds become scan flops here, and the ECO splices them into a chain.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { fail "no port $name" }
    return [$bterm getNet]
}

proc flop_output {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "no flop $name in the patched netlist" }
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${name}_scan"]
        $iterm connect $net
    }
    return $net
}

proc swap_to_scan {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect [port_net scan_en]
    return $flop
}

# SCAN FLOPS
set links {}
set outputs {}
set channel [open $::env(LINKS)]
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        flop { dict set links [lindex $fields 1] [lrange $fields 2 end] }
        out { dict set outputs [lindex $fields 1] [lrange $fields 2 end] }
        default { fail "scan links: line not understood: $line" }
    }
}
close $channel

set synchronizers {}
set channel [open $build/1_synth.sync.txt]
foreach line [split [read $channel] \n] {
    if {$line ne ""} { lappend synchronizers "$line." }
}
close $channel

proc synchronizer {name} {
    foreach prefix $::synchronizers {
        if {[string first $prefix $name] == 0} { return 1 }
    }
    return 0
}

set swapped 0
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match DFFHQN* $master]} continue
    if {[dict exists $links $name]} {
        swap_to_scan $inst [$db findMaster [lindex [dict get $links $name] 0]]
        incr swapped
    } elseif {![synchronizer $name]} {
        regsub {^DFFHQNx[0-9]+} $master SDFHx1 twin
        swap_to_scan $inst [$db findMaster $twin]
        lappend added $name
    }
}
if {$swapped != [dict size $links]} { fail "$swapped scan flops of [dict size $links] found in the patched netlist" }

# SCAN SOURCES
dict for {name link} $links {
    lassign $link master kind first second
    switch $kind {
        flop { set net [flop_output $first] }
        port { set net [port_net $first] }
        pin {
            set pin [[$block findInst $first] findITerm $second]
            set net [$pin getNet]
        }
    }
    [[$block findInst $name] findITerm SI] connect $net
}

# SCAN OUTPUTS
# The RTL threads each chain from the last slice to scan_out, so the port
# leaves the slice pin's net, which now feeds the first flop of the top.
dict for {port link} $outputs {
    lassign $link kind name
    if {$kind ne "flop"} { fail "$port: source $kind" }
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL" && [$old getName] eq $port} { $old rename [regsub -all {\W} $port _]rtl }
    $bterm connect [flop_output $name]
}

puts "target: $swapped scan flops as in the start database, [llength $added] added: [join $added {, }]"
write_verilog $::env(OUT)
