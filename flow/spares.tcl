source flow/setup.tcl
read_views
read_db $build/4_gplace.odb
read_constraints

# SPARE CELLS
# Islands of spare cells for metal-only changes, as the specification's
# Spare cells section plans them: flow(spare_island) gives the cells of one
# island, flow(spare_islands) how many islands a level has at least, and
# flow(spare_bound) the distance within which every register of the level
# must find an island. The islands stand where the placed logic is dense,
# clear of macro halos and, at the top, of the slices, their channels, the
# corridor and the strip above them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
set prefix $flow(spare_prefix)
foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} { fail "[$inst getName] already carries the spare prefix" }
}

# KEEP-OUTS
# Boxes in microns that no island may touch: every macro and block with its
# halo and the island clearance, the span of the slices from the first's west
# edge to the last's east edge over the whole core height, and the regions.
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $flow(macro_halo) halo_x halo_y
set clear $flow(spare_clearance)
set keepouts {}
set blocks_left Inf
set blocks_right -Inf
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[um [$box xMin]] - $halo_x - $clear}] [expr {[um [$box yMin]] - $halo_y - $clear}] \
        [expr {[um [$box xMax]] + $halo_x + $clear}] [expr {[um [$box yMax]] + $halo_y + $clear}]]
    if {[info exists flow(block_master)] && [$master getName] eq $flow(block_master)} {
        set blocks_left [expr {min($blocks_left, [um [$box xMin]])}]
        set blocks_right [expr {max($blocks_right, [um [$box xMax]])}]
    }
}
if {$blocks_left < $blocks_right} {
    lappend keepouts [list [expr {$blocks_left - $clear}] [lindex $core_box 1] [expr {$blocks_right + $clear}] [lindex $core_box 3]]
}
if {[info exists flow(regions)]} {
    foreach {name patterns box} $flow(regions) {
        lassign $box x0 y0 x1 y1
        lappend keepouts [list [expr {$x0 - $clear}] [expr {$y0 - $clear}] [expr {$x1 + $clear}] [expr {$y1 + $clear}]]
    }
}
proc kept_out {x0 y0 x1 y1} {
    foreach box $::keepouts {
        lassign $box a b c d
        if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} { return 1 }
    }
    lassign $::core_box a b c d
    expr {$x0 < $a + $::clear || $y0 < $b + $::clear || $x1 > $c - $::clear || $y1 > $d - $::clear}
}

# PLACED LOGIC
# Standard cells with their centre and area, and the registers among them,
# as global placement left them. Cells inside a keep-out do not count.
set points {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {[$master isSequential] && !($x > $blocks_left && $x < $blocks_right)} { lappend registers [list $x $y] }
    if {[kept_out $x $y $x $y]} continue
    lappend points [list $x $y [expr {[um [$master getWidth]] * [um [$master getHeight]]}]]
}
if {![llength $points]} { fail "no placed logic outside the keep-outs" }
puts "spares: [llength $points] cells outside the keep-outs, [llength $registers] registers outside the slices' span"

# CENTRES
# Weighted k-means over the cells' area puts the islands where the logic is
# dense. The start is the cells in order of x and y, cut in equal area.
set points [lsort -real -index 0 [lsort -real -index 1 $points]]
set total 0.0
foreach point $points { set total [expr {$total + [lindex $point 2]}] }
set count $flow(spare_islands)
set centres {}
set sum 0.0
set next 0
foreach point $points {
    set sum [expr {$sum + [lindex $point 2]}]
    if {$next < $count && $sum >= ($next + 0.5) * $total / $count} {
        lappend centres [lrange $point 0 1]
        incr next
    }
}
for {set round 0} {$round < 40} {incr round} {
    for {set k 0} {$k < $count} {incr k} { set sx($k) 0.0; set sy($k) 0.0; set sw($k) 0.0 }
    foreach point $points {
        lassign $point x y w
        set best 0
        set best_d Inf
        set k 0
        foreach centre $centres {
            lassign $centre cx cy
            set d [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
            if {$d < $best_d} { set best_d $d; set best $k }
            incr k
        }
        set sx($best) [expr {$sx($best) + $w * $x}]
        set sy($best) [expr {$sy($best) + $w * $y}]
        set sw($best) [expr {$sw($best) + $w}]
    }
    set moved 0.0
    set new {}
    for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        if {$sw($k) > 0} { set cx [expr {$sx($k) / $sw($k)}]; set cy [expr {$sy($k) / $sw($k)}] }
        set moved [expr {max($moved, abs($cx - [lindex $centres $k 0]) + abs($cy - [lindex $centres $k 1]))}]
        lappend new [list $cx $cy]
    }
    set centres $new
    if {$moved < 0.1} break
}
puts "spares: k-means settled after [expr {$round + 1}] rounds"

