set level $::env(LEVEL)
set build build/$level
source build/kit/kit.tcl
source flow/$level.tcl
set_thread_count $::env(FLOW_THREADS)

proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# With two corners or more, each library is read for its own corner, so that
# hold is repaired at the fast corner and setup at the slow one in one session.
proc read_views {{corners slow}} {
    global kit flow
    read_lef $kit(tech_lef)
    foreach lef [concat $kit(cell_lefs) $kit(macro_lefs) $flow(block_lefs)] { read_lef $lef }
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib $kit(libs,$corner) { read_liberty {*}$option $lib }
        foreach lib $flow(block_libs) { read_liberty {*}$option [string map [list _slow.lib _$corner.lib] $lib] }
    }
}

proc read_constraints {} {
    global kit level
    read_sdc constraints/$level/func.sdc
    source $kit(rc)
    # Layer values fitted to OpenRCX on the routed slice replace the
    # platform's, which were 12 to 55% off on M2 to M5.
    source flow/layer_rc.tcl
    # Clock wires are estimated on M5, where the tree is routed, rather than
    # by the platform's mean over all layers (51 ohm/um against 19).
    set_wire_rc -clock -layer M5
    set_dont_use $kit(dont_use)
}

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the SDC is read again after parasitics are known.
proc read_constraints_propagated {{parasitics -placement}} {
    global level
    set ::clock_tree_built 1
    read_constraints
    if {$parasitics eq "-extracted"} {
        extract_routed
    } else {
        estimate_parasitics $parasitics
    }
    read_sdc constraints/$level/func.sdc
}

# The router's extraction reaches the timer only with -for_timing (or by
# write_spef and read_spef). Without it the slice's timing views were
# written with no wires, up to 125 ps off flat timing at its ports.
proc extract_routed {args} {
    global kit
    extract_parasitics -ext_model_file $kit(rcx_rules) -for_timing {*}$args
}

# Design repair of the nets that case analysis holds constant, the scan
# enable and test mode trees. Under the functional constraints the timer
# takes their slew as ideal at the constant, and on one top it read a leaf of
# the scan enable tree at 86 ps where its extraction without the constant
# read 407 ps (sign-off, which limits these nets in every mode: 363 ps
# against 320 ps at SS). Where the level sets flow(repair_held_inputs),
# design repair runs once more with their case analysis lifted, and the
# constraints are then read again.
proc repair_held_inputs {} {
    global flow level
    if {![info exists flow(repair_held_inputs)] || !$flow(repair_held_inputs)} return
    foreach port $flow(held_inputs) { unset_case_analysis [get_ports $port] }
    repair_design -slew_margin $flow(slew_margin)
    read_sdc constraints/$level/func.sdc
}

# Buffers against switching neighbours on nets into and over blocks, where
# the level sets flow(block_noise_repair).
proc block_noise_repair {} {
    global flow
    if {[info exists flow(block_noise_repair)]} { set_block_noise_repair $flow(block_noise_repair) }
}

proc route_layers {} {
    global kit level
    set_routing_layers -signal [join $kit(signal_layers,$level) -] -clock [join $kit(clock_layers,$level) -]
}

proc report_insertion {file} {
    set out [open $file w]
    foreach corner [sta::scenes] {
        set name [$corner name]
        with_output_to_variable text { report_clock_latency -corner $name -digits 1 }
        puts $out "corner $name\n$text"
        with_output_to_variable text { report_clock_skew -corner $name -digits 1 }
        puts $out $text
    }
    close $out
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    write_verilog $build/$name.v
}

proc check_slvt_share {} {
    global kit
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
        incr cells
        if {[string match *$kit(slvt_suffix) [$master getName]]} { incr slvt }
    }
    set share [expr {$cells ? double($slvt) / $cells : 0.0}]
    puts [format "SLVT share: %d of %d cells, %.1f%% (cap %.0f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $kit(slvt_cap)}]]
    if {$share > $kit(slvt_cap)} { fail "SLVT share over the cap" }
}

# Worst and total negative slack of each corner, from the endpoint lists,
# since the plain reports read only the first corner.
proc report_slacks {file} {
    set out [open $file w]
    foreach side {max min} {
        foreach scene [sta::scenes] {
            set corner [$scene name]
            with_output_to_variable text {
                report_checks -path_delay $side -scene $corner -format end -group_path_count 100000 -endpoint_path_count 1 -digits 1
            }
            set worst ""
            set total 0.0
            set failing 0
            foreach line [split $text \n] {
                if {![regexp {\s(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s*(\((MET|VIOLATED)\))?\s*$} $line -> required arrival slack]} continue
                if {$worst eq "" || $slack < $worst} { set worst $slack }
                if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
            }
            puts $out [format "%s %s worst %s tns %.1f failing %d" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $failing]
        }
    }
    close $out
}
