set block [ord::get_db_block]
set db [ord::get_db]

# Every buffer and inverter swapped to its SLVT twin
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^((BUF|INV|NAND|NOR|AND|OR|XOR|XNOR|AO|OA|AOI|OAI)[^_]*)_ASAP7_75t_[LR]$} $name -> base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
}

# At the top, the last slice moved 4 um east, widening its channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_slice3 [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 4000}] $y
    }
}