# ISLAND LAYOUT
# One island is flow(spare_rows) rows of cells, each row a tie-low cell and
# then its share of the island's cells, flops first, abutted west to east and
# stepping over any fixed cell. The island's box is rounded to sites and rows.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie [$db findMaster [lindex $kit(tie_low) 0]]
set tie_pin [lindex $kit(tie_low) 1]
set cells {}
foreach {name number} $flow(spare_island) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { fail "spare cell $name is not in the libraries" }
    for {set i 0} {$i < $number} {incr i} { lappend cells $master }
}
# Flops fill the lower half of the rows and gates the upper half, so that M3
# can be kept free over the gates alone (see ACCESS).
set rows $flow(spare_rows)
set half [expr {$rows / 2}]
set flop_width 0
set gate_width 0
foreach master $cells {
    if {[$master isSequential]} { incr flop_width [$master getWidth] } else { incr gate_width [$master getWidth] }
}
set widest [expr {max(double($flop_width) / $half, double($gate_width) / ($rows - $half))}]
set row_width [expr {int(ceil($widest / $site_width)) * $site_width + [$tie getWidth] + 4 * $site_width}]
puts [format "spares: island of %d cells in %d rows, %.3f x %.3f um" [llength $cells] $rows [um $row_width] [um [expr {$rows * $row_height}]]]

# Fixed cells, by row, that an island row steps over; islands placed join it.
set row_list [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend fixed([$box yMin]) [list [$box xMin] [$box xMax]]
}
proc blocked {y x0 x1} {
    if {![info exists ::fixed($y)]} { return "" }
    foreach span $::fixed($y) {
        lassign $span a b
        if {$x0 < $b && $a < $x1} { return $b }
    }
    return ""
}

# The rows of one island: flow(spare_rows) rows in a run, centred on y, each
# of which spans x0 to x1.
proc island_rows {x0 x1 y} {
    set candidates {}
    foreach item $::row_list {
        lassign $item ry row
        set box [$row getBBox]
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1} { lappend candidates [list $ry $row] }
    }
    set best ""
    set best_d Inf
    for {set i 0} {$i + $::rows <= [llength $candidates]} {incr i} {
        set run [lrange $candidates $i [expr {$i + $::rows - 1}]]
        set first [lindex $run 0 0]
        set last [lindex $run end 0]
        if {$last - $first != ($::rows - 1) * $::row_height} continue
        set d [expr {abs(($first + $last + $::row_height) / 2.0 - $y)}]
        if {$d < $best_d} { set best_d $d; set best $run }
    }
    return $best
}

# COVER
# Every register outside the slices' span must lie within the bound of an
# island's centre. Once the islands of the k-means stand, an island is added
# at the middle of the registers left uncovered within the bound of the first
# of them, one at a time, until none is left. The cover is taken 8 um inside
# the bound, for detailed placement's moves: at 2 um, a register of the
# top's allocator ended 47.8 um from its nearest island.
set reach [expr {$flow(spare_bound) - 8.0}]
proc uncovered {} {
    set open {}
    foreach register $::registers {
        lassign $register x y
        set best Inf
        foreach island $::islands {
            lassign $island index x0 y0 x1 y1
            set best [expr {min($best, abs($x - [um [expr {($x0 + $x1) / 2}]]) + abs($y - [um [expr {($y0 + $y1) / 2}]]))}]
        }
        if {$best > $::reach} { lappend open $register }
    }
    return $open
}

# Offsets in um from a centre to the island's middle, nearest first by the
# cover's Manhattan distance, then the smaller move in y, then west and south
# first.
set steps {0 1 2 3 4 5 6 8 10 12 15 20 25 30}
set steps [lsort -integer -unique [concat $steps [lmap step $steps { expr {-$step} }]]]
set offsets {}
foreach dx $steps { foreach dy $steps { lappend offsets [list $dx $dy [expr {abs($dx) + abs($dy)}] [expr {abs($dy)}]] } }
set offsets [lsort -integer -index 2 [lsort -integer -index 3 [lsort -integer -index 1 [lsort -integer -index 0 $offsets]]]]

