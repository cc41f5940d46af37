set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# LOADS AND DRIVERS
# The slice's timing views are written without drivers, which the model
# would count into every arc.
set_load 5 $outputs
if {![info exists ::slice_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# REQUEST LANE, CREDITS IN, RESET AND TEST INPUTS
# The lanes cross the top's corridor as wire between a top register and a
# slice register, so each lane's cycle is shared between the two levels: the
# top keeps 650 ps of a request cycle and 800 ps of a grant cycle.
set_input_delay {*}$outside -max 650 $inputs
set_input_delay {*}$outside -min 0 $inputs

# GRANT LANE, CREDITS OUT AND SCAN OUTPUTS
set_output_delay {*}$outside -max 800 $outputs
set_output_delay {*}$outside -min 0 $outputs
