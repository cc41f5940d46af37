# SYNTHESIS
set flow(block_lefs) {}
set flow(block_libs) {}

# FLOORPLAN
# The outline gives the specification's 53% utilization on the frozen
# netlist: 4,203 um2 of cells, taps and SRAMs on the routed slice of
# 838a33c over a core of 473 rows (7,938 um2). The width holds the two SRAM
# columns and the logic between them as before, so only the height was cut,
# which keeps the top's width. The clock tree, hold buffers and repair add
# about 120 um2 after placement (4,096 um2 placed, 4,215 um2 routed on this
# outline). The height still holds
# three SRAMs and the interface strip along the south edge. The core keeps
# 0.54 um from the die edge, so that no rail ends on the boundary.
set flow(die) {0 0 63.234 128.790}
set flow(core) {0.540 0.540 62.694 128.250}
set flow(utilization_target) 0.53
set flow(utilization_tolerance) 0.01
set flow(area_to_come) 120

# Six SRAMs in two columns along the west and east edges, pins facing the
# logic between them. Each pattern's instances split in name order, first
# half west, second half east, and stack from the top edge down in the order
# given, so the row banks sit lowest, next to the request and grant pins.
set flow(macro_master) fakeregfile_128x64
set flow(macro_stack) {*u_wait_ram* *u_row_ram*}
set flow(macro_columns) {west MY east R0}
set flow(macro_gap) 2.16
set flow(macro_halo) {1.08 0.54}   ;# x on the pin side, y between macros

# The top reaches the slice's pins from the channels beside it, since the
# slices block M1 to M5 and a pin on the south edge must be reached along the
# corridor under them. The request side, with reset, test inputs and scan
# inputs, is on the west edge, which faces the ingress zone and the previous
# slice; the grant side with the scan outputs is on the east edge, which
# faces the merge zone and the next slice. Both lie below the lowest SRAMs,
# on M4, which the top's wires reach across the channel. clk stays at the
# middle of the south edge, where the corridor carries the trunk.
set flow(pin_layers) {M4 M3}   ;# horizontal, vertical; M5 carries the supply pins
set flow(pin_edges) {
    left:south {req_valid req_data* req_credit rst_n scan_en test_mode scan_in*}
    right:south {gnt_valid gnt_data* gnt_credit scan_out*}
}
set flow(clock_port) clk
set flow(tap_distance) 25

# POWER GRID
# Rails on M1 and M2, straps on M5, which also carries the supply pins. The
# pins are cut into pieces of two of the top's M8 pitches (10.8 um), each
# centred where the top's M8 strap of its net crosses: VDD pieces at 2.7 um
# above the slice's origin and every 5.4 um from there, with neighbouring
# straps of a net taking alternate centres, and VSS pieces halfway between,
# so that the top lands on each piece at its middle.
set flow(pdn_pin_layers) {M5}
set flow(pdn_straps) {
    M5 {-width 0.216 -spacing 0.192 -pitch 5.4 -offset 1.35}
}
set flow(pdn_pin_pieces) {pitch 5.4 vdd_centre 2.7 gap 0.1}
set flow(pdn_connects) {{M1 M2} {M2 M5}}
set flow(pdn_macro_connects) {{M4 M5}}

# REPAIR
# Repairs keep 5% of each slew limit in hand, as at the top.
set flow(slew_margin) 5

# ROUTING
set flow(route_adjustments) {M2-M5 0.2}
set flow(route_time_limit) 2400
set flow(eco_rounds) 3

# GDS
set flow(block_gds) {}

# PLACEMENT
set flow(density) 0.62
set flow(overflow) 0.1
set flow(port_buffer) BUFx4_ASAP7_75t_L
set flow(held_inputs) {scan_en test_mode}
set flow(scan_in_buffer) BUFx2_ASAP7_75t_L
set flow(max_displacement) 20

# SCAN
set flow(scan_clock_chains) {clk 8}

# CLOCK TREE
# The tree starts at clk on the south edge. Skew is bounded by the port
# skew that sign-off allows at ASAP7 (30 ps), and slew by its 60 ps clock pin
# limit, here taken at the slow corner.
set flow(macro_clock_pins) {rclk wclk}
set flow(macro_clock_buffer) BUFx12f_ASAP7_75t_L   ;# the two clock pins load it with 50 fF
set flow(clock_max_skew) 30
set flow(clock_max_slew) 60
# The tree stage keeps 40 ps of setup in hand, the most that routing and
# extraction took from the slice's 500 worst endpoints after the tree; the
# later stages keep 10.
set flow(cts_setup_margin) 40
set flow(setup_margin) 10
# Hold inside the slice reads a few picoseconds worse in flat timing with the
# top than alone, so the slice keeps that much in hand.
set flow(hold_margin) 5

# SPARE CELLS
# The specification's Spare cells section derives these: islands of 32
# cells in four rows, each row with its own tie-low cell, at least four
# islands in the slice and every register within 36 um of an island's
# centre; M4 is kept free over each island's gate rows.
set flow(spare_prefix) eco_spare_
set flow(spare_island) {
    SDFHx1_ASAP7_75t_L 8 BUFx2_ASAP7_75t_L 7 BUFx4_ASAP7_75t_L 3 INVx1_ASAP7_75t_L 4 INVx2_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 1
    XOR2x1_ASAP7_75t_L 1
}
set flow(spare_islands) 4
set flow(spare_rows) 4
set flow(spare_bound) 36
set flow(spare_clearance) 1.0
set flow(spare_free_layers) {M4}

# LOCKUP LATCHES
# None. At the tree stage of the first build of release 1.3, without latches
# hold repair added 87 buffers. A latch on each of the 686 links between leaf
# nets (150 um2, 1.9 points of utilization) left 71, and a latch on the 11
# such links under the hold margin left 97, since the latches' own inputs
# then needed padding.
set flow(lockup_latch) {}
