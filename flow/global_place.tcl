source flow/setup.tcl
read_views
read_db $build/3_pdn.odb
read_constraints

# GLOBAL PLACEMENT
set_routing_layers -signal [join $kit(signal_layers,$level) -] -clock [join $kit(clock_layers,$level) -]
global_placement -timing_driven -density $flow(density) -overflow $flow(overflow)

# SCAN STITCH
source flow/scan_stitch.tcl

# CONSTRAINT CHECKS
# Every register is timed once the chains are stitched, as at sign-off.
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[regexp {[1-9][0-9]* unconstrained endpoints} $unconstrained]} {
    puts $unconstrained
    fail "unconstrained endpoints"
}

save_stage 4_gplace
