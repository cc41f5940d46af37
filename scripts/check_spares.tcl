# SETTINGS
set spare_checks {spare_islands spare_mix spare_free spare_spacing}
if {[info exists target($level,spare_capacity)]} { lappend spare_checks spare_capacity }
lappend spare_checks spare_chains
proc not_run {names reason} {
    foreach name $names { result $name 0 "not run, $reason" }
}
set missing {}
foreach name {spare_prefix spare_island spare_islands spare_rows spare_bound spare_free_layers macro_halo} {
    if {![info exists flow($name)]} { lappend missing flow($name) }
}
if {![info exists kit(tie_low)]} { lappend missing kit(tie_low) }
if {[llength $missing]} { not_run $spare_checks "no [join $missing {, }] in the settings"; return }
set db [ord::get_db]
set tie_master [lindex $kit(tie_low) 0]
set tie_pin [lindex $kit(tie_low) 1]
set flop_width 0
set gate_width 0
set plan {}
foreach {name count} $flow(spare_island) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { not_run $spare_checks "spare cell $name is not in the libraries"; return }
    if {[$master isSequential]} { incr flop_width [expr {$count * [$master getWidth]}] } else { incr gate_width [expr {$count * [$master getWidth]}] }
    dict incr plan $name $count
}
set rows $flow(spare_rows)
set half [expr {$rows / 2}]
if {[$db findMaster $tie_master] eq "NULL"} { not_run $spare_checks "tie cell $tie_master is not in the libraries"; return }

# ISLANDS
# Island i is eco_spare_<i>_<NN> and eco_spare_<i>_tie<r>; any other name
# under the prefix is reported, not skipped.
set prefix $flow(spare_prefix)
set unparsed {}
foreach inst $cells {
    set name [$inst getName]
    if {[string first $prefix $name] != 0} continue
    if {![regexp {^(\d+)_(\d+|tie\d+)$} [string range $name [string length $prefix] end] -> index cell]} {
        lappend unparsed $name
        continue
    }
    set index [scan $index %d]
    if {[string match tie* $cell]} { lappend ties($index) $inst } else { lappend members($index) $inst }
    lappend island_cells($index) $inst
}
set islands [lsort -integer [array names island_cells]]
foreach i $islands {
    if {![info exists members($i)]} { set members($i) {} }
    if {![info exists ties($i)]} { set ties($i) {} }
}
set gaps {}
if {[llength $islands]} {
    for {set i 0} {$i <= [lindex $islands end]} {incr i} {
        if {![info exists island_cells($i)]} { lappend gaps $i }
    }
}
set text "[llength $islands] islands, at least $flow(spare_islands)"
if {[llength $gaps]} { append text ", island [join $gaps {, }] missing from the numbering" }
if {[llength $unparsed]} { append text ", names not understood: [join [lrange $unparsed 0 4] {, }]" }
result spare_islands [expr {[llength $islands] >= $flow(spare_islands) && ![llength $gaps] && ![llength $unparsed]}] $text
if {![llength $islands]} { not_run [lrange $spare_checks 1 end] "no island found"; return }

