# LOCKUP LATCHES
# After the chains are regrouped by leaf, a scan link whose two flops sit on
# different leaf nets, and whose hold slack is under the hold margin, gets a
# lockup latch: flow(lockup_latch), transparent while its clock is low,
# clocked from the launching flop's leaf and placed beside it. The capturing
# flop then sees the bit half a period after the launching edge, so the skew
# between the leaves costs no hold buffer; the latch itself closes on the
# launching leaf's own edge. Links that meet hold keep no latch, since a
# latch there would remove no buffer. A latch passes its input unchanged, so
# a chain's inversion stays that of its flops.
set block [ord::get_db_block]
estimate_parasitics -placement
set latch [[ord::get_db] findMaster $flow(lockup_latch)]
if {$latch eq "NULL"} { fail "no cell $flow(lockup_latch)" }

proc scan_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return $other }
    }
    return ""
}

set latches 0
set same 0
set met 0
set links 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    set driver [scan_driver $si]
    if {$driver eq ""} continue
    set source [$driver getInst]
    if {![string match SDFH* [[$source getMaster] getName]] || [[$driver getMTerm] getName] ne "QN"} continue
    incr links
    set launch [[$source findITerm CLK] getNet]
    set capture [[$inst findITerm CLK] getNet]
    if {$launch eq $capture} { incr same; continue }
    if {[get_property [get_pins [$inst getName]/SI] slack_min] >= $flow(hold_margin)} { incr met; continue }
    set name lockup_[regsub -all {\W} [$inst getName] _]
    set cell [odb::dbInst_create $block $latch $name]
    set net [odb::dbNet_create $block ${name}_q]
    set link [$si getNet]
    $si disconnect
    [$cell findITerm D] connect $link
    [$cell findITerm CLK] connect $launch
    [$cell findITerm Q] connect $net
    $si connect $net
    lassign [$source getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr latches
}
global_connect
puts "lockup latches: $latches on $links links between flops, $same links on one leaf, $met between leaves that met hold"
