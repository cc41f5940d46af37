# The flow's scripts call these for the steps that the router does with
# commands of its own.

proc balance_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

proc check_routed_wiring {} {
    check_wiring
}

# Mends the markers that a route left, and returns how many remain.
proc mend_route_markers {} {
    return [finish_route]
}

# Rounds of setup, hold and limit repair on extracted wires, each routed and
# extracted again, and taken back if it loses.
# With missed_only, its hold repair pads only the ends under the margin, as
# repair_hold does.
proc repair_routed {rounds setup_margin hold_margin slew_margin rules route_args {missed_only 0}} {
    set hold_args [expr {$missed_only ? {-hold_args -hold_missed_only} : {}}]
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args $route_args \
        -design_args [list -slew_margin $slew_margin] {*}$hold_args
}

proc stream_gds {technology cells empty out} {
    write_gds -tech $technology -cells $cells -allow_empty $empty $out
}

# With 0, repairs leave nets into and over hardened blocks, and resets, without
# buffers against switching neighbours, which no limit of sign-off asks for.
proc set_block_noise_repair {on} {
    set_signoff_parts -noise_cures $on
}

# Hold repair that pads only the ends under the margin. By default the
# router's repair also pads ends that already meet it, through buffers on the
# nets they share with failing ends.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Setup repair. With few_cells it keeps to steps that change a few cells at a
# time. Otherwise, where any end misses the margin, the router sizes every
# cell together for slack and area, on paths that met too.
proc repair_setup {margin few_cells} {
    if {$few_cells} {
        repair_timing -setup -setup_margin $margin -few_cells
    } else {
        repair_timing -setup -setup_margin $margin
    }
}
