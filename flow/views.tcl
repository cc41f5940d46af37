source flow/setup.tcl
set corner $::env(CORNER)
read_views $corner
read_db $build/10_final.odb

# The abstract and timing views of the slice come from its routed layout,
# with the constraints as the top sees the slice and one corner a session.
# The SDC leaves out its drivers here, which the model would count into
# every arc.
set slice_views 1
read_constraints_propagated -extracted
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $build/$level.lef }

# MEAN REGISTER LATENCY
# The top balances the slice by its registers' mean latency from clk, which
# the timing view does not carry.
set found [::clock_arrival::sinks clk]
if {[dict size $found] != 1} { fail "expected the register arrivals of one corner" }
set times [dict values [lindex $found 1]]
set out [open $build/${level}_$corner.latency w]
puts $out [format "clk %s %.3f %d" $corner [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] [llength $times]]
close $out
