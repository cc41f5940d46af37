# SYNTHESIS
set flow(block_lefs) {build/lock_slice/lock_slice.lef}
set flow(block_libs) {build/lock_slice/lock_slice_slow.lib}

# FLOORPLAN
# From west to east: ingress zone, four slices with 10 um channels, merge
# zone. The corridor is the 10 um strip along the south edge below the slices.
# The first synthesis gave 6,000 um2 of top logic, two fifths of it in
# ingress, so the zones are sized for about 55% once placed.
set flow(die) {0 0 394.902 150.120}
set flow(core) {0.540 0.540 394.362 149.580}
set flow(utilization_target) {}
set flow(corridor) 10.260
set flow(ingress_width) 41.040
set flow(channel) 10.044

# The channels between slices stay plain.
set flow(plain_channels) 1
set flow(block_master) lock_slice
set flow(block_pattern) u_slice*

# Four context SRAMs stacked at the west side of the merge zone, pins facing
# east to the merge logic and the response port.
set flow(macro_master) fakeregfile_128x64
set flow(macro_stack) {*u_ctx_ram*}
set flow(macro_columns) {merge MY}
set flow(macro_gap) 1.08
set flow(macro_halo) {1.08 0.54}

set flow(pin_layers) {M4 M3}   ;# horizontal, vertical; clear of the M5, M8 and M9 straps
set flow(pin_edges) {
    left:* {hdr_valid hdr_ready hdr_data*}
    right:* {rsp_valid rsp_ready rsp_data*}
    top:east {ts_clk ts_rst_n ts_value*}
    bottom:middle {rst_n scan_en test_mode scan_in* scan_out*}
}
set flow(clock_port) clk
set flow(tap_distance) 25

# POWER GRID
# Rails on M1 and M2 and straps on M5 in the zones and channels; the M8 and
# M9 mesh spans the die and joins each slice's M5 pins through M6 and M7.
set flow(pdn_pin_layers) {M9}
set flow(pdn_straps) {
    M5 {-width 0.216 -spacing 0.192 -pitch 5.4 -offset 1.35}
    M8 {-width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0}
    M9 {-width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0}
}
set flow(pdn_connects) {{M1 M2} {M2 M5} {M5 M8} {M8 M9}}
set flow(pdn_macro_connects) {{M4 M5}}
set flow(pdn_block_connects) {{M5 M8}}

# PLACEMENT
# Cells that the global placer leaves over a slice reach a zone only over
# the corridor or the strip above the slices, so the top takes a tighter
# overflow and a longer legalization move than the slice.
set flow(density) 0.65
set flow(overflow) 0.05
set flow(max_displacement) 120

# SCAN
set flow(scan_clock_chains) {clk 8 ts_clk 1}
