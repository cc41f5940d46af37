source flow/setup.tcl
read_views
read_db $build/3_pdn.odb
read_constraints

# CORRIDOR
# Every wire into a slice pin runs along the corridor, so global placement
# may fill only a share of its rows under the slices, which leaves tracks for
# those wires. The blockage is removed again, since the taps stand in it.
set block [ord::get_db_block]
set corridor ""
if {[info exists flow(corridor_density)]} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set left 1e9
    set right 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $flow(block_master)} continue
        set left [expr {min($left, [[$inst getBBox] xMin] / $dbu)}]
        set right [expr {max($right, [[$inst getBBox] xMax] / $dbu)}]
    }
    set core [$block getCoreArea]
    set bottom [expr {[$core yMin] / $dbu}]
    set corridor [create_blockage -region [list $left $bottom $right [expr {$bottom + $flow(corridor)}]] \
        -max_density $flow(corridor_density)]
}

# STRIP ABOVE THE SLICES
# The strip between the slices and the north edge belongs to no zone. Left
# open, it took the lane queues of the third and fourth lanes on their way
# east (506 flops), and the clock trunk followed them there.
set strip ""
if {[info exists flow(strip_density)]} {
    set slices_top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $flow(block_master)} continue
        set slices_top [expr {max($slices_top, [[$inst getBBox] yMax] / $dbu)}]
    }
    set strip [create_blockage -region [list $left $slices_top $right [expr {[$core yMax] / $dbu}]] \
        -max_density $flow(strip_density)]
}

# REGIONS
# Each region keeps the cells whose names match its patterns inside its box,
# through global and detailed placement. The region is inclusive, yet once
# placed no other cell stood in it, port buffers and repeaters included.
if {[info exists flow(regions)]} {
    set dbu [$block getDbUnitsPerMicron]
    foreach {name patterns box} $flow(regions) {
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set group [odb::dbGroup_create $region $name]
        set members 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} { $group addInst $inst; incr members; break }
            }
        }
        if {!$members} { fail "region $name: no cell matches $patterns" }
        puts "region $name: $members cells in $box"
    }
}

# GLOBAL PLACEMENT
set_routing_layers -signal [join $kit(signal_layers,$level) -] -clock [join $kit(clock_layers,$level) -]
global_placement -timing_driven -density $flow(density) -overflow $flow(overflow)
foreach blockage [list $corridor $strip] {
    if {$blockage ne ""} { odb::dbBlockage_destroy $blockage }
}

# SCAN STITCH
source flow/scan_stitch.tcl

# CONSTRAINT CHECKS
# Every register is timed once the chains are stitched, as at sign-off.
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[regexp {[1-9][0-9]* unconstrained endpoints} $unconstrained]} {
    puts $unconstrained
    fail "unconstrained endpoints"
}

save_stage 4_gplace
