set level $::env(LEVEL)
set build build/$level
source build/kit/kit.tcl
source flow/$level.tcl
set_thread_count $::env(FLOW_THREADS)

proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc read_views {{corner slow}} {
    global kit flow
    read_lef $kit(tech_lef)
    foreach lef [concat $kit(cell_lefs) $kit(macro_lefs) $flow(block_lefs)] { read_lef $lef }
    foreach lib $kit(libs,$corner) { read_liberty $lib }
    foreach lib $flow(block_libs) { read_liberty [string map [list _slow.lib _$corner.lib] $lib] }
}

proc read_constraints {} {
    global kit level
    read_sdc constraints/$level/func.sdc
    source $kit(rc)
    set_dont_use $kit(dont_use)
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
