source flow/setup.tcl
read_views
read_verilog $build/1_synth.v
link_design $level
read_constraints

# DIE AND ROWS
initialize_floorplan -die_area $flow(die) -core_area $flow(core) -site $kit(site)
source $kit(tracks)
set block [ord::get_db_block]
lassign $flow(core) core_left core_bottom core_right core_top

proc instances_of {master pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc snap {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# MACRO GRID
# The pins of an SRAM or a slice sit on M4 tracks only where its origin lies
# on a multiple of both the M4 pitch (0.048 um) and the row height, so macros
# are snapped to 2.16 um from the die's origin in y; off track the router
# finds no way into them.
set flow(macro_y_grid) 2.160

# SLICES
set blocks_right $core_left
if {[info exists flow(block_master)]} {
    set slices [instances_of $flow(block_master) $flow(block_pattern)]
    if {[llength $slices] != 4} { fail "expected four instances of $flow(block_master), found [llength $slices]" }
    set master [[ord::get_db] findMaster $flow(block_master)]
    set slice_width [expr {[$master getWidth] / 1000.0}]
    # A slice's pins lie on its own M3 and M4 tracks, so it is placed on a
    # multiple of 0.108 um in x (M3 pitch and site width) and of 2.16 um in
    # y (M4 pitch and row height), where the top's tracks meet them.
    set x [snap [expr {$core_left + $flow(ingress_width)}] 0 0.108]
    set y [snap [expr {$core_bottom + $flow(corridor)}] 0 $flow(macro_y_grid)]
    foreach name $slices {
        place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
        set blocks_right [expr {$x + $slice_width}]
        set x [expr {[snap [expr {$x + $slice_width + $flow(channel)}] 0 0.108] + 0.108}]
    }
}

# SRAMS
set sram [[ord::get_db] findMaster $flow(macro_master)]
set sram_width [expr {[$sram getWidth] / 1000.0}]
set sram_height [expr {[$sram getHeight] / 1000.0}]
set columns [dict keys $flow(macro_columns)]
foreach column $columns { set stack($column) {} }
foreach pattern $flow(macro_stack) {
    set names [instances_of $flow(macro_master) $pattern]
    set share [expr {[llength $names] / [llength $columns]}]
    if {$share * [llength $columns] != [llength $names]} { fail "$pattern: [llength $names] SRAMs do not split over the columns" }
    foreach column $columns {
        lappend stack($column) {*}[lrange $names 0 $share-1]
        set names [lrange $names $share end]
    }
}
foreach {column orientation} $flow(macro_columns) {
    switch $column {
        west { set x $core_left }
        east { set x [snap [expr {$core_right - $sram_width}] $core_left 0.054] }
        merge { set x [snap [expr {$blocks_right + $flow(channel)}] $core_left 0.054] }
    }
    # A mirrored SRAM has its pins on its east edge, which is put on the
    # 0.036 um grid that the unmirrored edge has; off it, wires into the
    # pins break M4 spacing to the SRAM's own supply pins.
    if {$orientation eq "MY"} {
        set x [expr {ceil(($x + $sram_width) / 0.036 - 1e-6) * 0.036 - $sram_width}]
    }
    set top $core_top
    foreach name $stack($column) {
        set y [snap [expr {$top - $sram_height}] 0 $flow(macro_y_grid)]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        set top [expr {$y - $flow(macro_gap)}]
    }
}

# MACRO CHECK
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "$name is not placed" }
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach other $placed {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps $other_name"
        }
    }
    lappend placed [list $name $box]
}

# PLAIN CHANNELS
# The rows in the channels between slices are removed, so no cell and no tap
# is placed there.
lassign $flow(macro_halo) halo_x halo_y
if {[info exists flow(plain_channels)]} {
    cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
    set lefts {}
    set rights {}
    foreach name $slices {
        set box [[$block findInst $name] getBBox]
        lappend lefts [$box xMin]
        lappend rights [$box xMax]
    }
    for {set i 1} {$i < [llength $slices]} {incr i} {
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] >= [lindex $rights $i-1] && [$box xMax] <= [lindex $lefts $i]} { odb::dbRow_destroy $row }
        }
    }
}

