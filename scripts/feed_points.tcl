# Writes the [power] sources of signoff/lock_coordinator.toml to OUT: the points of
# each supply's top straps under its bumps. The bumps stand on a square grid
# of 28.28 um centred on the die, VDD and VSS alternating in both directions,
# so that each net has one bump per 1600 um2 and both nets reach every edge.
# VSS takes the south-west site. The other parity put 0.8 mV more VSS drop
# on the east context SRAMs of the 161 um high top, and 0.4 mV more on the
# 156 um high one of 394.9 um width (10.2 mV against 9.8 mV).
# Each bump is a 16 um pad that feeds every strap of its net that it covers
# at three points along it. The chip's bump grid runs on across the block's
# edges, so every site whose centre lies on the die counts, and a pad at the
# edge feeds only the straps under it. Counting only pads that lie wholly on
# the die dropped a row of the 156 um high top and left 21 um at the north
# and south edges without a bump.
set level lock_coordinator
source build/kit/kit.tcl
source flow/$level.tcl
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs) $flow(block_lefs)] { read_lef $lef }
# SOURCE names the folder of the layout, build/$level unless the hand-off
# reads another.
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "build/$level"}]
read_def $source/[expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_pdn"}].def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set spacing [expr {40.0 / sqrt(2.0)}]
set pad 16.0
set layer M9
set out [open $::env(OUT) w]

set columns [expr {int($width / $spacing) + 1}]
set rows [expr {int($height / $spacing) + 1}]
set left [expr {($width - ($columns - 1) * $spacing) / 2}]
set bottom [expr {($height - ($rows - 1) * $spacing) / 2}]

foreach {net parity} {VDD 1 VSS 0} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {![llength $straps]} { puts stderr "no $layer strap on $net"; exit 1 }
    set points {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            if {($column + $row) % 2 != $parity} continue
            set x [expr {$left + $column * $spacing}]
            set y [expr {$bottom + $row * $spacing}]
            foreach strap $straps {
                lassign $strap strap_left strap_right strap_bottom strap_top
                set middle [expr {($strap_left + $strap_right) / 2}]
                if {abs($middle - $x) > $pad / 2} continue
                foreach dy {-6.0 0.0 6.0} {
                    set at [expr {$y + $dy}]
                    if {$at > $strap_bottom && $at < $strap_top} { lappend points [format {["%s", %.3f, %.3f]} $layer $middle $at] }
                }
            }
        }
    }
    if {![llength $points]} { puts stderr "no feed point on $net"; exit 1 }
    puts $out "sources.$net = \["
    foreach point $points { puts $out "    $point," }
    puts $out "\]"
}
close $out
