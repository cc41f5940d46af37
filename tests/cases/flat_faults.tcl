# Clock root overloaded past its drive
set_load 2000 [get_nets -of_objects [get_ports clk]]
