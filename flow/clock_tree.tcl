source flow/setup.tcl
read_views {slow fast}
read_db $build/5_dplace.odb
read_constraints
block_noise_repair
route_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, which clocks
# them well ahead of the flops that feed them and costs hold buffers. They are
# taken off the clock net here, and each SRAM gets a buffer of its own on the
# register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(macro_master)} continue
    set pins {}
    foreach pin $flow(macro_clock_pins) {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin has no clock" }
        lappend pins $iterm
        $iterm disconnect
    }
    lappend macro_clocks [list $inst $pins]
}

# TREE
clock_tree_synthesis -root_buf $kit(clock_root) -buf_list $kit(clock_buffers) \
    -max_skew $flow(clock_max_skew) -max_slew $flow(clock_max_slew) -apply_ndr root_only

# Leaf nets reach the clock port through buffers alone, so a gated branch is
# never chosen.
proc ungated_leaf {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq $port}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {$driver eq "" || $flops == 0} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {![ungated_leaf $net $flow(clock_port)]} continue
    lappend leaves [list $net [$driver getInst]]
}
if {![llength $leaves]} { fail "no ungated leaf of the register tree" }

# Each SRAM's buffer is driven from the net ahead of the leaf buffer nearest
# its clock pins, so that the SRAM is clocked with the flops around it.
set macro_buffer [[ord::get_db] findMaster $flow(macro_clock_buffer)]
foreach item $macro_clocks {
    lassign $item sram pins
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net buffer
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} { set best $buffer; set best_distance $distance }
    }
    set parent [[$best findITerm A] getNet]
    set name [string map {. _} [$sram getName]]_clock
    set buffer [odb::dbInst_create $block $macro_buffer ${name}_buffer]
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s clocked by %s from %s, beside leaf %s %.1f um away" [$sram getName] [$buffer getName] \
        [$parent getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
detailed_placement -max_displacement $flow(max_displacement)

# TIMING AFTER THE TREE
read_constraints_propagated
balance_clock_tree $flow(clock_max_skew)
estimate_parasitics -placement

# SCAN ORDER
# The chains are regrouped on the balanced tree, whose leaf arrivals set
# their order.
source flow/scan_order.tcl
estimate_parasitics -placement
repair_design -slew_margin $flow(slew_margin)
repair_timing -setup -setup_margin $flow(cts_setup_margin)
repair_hold $flow(hold_margin)
detailed_placement -max_displacement $flow(max_displacement)
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_insertion $build/6_cts.clock.txt
report_cts -out_file $build/6_cts.cts.txt
report_slacks $build/6_cts.slack.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/6_cts.paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $build/6_cts.hold_paths.txt
report_checks -path_delay max -scene slow -format end -group_path_count 500 -endpoint_path_count 1 -digits 1 > $build/6_cts.endpoints.txt
report_design_area > $build/6_cts.area.txt
check_slvt_share

save_stage 6_cts
