# Writes the [power] sources of signoff/lock_coordinator.toml to OUT: the points of
# each supply's top straps under its bumps. The bumps stand on a 40 um grid
# for each net, VDD and VSS staggered by half a pitch both ways, and each is
# a 16 um pad that feeds every strap of its net that it covers at three
# points along it.
set level lock_coordinator
source build/kit/kit.tcl
source flow/$level.tcl
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs) $flow(block_lefs)] { read_lef $lef }
read_def build/$level/[expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_pdn"}].def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set pitch 40.0
set pad 16.0
set layer M9
set out [open $::env(OUT) w]

foreach {net first} {VDD 0.0 VSS 20.0} {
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
    for {set x [expr {$first + $pitch / 2}]} {$x < $width} {set x [expr {$x + $pitch}]} {
        for {set y [expr {$first + $pitch / 2}]} {$y < $height} {set y [expr {$y + $pitch}]} {
            foreach strap $straps {
                lassign $strap left right bottom top
                set middle [expr {($left + $right) / 2}]
                if {abs($middle - $x) > $pad / 2} continue
                foreach dy {-6.0 0.0 6.0} {
                    set at [expr {$y + $dy}]
                    if {$at > $bottom && $at < $top} { lappend points [format {["%s", %.3f, %.3f]} $layer $middle $at] }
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
