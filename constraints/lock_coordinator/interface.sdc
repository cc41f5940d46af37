# LOADS AND DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set stamp [at_mean_arrival ts_clk]

# HEADER STREAM
set_input_delay {*}$core -max 530 [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$core -max 470 [get_ports hdr_ready]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]

# RESPONSE STREAM
set_output_delay {*}$core -max 470 [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rsp_valid rsp_data[*]}]
set_input_delay {*}$core -max 530 [get_ports rsp_ready]
set_input_delay {*}$core -min 0 [get_ports rsp_ready]

# TIMESTAMP
# The time block holds ts_value for a whole ts_clk period after each change.
set_input_delay {*}$stamp -max 3200 [get_ports {ts_value[*]}]
set_input_delay {*}$stamp -min 0 [get_ports {ts_value[*]}]

# SCAN
set_input_delay {*}$core -max 530 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 470 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$stamp -max 530 [get_ports {scan_in[8]}]
set_input_delay {*}$stamp -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$stamp -max 470 [get_ports {scan_out[8]}]
set_output_delay {*}$stamp -min 0 [get_ports {scan_out[8]}]

# RESETS
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$stamp 0 [get_ports ts_rst_n]
# rst_n is asynchronous and enters the core's two-flop synchronizer, whose
# first stage may go metastable; one core period bounds its wire, and hold
# does not apply.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous: no hold check on the synchronizer's first stage.
set_false_path -hold -from [get_ports rst_n]
# ts_rst_n is asynchronous and enters two two-flop synchronizers, the
# timestamp domain's on ts_clk and the core's on clk, whose first stages may
# go metastable; one core period bounds its wires, and hold does not apply.
set_max_delay 1176 -ignore_clock_latency -from [get_ports ts_rst_n]
# ts_rst_n is asynchronous: no hold check on either synchronizer's first stage.
set_false_path -hold -from [get_ports ts_rst_n]

# CLOCK CROSSING
# The timestamp word is held for two core cycles and more behind its toggle,
# which reaches the core through a two-flop synchronizer; one core period
# bounds the word and the toggle alike.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks clk]
# Asynchronous clocks: hold has no meaning across the toggle handshake.
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks clk]
# The acknowledge toggle returns through the timestamp domain's synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ts_clk]
# Asynchronous clocks: hold has no meaning across the toggle handshake.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ts_clk]