# ISLAND CELLS
# The widest row the plan allows is its share of the island's cells, the
# tie cell and four sites, as the spare stage lays it out, and 1 um more for
# a tap cell that a row steps over.
set tie_width [[$db findMaster $tie_master] getWidth]
set widest [expr {max(double($flop_width) / $half, double($gate_width) / ($rows - $half))}]
set width_limit [expr {int(ceil($widest / $site_width)) * $site_width + $tie_width + 4 * $site_width + 3 * $dbu / 2}]
set height_wanted [expr {$rows * $row_height}]
lassign $flow(macro_halo) halo_x halo_y
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
# At the top the slices' span, with the channels, the corridor and the strip
# above them, is kept out over the whole core height.
if {[info exists flow(block_master)]} {
    set span_left Inf
    set span_right -Inf
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $flow(block_master)} continue
        set span_left [expr {min($span_left, [[$inst getBBox] xMin])}]
        set span_right [expr {max($span_right, [[$inst getBBox] xMax])}]
    }
    if {$span_left < $span_right} { lappend keepouts [list "the slices' span" $span_left [$core yMin] $span_right [$core yMax]] }
}
foreach i $islands {
    set faults {}
    set found {}
    foreach inst $members($i) { dict incr found [[$inst getMaster] getName] }
    foreach name [lsort -unique [concat [dict keys $plan] [dict keys $found]]] {
        set want [expr {[dict exists $plan $name] ? [dict get $plan $name] : 0}]
        set have [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
        if {$want != $have} { lappend faults "$have $name, plan $want" }
    }
    set tie_count [llength $ties($i)]
    set tie_masters [lsort -unique [lmap inst $ties($i) { [$inst getMaster] getName }]]
    if {$tie_count != $rows || ($tie_count && $tie_masters ne [list $tie_master])} {
        lappend faults "$tie_count tie cells ([join $tie_masters {, }]), plan $rows $tie_master"
    }

    # Placement and extent
    set loose {}
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach inst $island_cells($i) {
        if {[$inst getPlacementStatus] ne "FIRM"} { lappend loose [$inst getName] }
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set island_box($i) [list $x0 $y0 $x1 $y1]
    if {[llength $loose]} { lappend faults "not FIRM: [join [lrange $loose 0 3] {, }]" }
    if {$x1 - $x0 > $width_limit || $y1 - $y0 != $height_wanted} {
        lappend faults [format "box %.3f x %.3f um, plan at most %.3f x %.3f" [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [um $width_limit] [um $height_wanted]]
    }

    # Tied inputs
    set open_inputs {}
    set tied 0
    set tie_names [lmap inst $ties($i) { $inst getName }]
    foreach inst $members($i) {
        set sequential [[$inst getMaster] isSequential]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
            if {$sequential && [$mterm getName] ne "D"} continue
            set driver ""
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[[$other getMTerm] getName] eq $tie_pin && [[$other getInst] getName] in $tie_names} { set driver [$other getInst] }
                }
            }
            if {$driver eq ""} { lappend open_inputs "[$inst getName]/[$mterm getName]" } else { incr tied }
        }
    }
    if {[llength $open_inputs]} { lappend faults "off the island's tie nets: [join [lrange $open_inputs 0 3] {, }]" }

    # No other cell between an island row's first and last cell. Rows end
    # unevenly, so the box's corners may hold others.
    array unset row_span
    foreach inst $island_cells($i) {
        set box [$inst getBBox]
        set y [$box yMin]
        if {![info exists row_span($y)]} { set row_span($y) [list [$box xMin] [$box xMax]] }
        lassign $row_span($y) a b
        set row_span($y) [list [expr {min($a, [$box xMin])}] [expr {max($b, [$box xMax])}]]
    }
    set strangers {}
    foreach inst $cells {
        if {[string first $prefix [$inst getName]] == 0 || [[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        if {![info exists row_span([$box yMin])]} continue
        lassign $row_span([$box yMin]) a b
        if {[$box xMin] < $b && $a < [$box xMax]} { lappend strangers [$inst getName] }
    }
    if {[llength $strangers]} { lappend faults "[llength $strangers] other cells inside its rows: [join [lrange $strangers 0 2] {, }]" }

    # Keep-outs
    foreach keepout $keepouts {
        lassign $keepout name a b c d
        if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} { lappend faults "inside the halo of $name" }
    }
    set text [format "%d spare and %d tie cells as planned, FIRM, %.3f x %.3f um at (%.2f, %.2f) of at most %.3f x %.3f, %d inputs tied, no other cell inside its rows, clear of halos" \
        [llength $members($i)] $tie_count [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [um $x0] [um $y0] [um $width_limit] [um $height_wanted] $tied]
    if {[llength $faults]} { set text [join $faults {; }] }
    result spare_mix:$i [expr {![llength $faults]}] $text
}

# FREE LAYERS
# Over the island's gates, which stand in its upper rows.
set uncovered {}
foreach i $islands {
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach inst $members($i) {
        if {[[$inst getMaster] isSequential]} continue
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    # The obstructions stop short of the supply straps' via stacks, so they
    # must cover the gate rows' full height and at least 70% of their width.
    foreach name $flow(spare_free_layers) {
        set spans {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] ne $name} continue
            if {[$box yMin] > $y0 || [$box yMax] < $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
            lappend spans [list [expr {max([$box xMin], $x0)}] [expr {min([$box xMax], $x1)}]]
        }
        set covered 0
        set reach $x0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span a b
            if {$b > $reach} { incr covered [expr {$b - max($a, $reach)}]; set reach $b }
        }
        set share [expr {$x1 > $x0 ? double($covered) / ($x1 - $x0) : 0}]
        lappend shares $share
        if {$share < 0.7} { lappend uncovered [format "island %d on %s (%.0f%%)" $i $name [expr {100 * $share}]] }
    }
}
set text [format "%d islands' gate rows covered on %s, %.0f%% at the least" [llength $islands] [join $flow(spare_free_layers) {, }] \
    [expr {[info exists shares] ? 100 * [tcl::mathfunc::min {*}$shares] : 0}]]
if {[llength $uncovered]} { set text "no obstruction over [join $uncovered {, }]" }
result spare_free [expr {![llength $uncovered] && [llength $flow(spare_free_layers)]}] $text

# SPACING
# Distance from a cell's centre to the nearest island's centre, Manhattan.
# Clock gates count as registers, as in the spare stage's cover.
foreach i $islands {
    lassign $island_box($i) x0 y0 x1 y1
    set island_centre($i) [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc nearest_island {x y} {
    set best Inf
    foreach i $::islands {
        lassign $::island_centre($i) cx cy
        set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
    }
    return $best
}
# Registers that placement left in the slices' span (the corridor, the
# channels and the strip above the slices), where no island may stand, are
# counted apart and listed.
set bound [expr {$flow(spare_bound) * $dbu}]
set registers 0
set worst -1
set worst_name ""
set beyond 0
set in_span {}
foreach inst $cells {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE" || [string first $prefix [$inst getName]] == 0} continue
    lassign [centre $inst] x y
    set distance [nearest_island $x $y]
    if {[info exists span_left] && $x > $span_left && $x < $span_right} {
        lappend in_span [format "%s %.1f um" [$inst getName] [um $distance]]
        continue
    }
    incr registers
    set near 0
    foreach i $::islands {
        lassign $island_centre($i) cx cy
        if {abs($x - $cx) + abs($y - $cy) <= $bound} { incr near }
    }
    dict incr reach_count $near
    if {$distance > $bound} { incr beyond }
    if {$distance > $worst} { set worst $distance; set worst_name [$inst getName] }
}
foreach item $in_span { puts "  in the slices' span: $item" }
if {[info exists reach_count]} {
    puts "  islands within the bound of a register: [join [lmap n [lsort -integer [dict keys $reach_count]] { format "%d islands for %d" $n [dict get $reach_count $n] }] {, }]"
}
if {$registers} {
    result spare_spacing [expr {$beyond == 0}] [format "%d registers, worst %.2f um at %s, %d beyond %s um; %d in the slices' span" \
        $registers [um $worst] $worst_name $beyond $flow(spare_bound) [llength $in_span]]
} else {
    result spare_spacing 0 "no register found"
}

# CAPACITY
# Spare flops within the bound of the mean centre of the named registers,
# enough for revision 2's change in that logic.
if {[info exists target($level,spare_capacity)]} {
    lassign $target($level,spare_capacity) pattern wanted
    set sx 0.0
    set sy 0.0
    set found 0
    foreach inst $cells {
        if {![[$inst getMaster] isSequential] || ![string match $pattern [$inst getName]]} continue
        lassign [centre $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr found
    }
    if {$found} {
        set cx [expr {$sx / $found}]
        set cy [expr {$sy / $found}]
        set near 0
        foreach i $islands {
            foreach inst $members($i) {
                if {![[$inst getMaster] isSequential]} continue
                lassign [centre $inst] x y
                if {abs($x - $cx) + abs($y - $cy) <= $bound} { incr near }
            }
        }
        result spare_capacity [expr {$near >= $wanted}] [format "%d spare flops within %s um of %d registers of %s centred at (%.2f, %.2f), at least %d" \
            $near $flow(spare_bound) $found $pattern [um $cx] [um $cy] $wanted]
    } else {
        result spare_capacity 0 "no register matches $pattern"
    }
}

# CHAINS
# Each chain takes its spare flops in pairs, which keeps its inversion.
set off_chain {}
set per_chain {}
foreach i $islands {
    foreach inst $members($i) {
        if {![[$inst getMaster] isSequential]} continue
        if {[dict exists $on_chain [$inst getName]]} {
            dict incr per_chain [dict get $on_chain [$inst getName]]
        } else {
            lappend off_chain [$inst getName]
        }
    }
}
set odd [dict keys [dict filter $per_chain script {k n} { expr {$n % 2} }]]
set text [join [lmap k [lsort -integer [dict keys $per_chain]] { format "chain %d: %d" $k [dict get $per_chain $k] }] {, }]
if {[llength $odd]} { append text ", odd on chain [join $odd {, }]" }
if {[llength $off_chain]} { append text ", [llength $off_chain] on no chain: [join [lrange $off_chain 0 3] {, }]" }
result spare_chains [expr {[dict size $per_chain] && ![llength $odd] && ![llength $off_chain]}] "spare flops by chain: $text"
