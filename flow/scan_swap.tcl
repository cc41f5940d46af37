set block [ord::get_db_block]
set db [ord::get_db]
set synchronizers {}
set list [open $build/1_synth.sync.txt]
foreach line [split [read $list] \n] {
    if {$line ne ""} { lappend synchronizers "$line." }
}
close $list

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Every flop but the synchronizer stages becomes its scan twin. SE joins
# scan_en here, and SI is joined by the stitch after global placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]} continue
    set name [$inst getName]
    set plain 0
    foreach prefix $synchronizers {
        if {[string first $prefix $name] == 0} { set plain 1 }
    }
    if {$plain} { incr kept; continue }
    if {![dict exists $kit(scan_twins) $base]} { fail "$name: $master has no scan twin" }
    set twin [$db findMaster [dict get $kit(scan_twins) $base]$suffix]
    if {$twin eq "NULL"} { fail "$name: no master [dict get $kit(scan_twins) $base]$suffix" }

    # odb swaps masters only between cells of equal pins, so the flop is
    # rebuilt under its own name with the nets of its three pins.
    set nets {}
    foreach pin {CLK D QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops to scan flops, $kept synchronizer flops kept"
if {$swapped == 0} { fail "no flop was swapped" }
