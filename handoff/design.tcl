source flow/setup.tcl
set mode $::env(MODE)
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : $build}]
set work $::env(HANDOFF)/work/$level
set flow(block_libs) [string map [list build/ $::env(HANDOFF)/] $flow(block_libs)]
read_views {slow typical fast}
read_db $source/10_final.odb

# NETLISTS
if {$mode eq "func"} {
    write_verilog $work/$level.v
    write_verilog -include_pwr_gnd $work/${level}_supply.v
}

# REFERENCE PINS
# Port budgets count from the register whose clock arrival is nearest the
# mean at every corner. The SDC is read with the tree not yet taken as built,
# so that its delays keep plain clocks, and the helper is then asked for each
# clock's register.
read_spef $::env(HANDOFF)/$level/$level.spef
read_sdc constraints/$level/$mode.sdc
set ::clock_tree_built 1
set out [open $work/reference_$mode.txt w]
foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    if {[llength $words] != 4} { fail "no reference pin for [get_name $clock] in $mode" }
    puts $out "[get_name $clock] [get_full_name [lindex $words 3]]"
}
close $out