set islands {}
set index 0
set pending $centres
set added 0
set tried {}
set left {}
while {[llength $pending]} {
  set centre [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lassign $centre cx cy
    # Moved out of the keep-outs to the nearest offset with room, in any
    # direction: a narrow pocket, such as the 5.9 um between the last slice
    # and the west SRAM stack, may have room only diagonally from its centre.
    set half_w [expr {[um $row_width] / 2.0 + 1.0}]
    set half_h [expr {[um [expr {$rows * $row_height}]] / 2.0}]
    set placed 0
    foreach offset $offsets {
        lassign $offset dx dy
        set x [expr {$cx + $dx}]
        set y [expr {$cy + $dy}]
        if {[kept_out [expr {$x - $half_w}] [expr {$y - $half_h}] [expr {$x + $half_w}] [expr {$y + $half_h}]]} continue
        set x0 [expr {int(round(($x - $half_w + 1.0) * $dbu / $site_width)) * $site_width}]
        set run [island_rows $x0 [expr {$x0 + $row_width + 12 * $site_width}] [dbu $y]]
        if {$run eq ""} continue
        # No tap inside the island's rows, whose gap beside it would
        # take another cell.
        set clash 0
        foreach item $run {
            if {[blocked [lindex $item 0] $x0 [expr {$x0 + $row_width}]] ne ""} { set clash 1 }
            if {[info exists island_span([lindex $item 0])]} {
                foreach span $island_span([lindex $item 0]) {
                    lassign $span a b
                    if {$x0 - 40 * $site_width < $b && $a < $x0 + $row_width + 40 * $site_width} { set clash 1 }
                }
            }
        }
        if {$clash} continue
        set placed 1
        break
    }
    if {!$placed} { fail [format "no room for an island near (%.1f, %.1f)" $cx $cy] }

    # Flops dealt to the lower rows in turn, gates to the upper ones.
    set per_row {}
    for {set r 0} {$r < $rows} {incr r} { lappend per_row {} }
    set flop_k 0
    set gate_k 0
    foreach master $cells {
        if {[$master isSequential]} {
            set r [expr {$flop_k % $half}]
            incr flop_k
        } else {
            set r [expr {$half + $gate_k % ($rows - $half)}]
            incr gate_k
        }
        lset per_row $r [concat [lindex $per_row $r] [list $master]]
    }
    set members {}
    set r 0
    set x_max 0
    foreach item $run {
        lassign $item ry row
        set orient [$row getOrient]
        set x $x0
        set tie_inst [odb::dbInst_create $block $tie ${prefix}${index}_tie$r]
        set tie_net [odb::dbNet_create $block ${prefix}${index}_low$r]
        [$tie_inst findITerm $tie_pin] connect $tie_net
        set row_cells [concat [list $tie] [lindex $per_row $r]]
        set c 0
        foreach master $row_cells {
            if {$c == 0} {
                set inst $tie_inst
            } else {
                set inst [odb::dbInst_create $block $master ${prefix}${index}_[format %02d [llength $members]]]
                lappend members $inst
            }
            while {[set past [blocked $ry $x [expr {$x + [$master getWidth]}]]] ne ""} {
                set x [expr {int(ceil(double($past) / $site_width)) * $site_width}]
            }
            $inst setOrient $orient
            $inst setLocation $x $ry
            $inst setPlacementStatus FIRM
            lappend fixed($ry) [list $x [expr {$x + [$master getWidth]}]]
            set x [expr {$x + [$master getWidth]}]
            # Inputs of gates and the data input of flops are tied low.
            if {$c > 0} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
                    set pin [[$iterm getMTerm] getName]
                    if {[$master isSequential] && $pin ne "D"} continue
                    $iterm connect $tie_net
                }
            }
            incr c
        }
        lappend island_span($ry) [list $x0 $x]
        set x_max [expr {max($x_max, $x)}]
        incr r
    }
    set y0 [lindex $run 0 0]
    set y1 [expr {[lindex $run end 0] + $row_height}]
    set gates_y0 [lindex $run $half 0]
    lappend islands [list $index $x0 $y0 $x_max $y1 $members $gates_y0]
    incr index
    if {[llength $pending] || $index < [llength $centres]} continue
    set open [uncovered]
    while {[llength $open] && [dict exists $tried [lindex $open 0]]} {
        lappend left [lindex $open 0]
        set registers [lsearch -all -inline -not -exact $registers [lindex $open 0]]
        set open [lrange $open 1 end]
    }
    if {![llength $open]} break
    if {[incr added] > 50} { fail "[llength $open] registers left without an island after 50 islands added" }
    dict set tried [lindex $open 0] 1
    lassign [lindex $open 0] x0 y0
    set mx 0.0; set my 0.0; set n 0
    foreach register $open {
        lassign $register x y
        if {abs($x - $x0) + abs($y - $y0) <= $reach} { set mx [expr {$mx + $x}]; set my [expr {$my + $y}]; incr n }
    }
    lappend pending [list [expr {$mx / $n}] [expr {$my / $n}]]
}
puts "spares: [llength $islands] islands, $added added for the cover"
foreach register $left { puts [format "spares: register at (%.1f, %.1f) has no island within %s um" {*}$register $flow(spare_bound)] }

