set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
source build/kit/kit.tcl
source flow/$level.tcl
set dir [expr {[info exists ::env(LEVEL_DIR)] ? $::env(LEVEL_DIR) : "build/$level"}]

# LIMITS
set insertion_limit(lock_slice) 350.0
set insertion_limit(lock_coordinator) 595.0
set blocks(lock_slice) {}
set blocks(lock_coordinator) {lock_slice u_slice0 u_slice1 u_slice2 u_slice3}

proc fail {message} {
    puts "FLAT FAIL: $message"
    exit 1
}

proc need {path} {
    if {![file isfile $path]} { fail "missing $path" }
    return $path
}

# DESIGN
# Every level is read as its routed netlist, so that the slices' registers
# are timed where they stand rather than by their timing view.
read_lef [need $kit(tech_lef)]
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] { read_lef [need $lef] }
foreach lib $kit(libs,$corner) { read_liberty [need $lib] }
set inner [lindex $blocks($level) 0]
if {$inner ne ""} { read_verilog [need build/$inner/10_final.v] }
read_verilog [need $dir/10_final.v]
# The hierarchy is kept: a slice's parasitics are read by its instance path,
# and its nets, the clock among them, leave it by its ports.
link_design -hier $level

# PARASITICS
read_spef [need $dir/10_final.spef]
foreach instance [lrange $blocks($level) 1 end] {
    read_spef -path $instance [need build/$inner/10_final.spef]
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [need constraints/$level/$mode.sdc]
set_propagated_clock [all_clocks]
# FAULTS names a script that damages the design, for the check's own test.
if {[info exists ::env(FAULTS)] && $::env(FAULTS) ne ""} { source $::env(FAULTS) }

# SLACK
set report [open $dir/flat_${mode}_$corner.txt w]
set failures 0
foreach side {max min} {
    with_output_to_variable text { report_checks -path_delay $side -format end -group_path_count 1 -digits 1 }
    set slack ""
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s*(\((MET|VIOLATED)\))?\s*$} $line -> required arrival value]} {
            if {$slack eq "" || $value < $slack} { set slack $value }
        }
    }
    if {$slack eq ""} { fail "no $side path in $mode at $corner" }
    set name [expr {$side eq "max" ? "setup" : "hold"}]
    puts $report [format "%s %s %s worst slack %.1f ps" $mode $corner $name $slack]
    puts [format "FLAT %s %s %s worst slack %.1f ps" $mode $corner $name $slack]
    if {$slack < 0} { incr failures }
    with_output_to_variable path { report_checks -path_delay $side -format full_clock_expanded -digits 1 }
    puts $report $path
}

# INSERTION DELAY
# Latest arrival of each clock at any flop or SRAM clock pin, from its port,
# in every mode. The limit is that of clk; ts_clk has none of its own.
foreach clock {clk ts_clk} {
    if {![llength [get_clocks -quiet $clock]]} continue
    with_output_to_variable text { report_clock_latency -clock $clock -digits 1 }
    set latest ""
    foreach line [split $text \n] {
        if {![regexp {^\s+(-?[0-9.]+)\s+network latency\s+(\S+)} $line -> value pin]} continue
        if {$latest eq "" || $value > [lindex $latest 0]} { set latest [list $value $pin] }
    }
    if {$latest eq ""} { fail "no latency of $clock in the report" }
    lassign $latest value pin
    set limit [expr {$clock eq "clk" ? [format %.0f $insertion_limit($level)] : "none"}]
    set name [expr {$clock eq "clk" ? "insertion" : "insertion $clock"}]
    puts $report [format "%s %s %s %.1f ps at %s, limit %s" $mode $corner $name $value $pin $limit]
    puts [format "FLAT %s %s %s %.1f ps at %s, limit %s" $mode $corner $name $value $pin $limit]
    if {$clock eq "clk" && $value > $insertion_limit($level)} { incr failures }
}
close $report

if {$failures} { fail "$failures figures over their limits in $mode at $corner" }
puts "FLAT PASS: $level $mode $corner"
