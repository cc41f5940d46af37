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
foreach pair $flow(pdn_connects) {
    # Cuts between M8 and M9 at the default pitch break the deck's rules.
    if {$pair eq {M8 M9}} {
        add_pdn_connect -grid core -layers $pair -cut_pitch 0.114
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
    foreach pair $flow(pdn_block_connects) { add_pdn_connect -grid slice -layers $pair }
}

pdngen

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
