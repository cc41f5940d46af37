# Clock arrival at the registers behind each group of the top's ports,
# against the register that the port budgets count from (the register
# nearest the mean arrival, as the SDC's at_mean_arrival chooses it), with
# the worst setup and hold slack of the group's paths. Both levels' routed
# netlists and parasitics, one mode and one corner a session.
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "10_final"}]
set dir [expr {[info exists ::env(LEVEL_DIR)] ? $::env(LEVEL_DIR) : "build/$level"}]
set out [expr {[info exists ::env(OUT)] && $::env(OUT) ne "" ? $::env(OUT) : "$dir/port_arrivals_${mode}_$corner.txt"}]
source build/kit/kit.tcl
source flow/$level.tcl
source tools/sta_hooks.tcl

proc fail {message} {
    puts "ARRIVALS FAIL: $message"
    exit 1
}

proc need {path} {
    if {![file isfile $path]} { fail "missing $path" }
    return $path
}

# GROUPS
# name, direction and ports of each group, and the clock its budget counts
# from. Chain 8 of the scan ports is the timestamp domain's.
set groups {
    hdr_in      in  {hdr_valid hdr_data[*]}           clk
    hdr_ready   out {hdr_ready}                        clk
    rsp_out     out {rsp_valid rsp_data[*]}            clk
    rsp_ready   in  {rsp_ready}                        clk
    ts_value    in  {ts_value[*]}                      ts_clk
    scan_in     in  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} clk
    scan_out    out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} clk
    scan_in_ts  in  {scan_in[8]}                       ts_clk
    scan_out_ts out {scan_out[8]}                      ts_clk
}

# DESIGN
read_lef [need $kit(tech_lef)]
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] { read_lef [need $lef] }
foreach lib $kit(libs,$corner) { read_liberty [need $lib] }
read_verilog [need build/lock_slice/10_final.v]
read_verilog [need $dir/$stage.v]
link_design -hier $level
read_spef [need $dir/$stage.spef]
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $instance [need build/lock_slice/10_final.spef]
}
set ::clock_tree_built 1
read_sdc [need constraints/$level/$mode.sdc]
set_propagated_clock [all_clocks]

# ARRIVALS
# Midway between early and late at each register's clock pin, as the SDC's
# helper measures them; macros and clock gates are no sinks.
proc arrivals {clock} {
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] != 1} { fail "$clock: expected the arrivals of one corner, got [dict size $found]" }
    set pins [lindex $found 1]
    set named {}
    dict for {pin time} $pins { dict set named [get_full_name $pin] $time }
    if {![dict size $named]} { fail "$clock reaches no register" }
    return $named
}

# Early and late arrival of the rising clock at one register's clock pin.
proc early_late {pin clock} {
    with_output_to_variable text { report_arrival -digits 6 [get_pins $pin] }
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) " $line -> early late]} { return [list $early $late] }
    }
    fail "no rising arrival of $clock at $pin"
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set report [open $out w]
puts $report "# $level $mode $corner, $stage: arrivals in ps from the clock port, midway between early and late"
foreach clock {clk ts_clk} {
    set arrival($clock) [arrivals $clock]
    set mean($clock) [mean [dict values $arrival($clock)]]
    set best ""
    dict for {pin time} $arrival($clock) {
        set off [expr {abs($time - $mean($clock))}]
        if {$best eq "" || $off < [lindex $best 0] || ($off == [lindex $best 0] && $pin < [lindex $best 1])} {
            set best [list $off $pin $time]
        }
    }
    lassign $best off reference($clock) at($clock)
    lassign [early_late $reference($clock) $clock] early($clock) late($clock)
    set times [lsort -real [dict values $arrival($clock)]]
    puts $report [format "clock %s registers %d mean %.1f min %.1f max %.1f reference %s %.1f (early %.1f late %.1f)" $clock \
        [llength $times] $mean($clock) [lindex $times 0] [lindex $times end] $reference($clock) $at($clock) $early($clock) $late($clock)]
    # The top's own registers and those inside the slices, apart.
    foreach {part pattern} {top {^(?!u_slice[0-9])} slices {^u_slice[0-9]}} {
        set some [lmap {pin time} $arrival($clock) { if {![regexp $pattern $pin]} continue; set time }]
        if {![llength $some]} continue
        set some [lsort -real $some]
        puts $report [format "clock %s %s registers %d mean %.1f min %.1f max %.1f" $clock $part [llength $some] \
            [mean $some] [lindex $some 0] [lindex $some end]]
    }
}

# The registers of a group: the ends of paths from its inputs, or the
# starts of paths to its outputs.
proc group_registers {direction ports clock} {
    upvar #0 arrival arrival
    set names {}
    if {$direction eq "in"} {
        set of_instance {}
        foreach name [dict keys $arrival($clock)] { dict set of_instance [string range $name 0 [string last / $name]-1] $name }
        foreach pin [endpoints_from $ports] {
            set inst [get_full_name [$pin instance]]
            if {[dict exists $of_instance $inst]} { lappend names [dict get $of_instance $inst] }
        }
    } else {
        foreach pin [startpoints_to $ports] {
            set name [get_full_name $pin]
            if {[dict exists $arrival($clock) $name]} { lappend names $name }
        }
    }
    return [lsort -unique $names]
}

proc worst {side direction ports} {
    set where [expr {$direction eq "in" ? "-from" : "-to"}]
    with_output_to_variable text { report_checks -path_delay $side $where $ports -format end -group_path_count 1 -digits 1 }
    set slack ""
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s*(\((MET|VIOLATED)\))?\s*$} $line -> required arrived value]} {
            if {$slack eq "" || $value < $slack} { set slack $value }
        }
    }
    if {$slack eq ""} { return "-" }
    return [format %.1f $slack]
}

# offset: the group's mean arrival less the reference's; window: the latest
# late arrival in the group less the reference's early one for inputs, the
# reference's late arrival less the earliest early one in the group for
# outputs, the clock time that a minimum delay of 0 leaves to the data path.
puts $report [format "%-12s %-4s %6s %8s %8s %8s %8s %8s %8s %8s" group dir regs min mean max offset window setup hold]
foreach {name direction patterns clock} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} { fail "$name: no port matches $patterns" }
    set regs [group_registers $direction $ports $clock]
    set setup [worst max $direction $ports]
    set hold [worst min $direction $ports]
    if {![llength $regs]} {
        puts $report [format "%-12s %-4s %6d %8s %8s %8s %8s %8s %8s %8s" $name $direction 0 - - - - - $setup $hold]
        continue
    }
    set times [lsort -real [lmap reg $regs { dict get $arrival($clock) $reg }]]
    set average [mean $times]
    set edges [lmap reg $regs { early_late $reg $clock }]
    if {$direction eq "in"} {
        set window [expr {[tcl::mathfunc::max {*}[lmap pair $edges { lindex $pair 1 }]] - $early($clock)}]
    } else {
        set window [expr {$late($clock) - [tcl::mathfunc::min {*}[lmap pair $edges { lindex $pair 0 }]]}]
    }
    puts $report [format "%-12s %-4s %6d %8.1f %8.1f %8.1f %+8.1f %+8.1f %8s %8s" $name $direction [llength $regs] \
        [lindex $times 0] $average [lindex $times end] [expr {$average - $at($clock)}] $window $setup $hold]
}
close $report
puts "ARRIVALS DONE: $out"
