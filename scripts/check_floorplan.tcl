set level $::env(LEVEL)
set stage $::env(STAGE)
source build/kit/kit.tcl
source flow/$level.tcl

# TARGETS
set target(lock_slice,utilization) 0.53
set target(lock_slice,signal_top) M5
set target(lock_slice,supply_pins) {M5}
set target(lock_slice,chains) {clk 8}
set target(lock_slice,pins) {
    bottom {clk}
    left {req_* rst_n scan_en test_mode scan_in*}
    right {gnt_* scan_out*}
}
set target(lock_slice,sram_pins) centre
set target(lock_coordinator,utilization) {}
set target(lock_coordinator,signal_top) M7
set target(lock_coordinator,supply_pins) {M9}
set target(lock_coordinator,chains) {clk 8 ts_clk 1}
set target(lock_coordinator,pins) {
    left {hdr_*}
    right {rsp_*}
    top:east {ts_*}
    bottom {clk rst_n scan_en test_mode scan_in* scan_out*}
}
set target(lock_coordinator,sram_pins) centre
set target(lock_coordinator,channel) 12.0
set target(lock_coordinator,spare_capacity) {u_ingress.u_context_alloc.* 24}   ;# revision 2's change, in flops
set target(scan_in_reach) 10.0
set target(halo) 0.5

set failures 0
set checks 0
proc result {name ok text} {
    global failures checks
    incr checks
    if {$ok} { puts "CHECK $name: PASS $text" } else { puts "CHECK $name: FAIL $text"; incr failures }
}

# DESIGN
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs) $flow(block_lefs)] { read_lef $lef }
read_def build/$level/$stage.def
# FAULTS names a script that damages the design, for the check's own test.
if {[info exists ::env(FAULTS)] && $::env(FAULTS) ne ""} { source $::env(FAULTS) }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set die [$block getDieArea]
set core [$block getCoreArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set goal $target($level,utilization)
if {$goal eq ""} {
    result utilization 1 [format "%.1f%%; no target at this level" [expr {100 * $utilization}]]
} else {
    result utilization_setting [expr {$flow(utilization_target) == $goal}] "settings aim at $flow(utilization_target), target $goal"
    # The hold buffers and the clock tree come after placement, so their
    # expected area is counted in.
    set tolerance $flow(utilization_tolerance)
    set final [expr {($cell_area + $macro_area + $flow(area_to_come)) / $core_area}]
    result utilization [expr {abs($final - $goal) <= $tolerance}] \
        [format "%.1f%% placed, %.1f%% with %.0f um2 to come, of %.0f um2, target %.0f%% within %.0f points" \
            [expr {100 * $utilization}] [expr {100 * $final}] $flow(area_to_come) $core_area [expr {100 * $goal}] [expr {100 * $tolerance}]]
}

# MACROS AND KEEP-OUTS
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]
set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    # A mirrored SRAM has its pins on its east edge, which must lie on the
    # 0.036 um grid instead of the site grid.
    if {[$inst getOrient] eq "MY"} {
        set x_on_grid [expr {[$box xMax] % round(0.036 * $dbu) == 0}]
    } else {
        set x_on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0}]
    }
    set on_grid [expr {$x_on_grid && ([$box yMin] - [$core yMin]) % $row_height == 0}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    result macro_place:$name [expr {$on_grid && $inside && $fixed}] "on the site grid $on_grid, inside the core $inside, fixed $fixed"
    foreach other $boxes {
        lassign $other other_name other_box
        set overlap [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
        if {$overlap} { result macro_overlap:$name 0 "overlaps $other_name" }
    }
    lappend boxes [list $name $box]
}

# No row and no cell may lie within the halo of a macro.
set halo [expr {round($target(halo) * $dbu)}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
            incr intruders
            puts "  row [$row getName] within the keep-out of [$inst getName]"
        }
    }
}
foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set c [$inst getBBox]
    foreach inst_macro $macros {
        set box [$inst_macro getBBox]
        if {[$c xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$c xMax] && [$c yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$c yMax]} {
            incr intruders
            puts "  cell [$inst getName] within the keep-out of [$inst_macro getName]"
        }
    }
}
result keep_out [expr {$intruders == 0}] "$intruders rows or cells within $target(halo) um of a macro or block"

