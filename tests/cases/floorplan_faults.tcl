set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM turned with its pins to the die edge
set sram [$block findInst u_row_store.u_row_ram2.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setPlacementStatus FIRM

# Request pin moved to the north edge
set bterm [$block findBTerm req_valid]
set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
set pin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
set x [expr {[$die xMin] + 20 * $dbu}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - 36}] [expr {$x + 18}] [$die yMax]
$pin setPlacementStatus PLACED

# A chain cut at one flop
set cut 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [incr cut] == 200} {
        [$inst findITerm SI] disconnect
        break
    }
}

# A cell put inside the keep-out beside an SRAM
set box [[$block findInst u_row_store.u_row_ram0.u_macro] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation [expr {[$box xMax] + 100}] [$box yMin]
        break
    }
}
