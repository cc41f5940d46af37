set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_final"}]
source build/kit/kit.tcl
source flow/$level.tcl
set dir [expr {[info exists ::env(LEVEL_DIR)] ? $::env(LEVEL_DIR) : "build/$level"}]

# TARGETS
set target(utilization) 0.53
set target(utilization_tolerance) 0.01
set target(channel) 12.0
set target(aspect) 2.5
set target(aspect_tolerance) 0.25
set target(slvt) 0.25

set failures 0
proc result {name ok text} {
    global failures
    if {$ok} { puts "TARGET $name: PASS $text" } else { puts "TARGET $name: FAIL $text"; incr failures }
}

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs) $flow(block_lefs)] { read_lef $lef }
if {![file isfile $dir/$stage.def]} { puts "TARGET FAIL: missing $dir/$stage.def"; exit 1 }
read_def $dir/$stage.def
# FAULTS names a script that damages the design, for the check's own test.
if {[info exists ::env(FAULTS)] && $::env(FAULTS) ne ""} { source $::env(FAULTS) }
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# CELLS
set area 0.0
set cells 0
set slvt 0
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend blocks $inst
    } elseif {[$master getType] in {CORE_SPACER}} {
        continue
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
        incr cells
        if {[string match *$kit(slvt_suffix) [$master getName]]} { incr slvt }
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
if {$cells == 0} { puts "TARGET FAIL: no cells in the layout"; exit 1 }

# SLVT SHARE
set share [expr {double($slvt) / $cells}]
result slvt [expr {$share <= $target(slvt)}] [format "%d of %d cells, %.1f%%, at most %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $target(slvt)}]]

# UTILIZATION
# Cells, taps and macros over the core; fill is left out.
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {$area / $core_area}]
if {$flow(utilization_target) ne ""} {
    result utilization [expr {abs($utilization - $target(utilization)) <= $target(utilization_tolerance)}] \
        [format "%.1f%%, target %.0f%% within %.0f points" [expr {100 * $utilization}] [expr {100 * $target(utilization)}] [expr {100 * $target(utilization_tolerance)}]]
}

# CHANNELS AND ASPECT
# Only the top holds the slices, in one row from west to east.
if {[info exists flow(block_master)]} {
    set slices [lsort -real -index 0 [lmap inst $blocks {
        if {[[$inst getMaster] getName] ne $flow(block_master)} continue
        list [expr {[[$inst getBBox] xMin] / $dbu}] [expr {[[$inst getBBox] xMax] / $dbu}]
    }]]
    if {[llength $slices] != 4} { puts "TARGET FAIL: [llength $slices] slices found, four expected"; exit 1 }
    set widest 0.0
    for {set i 1} {$i < 4} {incr i} {
        set widest [expr {max($widest, [lindex $slices $i 0] - [lindex $slices $i-1 1])}]
    }
    result channels [expr {$widest <= $target(channel)}] [format "widest channel %.2f um, at most %.1f" $widest $target(channel)]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    result aspect [expr {abs($aspect - $target(aspect)) <= $target(aspect_tolerance)}] \
        [format "%.2f:1, about %.1f:1 (within %.2f)" $aspect $target(aspect) $target(aspect_tolerance)]
}

if {$failures} { puts "TARGET FAIL: $failures targets missed"; exit 1 }
puts "TARGET PASS: $level"