# MACRO ORIENTATION
# The SRAM's pins are on its west edge in R0, so MY turns them east. With
# "centre" they face the middle between the westmost and eastmost SRAMs.
set sram_left 1e12
set sram_right -1e12
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $flow(macro_master)} continue
    set sram_left [expr {min($sram_left, [[$inst getBBox] xMin])}]
    set sram_right [expr {max($sram_right, [[$inst getBBox] xMax])}]
}
set sram_middle [expr {($sram_left + $sram_right) / 2}]
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $flow(macro_master)} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} { result macro_orient:[$inst getName] 0 "$orient"; continue }
    set box [$inst getBBox]
    set faces [expr {$orient eq "MY" ? "east" : "west"}]
    if {$target($level,sram_pins) eq "centre"} {
        set wanted [expr {([$box xMin] + [$box xMax]) / 2 < $sram_middle ? "east" : "west"}]
    } else {
        set wanted $target($level,sram_pins)
    }
    result macro_orient:[$inst getName] [expr {$faces eq $wanted}] "$orient, pins face $faces, wanted $wanted"
}

# CHANNELS
if {[info exists target($level,channel)]} {
    set slices {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $flow(block_master)} { lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] }
    }
    set slices [lsort -integer -index 0 $slices]
    set widest 0
    for {set i 1} {$i < [llength $slices]} {incr i} {
        set gap [expr {[lindex $slices $i 0] - [lindex $slices $i-1 1]}]
        set widest [expr {max($widest, $gap)}]
    }
    result channels [expr {[llength $slices] == 4 && [um $widest] <= $target($level,channel)}] \
        [format "%d slices, widest channel %.2f um, at most %.1f" [llength $slices] [um $widest] $target($level,channel)]
}

# PIN SIDES
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set pins [$bterm getBPins]
    if {![llength $pins]} { return {none 0} }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] <= [$die yMin]} { return [list bottom $x] }
    if {[$box yMax] >= [$die yMax]} { return [list top $x] }
    if {[$box xMin] <= [$die xMin]} { return [list left $y] }
    if {[$box xMax] >= [$die xMax]} { return [list right $y] }
    return [list inside $x]
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {edge patterns} $target($level,pins) {
        foreach pattern $patterns { if {$wanted eq "" && [string match $pattern $name]} { set wanted $edge } }
    }
    lassign [pin_edge $bterm] edge where
    set ok [expr {$wanted ne "" && [lindex [split $wanted :] 0] eq $edge}]
    if {$ok && $wanted eq "top:east"} { set ok [expr {$where > $die_middle}] }
    if {!$ok} {
        incr misplaced
        puts "  $name on $edge, wanted [expr {$wanted eq {} ? {no edge} : $wanted}]"
    }
}
result pin_sides [expr {$misplaced == 0}] "$misplaced ports off their edge"
lassign [pin_edge [$block findBTerm clk]] edge where
result clock_pin [expr {$edge eq "bottom" && abs([um $where] - [um $die_middle]) <= 1.0}] \
    [format "clk on %s at %.2f um, middle %.2f" $edge [um $where] [um $die_middle]]

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $target($level,signal_top)] getRoutingLevel]
lassign $kit(signal_layers,$level) low high
result signal_layers [expr {[[$tech findLayer $high] getRoutingLevel] <= $top_level}] "the flow routes signals on $low to $high, at most $target($level,signal_top)"
lassign $kit(clock_layers,$level) low high
result clock_layers [expr {[[$tech findLayer $high] getRoutingLevel] <= $top_level}] "the flow routes clocks on $low to $high, at most $target($level,signal_top)"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
        }
    }
}
result signal_pins [expr {$high_pins == 0}] "$high_pins signal pin shapes above $target($level,signal_top)"
set supply_layers {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { result supply_pins:$net 0 "no supply port"; continue }
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    set layers [lsort -unique $layers]
    result supply_pins:$net [expr {$layers eq [lsort $target($level,supply_pins)]}] "on [join $layers {, }], target [join $target($level,supply_pins) {, }]"
}
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} { lappend straps [$layer getName] }
        }
    }
}
set straps [lsort -unique $straps]
set highest [lindex [lsort -integer [lmap name $straps { [$tech findLayer $name] getRoutingLevel }]] end]
set supply_top [lindex $kit(supply_layers,$level) 1]
result supply_layers [expr {$highest ne "" && $highest <= [[$tech findLayer $supply_top] getRoutingLevel]}] "grid on [join $straps {, }], at most $supply_top"

# FLOORPLAN STAGE
# Before placement the chains, spares and scan input buffers do not exist
# yet. Run on the floorplan or grid stage, the check holds the floorplan
# alone and names what it leaves to the placed stage.
if {$stage in {2_floorplan 3_pdn}} {
    puts "  left to the placed stage: chains, chains_cover, plain_flops, chain_balance, spare_*, scan_in_buffers"
    puts [format "FLOORPLAN CHECK %s: %d checks, %d failed, %s %s (floorplan only)" [expr {$failures ? "FAIL" : "PASS"}] $checks $failures $level $stage]
    exit [expr {$failures ? 1 : 0}]
}