# TAPS AND KEEP-OUTS
# The halo cuts the rows around every macro and block, so no cell is placed
# there; it leaves room for the SRAM pins' escape routes.
tapcell -distance $flow(tap_distance) -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell) \
    -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
lassign $flow(die) die_left die_bottom die_right die_top
set middle [expr {($die_left + $die_right) / 2.0}]
# The side spans below the macros end at the halo of the lowest macro that
# stands at that side of the core.
set dbu [$block getDbUnitsPerMicron]
set macro_bottom(left) $die_top
set macro_bottom(right) $die_top
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bottom [expr {[$box yMin] / double($dbu) - $halo_y}]
    if {[$box xMin] / double($dbu) <= $core_left + 1.0} { set macro_bottom(left) [expr {min($macro_bottom(left), $bottom)}] }
    if {[$box xMax] / double($dbu) >= $core_right - 1.0} { set macro_bottom(right) [expr {min($macro_bottom(right), $bottom)}] }
}
set spans [dict create \
    left:south [format "left:%.3f-%.3f" [expr {$die_bottom + 1.0}] $macro_bottom(left)] \
    right:south [format "right:%.3f-%.3f" [expr {$die_bottom + 1.0}] $macro_bottom(right)] \
    bottom:west [format "bottom:%.3f-%.3f" [expr {$die_left + 1.0}] [expr {$middle - 1.0}]] \
    bottom:east [format "bottom:%.3f-%.3f" [expr {$middle + 1.0}] [expr {$die_right - 1.0}]] \
    bottom:middle [format "bottom:%.3f-%.3f" [expr {$middle - 40.0}] [expr {$middle + 40.0}]] \
    top:east [format "top:%.3f-%.3f" [expr {$die_right - 70.0}] [expr {$die_right - 1.0}]] \
    left:* left:* right:* right:*]
foreach {span patterns} $flow(pin_edges) {
    set ports {}
    foreach pattern $patterns { lappend ports {*}[get_ports $pattern] }
    set_io_pin_constraint -pin_names $ports -region [dict get $spans $span]
}
lassign $flow(pin_layers) horizontal vertical
place_pin -pin_name $flow(clock_port) -layer $vertical -location [list $middle $die_bottom] -force_to_die_boundary
place_pins -hor_layers $horizontal -ver_layers $vertical -min_distance 2 -min_distance_in_tracks

# PIN PLAN
# From release 1.3 on, the pins stand where release 1.2's final DEF put them
# (constraints/LEVEL/pins.tcl, written by scripts/pin_plan.py), so that ports,
# shapes, order and outline stay, whatever order synthesis gives the bus
# bits. The placer's pins above are replaced shape for shape.
set pin_plan constraints/$level/pins.tcl
if {[file exists $pin_plan]} {
    set tech [[ord::get_db] getTech]
    proc pin_outline {x0 y0 x1 y1} {
        set die [[ord::get_db_block] getDieArea]
        if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [list $x0 $y0 $x1 $y1]} {
            fail "the pin plan's outline $x0 $y0 $x1 $y1 is not the die's"
        }
    }
    proc pin_shape {name layer x0 y0 x1 y1 status} {
        global tech planned
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL"} { fail "the pin plan names $name, which is no port" }
        # A pin may not be set FIXED here, and place_pin writes its pin FIRM, which
        # the DEF calls FIXED: such a pin (the clock's) must be where place_pin
        # put it.
        if {$status eq "FIXED"} {
            set bpins [$bterm getBPins]
            set box [expr {[llength $bpins] == 1 ? [lindex [[lindex $bpins 0] getBoxes] 0] : "NULL"}]
            if {$box eq "NULL" || [[$box getTechLayer] getName] ne $layer || \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $x0 $y0 $x1 $y1] || \
                [[lindex $bpins 0] getPlacementStatus] ni {FIRM FIXED LOCKED}} {
                fail "the fixed pin $name is not where the plan has it"
            }
            incr planned
            return
        }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus $status
        incr planned
    }
    set planned 0
    source $pin_plan
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
    }
    if {$planned != $ports} { fail "the pin plan places $planned pins of $ports ports" }
    puts "pin plan: $planned pins from $pin_plan"
}

# SCAN SWAP
source flow/scan_swap.tcl

save_stage 2_floorplan