# ACCESS
# ASAP7's pins are reached from M2 through M3, and the island's own clock,
# scan enable and scan links join pins in several rows over M3, so M2 and M3
# stay open. With M3 closed over whole islands, or over their gate rows
# alone, the slice's first routes left 249 and 166 markers there, and the ECO
# rounds did not clear them. M4 is kept free over the gate rows instead, so
# that a later change can come down onto them with few wires in its way.
set tech [$db getTech]
# The supply's via stacks from the rails up to the first straps above the
# kept layers cross those layers, so each obstruction stops 0.2 um short of
# every such strap over the island.
set kept_level 0
foreach name $flow(spare_free_layers) { set kept_level [expr {max($kept_level, [[$tech findLayer $name] getRoutingLevel])}] }
set strap_level Inf
set wires {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set level [[$wire getTechLayer] getRoutingLevel]
            if {$level <= $kept_level} continue
            set strap_level [expr {min($strap_level, $level)}]
            lappend wires [list $level [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
}
set straps [lmap wire $wires { expr {[lindex $wire 0] == $strap_level ? [lrange $wire 1 end] : [continue]} }]
set strap_gap [dbu 0.2]
set obstructions 0
foreach island $islands {
    lassign $island index x0 y0 x1 y1 members gates_y0
    set pieces [list [list $x0 $x1]]
    foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sy1 <= $gates_y0 || $sy0 >= $y1} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece a b
            if {$sx1 + $strap_gap <= $a || $sx0 - $strap_gap >= $b} { lappend cut $piece; continue }
            if {$sx0 - $strap_gap > $a} { lappend cut [list $a [expr {$sx0 - $strap_gap}]] }
            if {$sx1 + $strap_gap < $b} { lappend cut [list [expr {$sx1 + $strap_gap}] $b] }
        }
        set pieces $cut
    }
    foreach name $flow(spare_free_layers) {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { fail "no layer $name" }
        foreach piece $pieces {
            lassign $piece a b
            odb::dbObstruction_create $block $layer $a $gates_y0 $b $y1
            incr obstructions
        }
    }
}
puts "spares: $obstructions obstructions on [join $flow(spare_free_layers) {, }] over the gate rows, clear of [llength $straps] straps"