# SCAN CHAINS
# The scan loads of a net, looking through the buffers and inverters that
# repair puts between a flop and the next.
proc scan_successors {net k {depth 0}} {
    set next {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$k\]"} { lappend next [list end $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
            lappend next [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$k\]"} {
            lappend next [list block $inst]
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master] && $depth < 32} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend next {*}[scan_successors $out $k [expr {$depth + 1}]] }
        }
    }
    return $next
}
set on_chain {}
set lengths {}
set broken 0
set k 0
foreach {clock count} $target($level,chains) {
    for {set i 0} {$i < $count} {incr i; incr k} {
        set bterm [$block findBTerm "scan_in\[$k\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { result chain:$k 0 "scan_in\[$k\] drives nothing"; incr broken; continue }
        set net [$bterm getNet]
        set length 0
        set blocks 0
        set end ""
        set domain_ok 1
        while {$length < 100000} {
            set next [scan_successors $net $k]
            if {[llength $next] != 1} { set end "a net with [llength $next] scan loads after $length flops"; break }
            lassign [lindex $next 0] kind inst
            if {$kind eq "end"} { set end ok; break }
            if {$kind eq "block"} {
                incr blocks
                set net [[$inst findITerm "scan_out\[$k\]"] getNet]
                if {$net eq "NULL"} { set end "an open scan_out of [$inst getName]"; break }
                continue
            }
            if {[dict exists $on_chain [$inst getName]]} { set end "[$inst getName] twice"; break }
            dict set on_chain [$inst getName] $k
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} { set end "an open QN at [$inst getName]"; break }
        }
        set wanted_blocks [expr {$clock eq "clk" && [info exists flow(block_master)] ? 4 : 0}]
        set ok [expr {$end eq "ok" && $blocks == $wanted_blocks && $length > 0}]
        if {!$ok} { incr broken }
        lappend lengths $length
        if {$end eq "ok"} { set end "scan_out\[$k\]" }
        result chain:$k $ok "$clock, $length flops, $blocks slices, ends at $end"
    }
}
set scan_flops 0
set plain_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[string match DFFHQN* $master]} { lappend plain_flops [$inst getName] }
}
result chains_cover [expr {[dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of $scan_flops scan flops on a chain"
set synchronizers {}
set list [open build/$level/1_synth.sync.txt]
foreach line [split [read $list] \n] { if {$line ne ""} { lappend synchronizers $line } }
close $list
set stray 0
foreach name $plain_flops {
    set inside 0
    foreach prefix $synchronizers { if {[string first "$prefix." $name] == 0} { set inside 1 } }
    if {!$inside} { incr stray; puts "  $name is a plain flop outside a synchronizer" }
}
result plain_flops [expr {$stray == 0}] "[llength $plain_flops] plain flops, all in synchronizers: [expr {$stray == 0}]"
set clock_chains [lindex $target($level,chains) 1]
set core_lengths [lrange $lengths 0 [expr {$clock_chains - 1}]]
if {[llength $core_lengths]} {
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    # The spare flops go into chains near their islands, not into the
    # shortest, so the core chains may part by 1% of the longest.
    set spread [expr {max(2, int(0.01 * $longest))}]
    result chain_balance [expr {$longest - $shortest <= $spread}] "core chains of $shortest to $longest flops, at most $spread apart"
}

# SPARE CELLS
source scripts/check_spares.tcl

# SCAN INPUT BUFFERS
# Each scan input drives one buffer and nothing else, standing near its pin.
set scan_inputs 0
set faults {}
set farthest 0
set farthest_name ""
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name]} continue
    incr scan_inputs
    set net [$bterm getNet]
    set loads [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {[llength $loads] != 1} { lappend faults "$name has [llength $loads] loads"; continue }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { lappend faults "$name drives [[$inst getMaster] getName] [$inst getName]"; continue }
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend faults "$name has no pin shape"; continue }
    set pin [[lindex $pins 0] getBBox]
    set cell [$inst getBBox]
    set distance [um [expr {abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2.0) + abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2.0)}]]
    if {$distance > $target(scan_in_reach)} { lappend faults [format "%s buffer %s %.2f um from its pin" $name [$inst getName] $distance] }
    if {$distance > $farthest} { set farthest $distance; set farthest_name $name }
}
set text [format "%d scan inputs, each into one buffer, farthest %.2f um from its pin at %s, at most %.0f" $scan_inputs $farthest $farthest_name $target(scan_in_reach)]
if {[llength $faults]} { set text [join $faults {; }] }
result scan_in_buffers [expr {$scan_inputs > 0 && ![llength $faults]}] $text

puts [format "FLOORPLAN CHECK %s: %d checks, %d failed, %s %s" [expr {$failures ? "FAIL" : "PASS"}] $checks $failures $level $stage]
exit [expr {$failures ? 1 : 0}]
