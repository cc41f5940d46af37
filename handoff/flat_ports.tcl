set level $::env(LEVEL)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set label [expr {$mode eq "func" ? "$level $corner" : "$level $mode $corner"}]
set views $::env(HANDOFF)
source build/kit/kit.tcl
source flow/$level.tcl

proc need {path} {
    if {![file isfile $path]} { puts "HANDOFF FAIL: missing $path"; exit 1 }
    return $path
}

# DESIGN
# The delivered netlists and SPEF of every level, the slices by their
# instance paths.
read_lef [need $kit(tech_lef)]
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] { read_lef [need $lef] }
foreach lib $kit(libs,$corner) { read_liberty [need $lib] }
set inner [expr {[info exists flow(block_master)] ? $flow(block_master) : ""}]
if {$inner ne ""} { read_verilog [need $views/$inner/$inner.v] }
read_verilog [need $views/$level/$level.v]
link_design -hier $level
read_spef [need $views/$level/$level.spef]
if {$inner ne ""} {
    foreach instance [get_cells -filter "ref_name == $inner" $flow(block_pattern)] {
        read_spef -path [get_full_name $instance] [need $views/$inner/$inner.spef]
    }
}

# PORT SLACKS
read_sdc [need $::env(SDC)]
set_propagated_clock [all_clocks]
source handoff/port_slacks.tcl
write_port_slacks $::env(OUT) $::env(PORTS)

# DELIVERED SDC
# Each reference pin of the mode's SDC must name one pin of the delivered
# netlist.
set channel [open [need $::env(DELIVERED_SDC)]]
set text [read $channel]
close $channel
set found 0
foreach {match pattern} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] != 1} { puts "HANDOFF FAIL: $::env(DELIVERED_SDC) names $pattern, found [llength $pins] pins"; exit 1 }
    incr found
}
if {!$found} { puts "HANDOFF FAIL: $::env(DELIVERED_SDC) has no reference pin"; exit 1 }
puts "HANDOFF $label sdc: PASS every reference pin of the delivered SDC ($found) is in the netlist"