# SCAN AND CLOCK
# Spare flops are clocked from the clock port's net, so the tree builder takes
# them as sinks. Their scan enable is that of the flop that they go ahead of,
# a leaf of the scan enable's buffer tree near the island: on the port's own
# net, 48 of them across the slice gave 0.36 ns of slew at SS, which repair
# did not see under the flow's case analysis. They go into the
# chains of that clock in pairs, each pair into the shortest of the chains
# that have a flop within the bound of the island, ahead of that flop. Every
# chain takes an even number and keeps its inversion. Taking the shortest
# chain of all put pairs from the ingress zone into chains of the merge zone,
# 330 um away, which repair then buffered beyond the chain walk.
set clock_net [[$block findBTerm $flow(clock_port)] getNet]
set k 0
foreach {clock number} $flow(scan_clock_chains) {
    for {set i 0} {$i < $number} {incr i; incr k} {
        if {$clock eq $flow(clock_port)} { set chain_flops($k) {} }
    }
}
# A chain from its scan input: through the slices' scan pins at the top, and
# through a buffer or inverter that placement's repair put on a net that
# carries no scan input itself.
proc chain_walk {k} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set flops {}
    while {$net ne "NULL" && [llength $flops] < 100000} {
        set next "NULL"
        set through {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend flops $inst
                set next [[$inst findITerm QN] getNet]
            } elseif {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$k\]"} {
                set next [[$inst findITerm "scan_out\[$k\]"] getNet]
            } elseif {$pin eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend through [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq "NULL" && [llength $through] == 1} { set next [lindex $through 0] }
        set net $next
    }
    return $flops
}
foreach k [array names chain_flops] {
    set chain_flops($k) [chain_walk $k]
    if {![llength $chain_flops($k)]} { fail "chain $k has no flop of this level" }
}
set chains [lsort -integer [array names chain_flops]]
foreach k $chains { set length($k) [llength $chain_flops($k)] }
set spliced 0
foreach island $islands {
    lassign $island index x0 y0 x1 y1 members
    set island_flops {}
    foreach inst $members {
        if {[[$inst getMaster] isSequential]} { lappend island_flops [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst] }
    }
    if {[llength $island_flops] % 2} { fail "island $index has an odd number of flops" }
    set island_flops [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $island_flops]] { lindex $item 2 }]
    set mx [expr {($x0 + $x1) / 2}]
    set my [expr {($y0 + $y1) / 2}]
    set taken {}
    # Chains with a flop within the bound of the island, each with that
    # flop; or the chain with the nearest flop where none has.
    set local {}
    set nearest_chain ""
    set nearest_d Inf
    foreach k $chains {
        set chain_best ""
        set chain_d Inf
        foreach inst $chain_flops($k) {
            set box [$inst getBBox]
            set d [expr {abs([$box xMin] - $mx) + abs([$box yMin] - $my)}]
            if {$d < $chain_d} { set chain_d $d; set chain_best $inst }
        }
        if {$chain_d <= [dbu $flow(spare_bound)]} { lappend local [list $k $chain_best $chain_d] }
        if {$chain_d < $nearest_d} { set nearest_d $chain_d; set nearest_chain [list $k $chain_best $chain_d] }
    }
    if {![llength $local]} { set local [list $nearest_chain] }
    foreach {first second} $island_flops {
        set best ""
        foreach item $local {
            lassign $item k inst d
            if {$best eq "" || $length($k) < $length([lindex $best 0]) || ($length($k) == $length([lindex $best 0]) && $d < [lindex $best 2])} {
                set best $item
            }
        }
        if {$best eq ""} { fail "no chain flop to splice island $index into" }
        lassign $best k ahead
        set previous [[$ahead findITerm SI] getNet]
        foreach inst [list $first $second] {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect [[$ahead findITerm SE] getNet]
            [$inst findITerm SI] connect $previous
            set previous [odb::dbNet_create $block scan_link_${k}_[regsub -all {\W} [$inst getName] _]]
            [$inst findITerm QN] connect $previous
            incr spliced
        }
        [$ahead findITerm SI] disconnect
        [$ahead findITerm SI] connect $previous
        incr length($k) 2
        lappend taken $k
    }
    puts [format "island %d: %d cells at (%.2f, %.2f)-(%.2f, %.2f), flops in pairs into chains %s" $index [llength $members] \
        [um $x0] [um $y0] [um $x1] [um $y1] [join $taken {, }]]
}
puts "spares: chains of $flow(clock_port) now [join [lmap k $chains { set length($k) }] {, }] flops long at this level"

# DON'T TOUCH
# Gates and ties are kept from repair. Flops stay free: the tree builder
# stops at a sink under dont_touch, and repair could buffer no net into one,
# so a spare at the head of a chain took no scan input buffer. Their data
# input is tied and their output drives one scan input, so repair has no
# reason to size them; the floorplan check holds their mix.
foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]] && ![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match ${prefix}*_low* [$net getName]]} { $net setDoNotTouch 1 }
}
global_connect

# PLAN
# One line an island: index, box in microns and its cells, for the
# floorplan check and the hand-off's spare list.
set out [open $build/4_spares.islands.txt w]
foreach island $islands {
    lassign $island index x0 y0 x1 y1 members
    puts $out [format "%d %.3f %.3f %.3f %.3f %s" $index [um $x0] [um $y0] [um $x1] [um $y1] [join [lmap i $members { $i getName }] ,]]
}
close $out
puts "spares: [llength $islands] islands, [expr {[llength $islands] * [llength $cells]}] spare cells, $spliced flops spliced"

save_stage 4_spares
