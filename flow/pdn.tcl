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
foreach {layer options} $flow(pdn_straps) {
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

# CHECKS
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
