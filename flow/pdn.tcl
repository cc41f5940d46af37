source flow/setup.tcl
read_views
read_db $build/2_floorplan.odb
read_constraints

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $flow(pdn_pin_layers)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# LANDINGS ON THE SLICES
# Each slice's M5 supply pins come in pieces of one M8 pitch. The M8 straps
# are laid so that a strap of the same net crosses every piece at its
# middle, which is where the top's stack takes the piece's current.
if {[info exists flow(pdn_block_landing)]} {
    lassign $flow(pdn_block_landing) landing_layer landing_pitch
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set centres {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $flow(block_master)} continue
        if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is not placed R0" }
        set origin_y [lindex [$inst getLocation] 1]
        set pieces {}
        foreach mpin [[[$inst getMaster] findMTerm VDD] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pieces [list [$box yMin] [$box yMax]]
                dict incr lengths [expr {[$box yMax] - [$box yMin]}]
            }
        }
        # The end pieces are longer; the others are centred on landings.
        set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $lengths] 0]
        foreach piece $pieces {
            lassign $piece low high
            if {$high - $low != $common} continue
            lappend centres [expr {fmod(($origin_y + ($low + $high) / 2.0) / $dbu, $landing_pitch)}]
        }
    }
    if {![llength $centres]} { fail "no VDD pin piece on $flow(block_master)" }
    # A cut moves by up to half a row to clear a stack, so a middle may lie
    # 0.135 um off the pitch; the pitch is the middle that most pieces share.
    foreach centre $centres { dict incr votes [format %.3f $centre] }
    set vdd_centre [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    foreach centre $centres {
        if {abs($centre - $vdd_centre) > 0.15} { fail "the VDD pin pieces of $flow(block_master) are not on one $landing_pitch um pitch" }
    }
    set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]
    set landing_offset [expr {fmod($vdd_centre - $core_bottom + 2 * $landing_pitch, $landing_pitch)}]
    puts [format "M8 landing: VDD strap centres at %.3f um + k x %.1f um, offset %.3f um" $vdd_centre $landing_pitch $landing_offset]
}
foreach {layer options} $flow(pdn_straps) {
    if {[info exists landing_layer] && $layer eq $landing_layer} {
        lappend options -offset [format %.3f $landing_offset] -starts_with POWER
    }
    add_pdn_stripe -grid core -layer $layer {*}$options
}
# The generator's cut pitches break the deck in two places. Between M8 and
# M9 the cuts need a pitch of 0.114 um. On the stacks from M5 to M8, V6
# cuts need 45 nm of space (a pitch of 0.078 um), and the M6 landing may be
# at most 0.64 um across, so the stack takes eight rows of cuts.
set stack_options {-cut_pitch 0.078 -max_rows 8}
foreach pair $flow(pdn_connects) {
    if {$pair eq {M8 M9}} {
        add_pdn_connect -grid core -layers $pair -cut_pitch 0.114
    } elseif {$pair eq {M5 M8}} {
        add_pdn_connect -grid core -layers $pair {*}$stack_options
    } else {
        add_pdn_connect -grid core -layers $pair
    }
}

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $flow(macro_master)
foreach pair $flow(pdn_macro_connects) { add_pdn_connect -grid sram -layers $pair }

# SLICE GRID
if {[info exists flow(block_master)]} {
    define_pdn_grid -name slice -voltage_domains CORE -macro -cells $flow(block_master)
    foreach pair $flow(pdn_block_connects) { add_pdn_connect -grid slice -layers $pair {*}$stack_options }
}

pdngen

# SRAM LANDINGS
# The SRAMs' supply pins are M4 bars 0.096 um high, and the generator lands
# its two-cut vias on them with M4 of that height, an even multiple of the
# minimum width, which the deck forbids (M4.W.3) since the SRAM model brings
# no metal. Each such via is replaced by two one-cut vias whose M4 is 0.024
# um high, at the same cut places inside the pin.
set block [ord::get_db_block]
set single [$block findVia via4_5_216_32_1_1_250_58]
set replaced 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        set places {}
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            if {![string match via4_5_216_96_2_1_* [[$box getBlockVia] getName]]} continue
            lappend places [list $box {*}[$box getViaXY]]
        }
        if {[llength $places] && $single eq "NULL"} { fail "no one-cut via from M4 to M5 to replace the SRAM landings with" }
        foreach place $places {
            lassign $place box x y
            set pitch [[[$box getBlockVia] getViaParams] getYCutSpacing]
            set size [[[$box getBlockVia] getViaParams] getYCutSize]
            set offset [expr {($pitch + $size) / 2}]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $single $x [expr {$y - $offset}] STRIPE
            odb::dbSBox_create $swire $single $x [expr {$y + $offset}] STRIPE
            incr replaced
        }
    }
}
puts "SRAM landings replaced: $replaced"

