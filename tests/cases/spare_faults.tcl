set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc island {index} {
    lmap inst [[ord::get_db_block] getInsts] { expr {[string match eco_spare_${index}_* [$inst getName]] ? $inst : [continue]} }
}

# Island 0 removed, and every island from 5 on, with the nets they leave
# without pins
foreach index {0 5 6 7 8 9 10 11} {
    foreach inst [island $index] { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

# A gate of island 1 with one input off its tie net
foreach inst [island 1] {
    if {[[$inst getMaster] isSequential] || [string match *_tie* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm disconnect; break }
    }
    break
}

# The obstructions over island 2 removed
set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
foreach inst [island 2] {
    set b [$inst getBBox]
    set x0 [expr {min($x0, [$b xMin])}]; set y0 [expr {min($y0, [$b yMin])}]
    set x1 [expr {max($x1, [$b xMax])}]; set y1 [expr {max($y1, [$b yMax])}]
}
foreach obstruction [$block getObstructions] {
    set b [$obstruction getBBox]
    if {[$b xMin] < $x1 && $x0 < [$b xMax] && [$b yMin] < $y1 && $y0 < [$b yMax]} { odb::dbObstruction_destroy $obstruction }
}

# A cell of island 3 moved 10 um east and left PLACED
set inst [lindex [island 3] 0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 10 * $dbu}] $y

# Island 4 moved east to 0.5 um from an SRAM, inside the flow's halo but
# outside the floorplan target's keep-out
set x1 0
foreach inst [island 4] { set x1 [expr {max($x1, [[$inst getBBox] xMax])}] }
set shift [expr {[[[$block findInst u_row_store.u_row_ram2.u_macro] getBBox] xMin] - $dbu / 2 - $x1}]
foreach inst [island 4] {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
}

# The top's capacity target on the slice, where no register matches it
set target(lock_slice,spare_capacity) $target(lock_coordinator,spare_capacity)

# The buffer of scan_in[0] moved 20 um from its pin
set buffer [[lindex [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms] 0] getInst]
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {$x + 20 * $dbu}] $y
