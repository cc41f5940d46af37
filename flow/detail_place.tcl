source flow/setup.tcl
read_views
read_db $build/4_spares.odb
read_constraints
block_noise_repair
set_routing_layers -signal [join $kit(signal_layers,$level) -] -clock [join $kit(clock_layers,$level) -]

# PORT BUFFERS
# Every port that switches meets a buffer, not logic. Inputs held by case
# analysis are left out by buffer_ports and get theirs from insert_buffer.
buffer_ports -inputs -outputs
foreach port $flow(held_inputs) {
    set net [get_nets -of_objects [get_ports $port]]
    if {![llength [get_pins -of_objects $net -filter "direction == input"]]} continue
    insert_buffer -net $net -buffer_cell $flow(port_buffer) -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# SCAN INPUT BUFFERS
# Each scan input meets a buffer at its pin, so that the wire to its first
# cell is inside the hand-off's timing model. At the top buffer_ports leaves
# the scan inputs, which go straight to the first slice's pins, and without a
# buffer the shift-mode views put up to 14 fF of wire at the pin as one load,
# 9.9 ps off flat timing at scan_in[3] on release 1.1's top; release 1.2's
# ECO added these buffers by hand. Placement's repair had put inverters on
# those nets 28 to 54 um from the pins, so a load that is not a buffer within
# 5 um of the pin gets one ahead of it. The buffer and the port's net are
# kept from repair.
set block [ord::get_db_block]
set buffered 0
set pinned {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set loads [$net getITerms]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    if {[llength $loads] == 1} {
        set load [[lindex $loads 0] getInst]
        lassign [$load getLocation] x y
        if {[string match BUF* [[$load getMaster] getName]] && abs($x - [$pin xMin]) + abs($y - [$pin yMin]) <= 5 * [$block getDbUnitsPerMicron]} {
            $load setDoNotTouch 1
            $net setDoNotTouch 1
            lappend pinned $load
            continue
        }
    }
    set name [regsub -all {\W} [$bterm getName] _]
    set buffered_net [odb::dbNet_create $block ${name}buffered]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered_net
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $flow(scan_in_buffer)] ${name}buffer]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $buffered_net
    $inst setLocation [expr {max([$pin xMin], 0)}] [expr {max([$pin yMin], 0)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    lappend pinned $inst
    incr buffered
}
global_connect
puts "scan input buffers: $buffered added"

# Legalized once at their pins and then fixed, since improve_placement
# pulled them 33 to 49 um toward the first slice's scan pins at the top, and
# 12 to 24 um away in the slice.
if {[llength $pinned]} {
    detailed_placement -max_displacement $flow(max_displacement)
    foreach inst $pinned { $inst setPlacementStatus FIRM }
}

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $flow(slew_margin)
repair_timing -setup
detailed_placement -max_displacement $flow(max_displacement)
improve_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/5_dplace.slack.txt
report_tns -digits 1 >> $build/5_dplace.slack.txt
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/5_dplace.paths.txt
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $flow(macro_master)"] -filter "direction == input"]
report_checks -path_delay max -to $sram_pins -group_path_count 10 -format full_clock_expanded -digits 1 > $build/5_dplace.sram_paths.txt
report_design_area > $build/5_dplace.area.txt
check_slvt_share

save_stage 5_dplace
