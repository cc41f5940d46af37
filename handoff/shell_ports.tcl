set level $::env(LEVEL)
set corner $::env(CORNER)
source build/kit/kit.tcl

# The level as one cell of its own Liberty in a shell that ties each of its
# pins to a port of the same name.
foreach lib $kit(libs,$corner) { read_liberty $lib }
read_liberty $::env(LIBERTY)
read_verilog $::env(SHELL)
link_design ${level}_shell
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source handoff/port_slacks.tcl
write_port_slacks $::env(OUT) $::env(PORTS)