# SUPPLY PIN PIECES
# Sign-off takes a block's current in at the middle of each of its supply pin
# shapes, and the top lands on a pin only where its M8 strap of that net
# crosses. Each M5 pin is therefore cut into pieces of two M8 pitches, each
# centred where the top's strap will cross, so that each piece's current
# enters the top's grid at its middle. Neighbouring straps of a net are cut
# at alternate landings, so that the rails still join every piece inside the
# slice. The cuts fall between two stacks of the net, and a piece at either
# end reaches at least one landing.
if {[info exists flow(pdn_pin_pieces)]} {
    set pitch [dict get $flow(pdn_pin_pieces) pitch]
    set length [expr {2 * $pitch}]
    set gap [dict get $flow(pdn_pin_pieces) gap]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set pin_layer [$tech findLayer $flow(pdn_pin_layers)]
    set pieces 0
    foreach {net centre} [list VDD [dict get $flow(pdn_pin_pieces) vdd_centre] VSS [expr {[dict get $flow(pdn_pin_pieces) vdd_centre] + $pitch / 2}]] {
        set dbnet [$block findNet $net]
        set straps {}
        set vias {}
        foreach swire [$dbnet getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lappend vias [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                } elseif {[$box getTechLayer] eq $pin_layer} {
                    lappend straps [list $swire $box]
                }
            }
        }
        set shapes {}
        set straps [lsort -integer -index 2 [lmap strap $straps { list {*}$strap [[lindex $strap 1] xMin] }]]
        set phase 0
        foreach strap $straps {
            lassign $strap swire box
            lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] left right bottom top
            set blocked {}
            foreach via $vias {
                lassign $via via_left via_right via_bottom via_top
                if {$via_right > $left && $via_left < $right} { lappend blocked [list $via_bottom $via_top] }
            }
            set cuts {}
            set middle [expr {$centre + $phase * $pitch}]
            set first [expr {$middle + $length / 2 - $length * ceil(($middle + $length / 2) / $length)}]
            set phase [expr {1 - $phase}]
            for {set at $first} {$at * $dbu < $top} {set at [expr {$at + $length}]} {
                set nominal [expr {round($at * $dbu)}]
                if {$nominal - $bottom < ($length / 2 + 1.0) * $dbu || $top - $nominal < ($length / 2 + 1.0) * $dbu} continue
                set placed ""
                foreach shift {0 135 -135 270 -270 405 -405} {
                    set low [expr {$nominal + $shift - round($gap * $dbu / 2)}]
                    set high [expr {$low + round($gap * $dbu)}]
                    set clear 1
                    foreach range $blocked {
                        if {[lindex $range 1] + 40 > $low && [lindex $range 0] - 40 < $high} { set clear 0; break }
                    }
                    if {$clear} { set placed [list $low $high]; break }
                }
                if {$placed eq ""} { fail "no room to cut the $net strap at x [expr {$left / double($dbu)}] near y [expr {$nominal / double($dbu)}]" }
                lappend cuts $placed
            }
            odb::dbSBox_destroy $box
            set from $bottom
            foreach cut [concat $cuts [list [list $top $top]]] {
                odb::dbSBox_create $swire $pin_layer $left $from $right [lindex $cut 0] STRIPE
                lappend shapes [list $left $from $right [lindex $cut 0]]
                set from [lindex $cut 1]
                incr pieces
            }
        }
        foreach port [$dbnet getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    if {[$box getTechLayer] eq $pin_layer} { set pinned 1 }
                }
                if {[info exists pinned]} { odb::dbBPin_destroy $pin }
            }
            unset -nocomplain pinned
            set pin [odb::dbBPin_create $port]
            foreach shape $shapes { odb::dbBox_create $pin $pin_layer {*}$shape }
            $pin setPlacementStatus FIRM
        }
    }
    puts "supply pin pieces: $pieces"
}

# CHECKS
if {[info exists landing_layer]} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set aligned 0
    foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $landing_layer} continue
            set centre [expr {fmod(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $landing_pitch)}]
            if {abs($centre - $vdd_centre) > 0.002} { fail [format "VDD %s strap centred at %.3f um off the landing pitch" $landing_layer [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] }
            incr aligned
        }
    }
    if {!$aligned} { fail "no VDD $landing_layer strap" }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} { fail "$net: $result" }
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} { fail "$unconnected supply pins are not on a supply net" }

save_stage 3_pdn
