# SYNTHESIS
set flow(block_lefs) {build/lock_slice/lock_slice.lef}
set flow(block_libs) {build/lock_slice/lock_slice_slow.lib}

# FLOORPLAN
# From west to east: ingress zone, four slices with 10 um channels, merge
# zone. The corridor is the strip along the south edge below the slices.
# The first synthesis gave 6,000 um2 of top logic, two fifths of it in
# ingress, so the zones are sized for about 55% once placed.
# The slices block M1 to M5, and their signal pins are on their west and
# east edges, so the lanes reach them from the channels and the zones; the
# corridor carries the clock trunk to the clock pins at the slices' middles.
# With all slice pins on the south edge, at 10.26 um the global route found
# 1,691 nets crossing the corridor under the third slice against 1,587
# tracks, and at 16.2 um, with the corridor's cells thinned out, 2,186 nets
# under the fourth slice against 2,061 tracks. The corridor is 21.6 um (80
# rows). With the slice at 53% utilization (128.79 um high) the die is
# 156.06 um high. At the old width the zones lost 600 um2 with the 5.4 um of
# height, and global placement put 3,244 cells (789 flops) in the strip above
# the slices, against 2,224 (108 flops) before; the tree then ran its trunk
# through that strip, with three more levels and 64 mm of wire against
# 37 mm. The die is therefore 3.56 um wider, which gives the zones back about
# their area at 62,185 um2 (2.55:1): ingress 1.35 um and merge 2.21 um.
set flow(die) {0 0 398.466 156.060}
set flow(core) {0.540 0.540 397.926 155.520}
set flow(utilization_target) {}
set flow(corridor) 21.600
set flow(ingress_width) 42.390
set flow(channel) 10.044
# With the slices' pins on their sides, global placement leaves the corridor
# under the slices empty: at 35% it held 1,086 of the commit table's cells,
# whose own nets overflowed the corridor's horizontal tracks under the third
# and fourth slices. The clock tree and the repairs after it may use it.
set flow(corridor_density) 0   ;# percent of the corridor's rows under the slices
set flow(strip_density) 0      ;# and of the strip above them

# The channels between slices stay plain.
set flow(plain_channels) 1
set flow(block_master) lock_slice
set flow(block_pattern) u_slice*

# Four context SRAMs in two stacks of two from the top edge down, at the west
# and east sides of the merge zone, pins facing the merge logic between them.
# In one stack of four at the west side they blocked M1 to M4 from 15 to
# 159 um up, so every wire from the slices and the corridor into the merge
# zone crossed them on M6 or below 15 um (1,859 nets against 2,238 tracks),
# and most of the first global route's overflow stood there.
set flow(macro_master) fakeregfile_128x64
set flow(macro_stack) {*u_ctx_ram*}
set flow(macro_columns) {merge MY east R0}
set flow(macro_gap) 1.08
set flow(macro_halo) {1.08 0.54}

# The response ports stand below the SRAM stack at the east edge.
set flow(pin_layers) {M4 M3}   ;# horizontal, vertical; clear of the M5, M8 and M9 straps
set flow(pin_edges) {
    left:* {hdr_valid hdr_ready hdr_data*}
    right:south {rsp_valid rsp_ready rsp_data*}
    top:east {ts_clk ts_rst_n ts_value*}
    bottom:middle {rst_n scan_en test_mode scan_in* scan_out*}
}
set flow(clock_port) clk
set flow(tap_distance) 25

# POWER GRID
# Rails on M1 and M2 and straps on M5 in the zones and channels; the M8 and
# M9 mesh spans the die and joins each slice's M5 pins through M6 and M7.
# The mesh is sized for the merge zone's 3.6 W/mm2 (5.1 mA per 1000 um2 at
# 0.7 V), fed from bumps 40 um apart for each net: 1.6 um straps every
# 5.4 um give each net 30% of M8 and of M9, twice the share of a 10.8 um
# pitch, which keeps the mesh's drop under 1% with the slice's own 0.5% on
# top. The straps keep the 1.6 um width that the deck is known to pass.
set flow(pdn_pin_layers) {M9}
set flow(pdn_straps) {
    M5 {-width 0.216 -spacing 0.192 -pitch 5.4 -offset 1.35}
    M8 {-width 1.6 -spacing 1.1 -pitch 5.4}
    M9 {-width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0}
}
set flow(pdn_connects) {{M1 M2} {M2 M5} {M5 M8} {M8 M9}}
set flow(pdn_macro_connects) {{M4 M5}}
set flow(pdn_block_connects) {{M5 M8}}
# The M8 straps are aligned by query to the slices' supply pin pieces, one
# strap of each net at the middle of every piece.
set flow(pdn_block_landing) {M8 5.4}

# PLACEMENT
# The header port's registers take hdr_data straight from the west edge,
# with a budget of 611 ps less clock to output; placed freely they stood
# 560 ps of wire away, so they are held in the west strip of the ingress zone,
# in its lower half, where place_pins put most of the header ports.
set flow(regions) {
    header_port {u_header_port.*} {0.540 0.540 10.800 80.460}
}
# Cells that the global placer leaves over a slice reach a zone only over
# the corridor or the strip above the slices, so the top takes a tighter
# overflow and a longer legalization move than the slice.
set flow(density) 0.65
set flow(overflow) 0.05
set flow(port_buffer) BUFx4_ASAP7_75t_L
set flow(held_inputs) {scan_en test_mode}
# A leaf of the scan enable tree took two flops 80 um away on an INVx1,
# which repair under the case analysis did not see (setup.tcl, held inputs),
# and sign-off read 363 ps of slew on their SE pins at SS.
set flow(repair_held_inputs) 1
set flow(scan_in_buffer) BUFx2_ASAP7_75t_L
set flow(max_displacement) 120

# SCAN
set flow(scan_clock_chains) {clk 8 ts_clk 1}

# CLOCK TREE
# The trunk runs from clk at the middle of the south edge along the
# corridor to the four slice clock pins and both zones. The tree builder
# counts each slice's own insertion from its timing view, so the top's
# registers are balanced to the slices' registers. The context SRAMs hang on
# the register tree as in the slice.
set flow(macro_clock_pins) {rclk wclk}
set flow(macro_clock_buffer) BUFx12f_ASAP7_75t_L
set flow(clock_max_skew) 30
set flow(clock_max_slew) 60
# The tree stage keeps 40 ps of setup in hand, the most that routing and
# extraction took from the slice's 500 worst endpoints after the tree; the
# later stages keep 10. Hold is repaired to 6 ps here, 1 ps over the
# target, because the flow times the slices by their views and its port
# budgets by the top's registers alone, and flat timing put ends that the
# flow had left at 5.0 ps at 5.01 ps.
set flow(cts_setup_margin) 40
set flow(setup_margin) 10
set flow(hold_margin) 6
# With the header branch and the slices' buffers, 16 ends of the merge zone
# and the lane queues came to the tree stage under its 40 ps margin, and
# its repair sized 10,120 cells for slack and area, most on paths that met.
# The global route stage's repair, which by default also sizes every cell
# for area, took much of that back, and 65 of the 500 worst ends lost more
# than the margin from the tree to sign-off. The global route stage's setup
# repair therefore changes only a few cells at a time.
set flow(groute_few_cells) 1

# PORT AND SLICE CLOCKS
# The builder balances a slice by its view's longest clock path, which left
# the slices' registers 7 ps (FF) and 9 ps (SS) before the top's on average
# in flat timing, and so pulled the mean that the port budgets count from
# below the top's own registers, which are all the flow sees. One BUFx12f
# ahead of each slice's clock pin puts them within about 1 ps of the top's.
# The slice's mean register latency comes from its views.
set flow(block_clock_buffer) BUFx12f_ASAP7_75t_L
# The header port's registers take a branch of their own from the root
# buffer. At the budgets' reference each hdr_data bit still needed about
# 12 ps of hold padding at FF (about 19 ps of derate on the two clock paths,
# which share no credit, 8 ps of uncertainty and 7 ps of hold time against
# a 27 ps input path), so the branch aims before the mean, at the middle of
# the specification's 20 to 30 ps, by the tree stage's estimate. Its 190 um
# of clock wire along the corridor then lands 10 to 18 ps either way after
# routing, by the layers that the router takes, so the global route stage
# aims the branch again on the global routes, ahead of its repairs. There
# the branch read 2.5 ps (FF) and 5.6 ps (SS) later than in extraction, so
# that aim lies that much inside the middle.
set flow(port_groups) {
    hdr_in    {hdr_valid hdr_data[*]}
    hdr_ready {hdr_ready}
    rsp_out   {rsp_valid rsp_data[*]}
    rsp_ready {rsp_ready}
}
set flow(port_branches) {
    hdr_in {hdr_valid hdr_data[*]} {-25 -25}
}
set flow(routed_branch_leads) {
    hdr_in {-22.5 -19.5}
}
set flow(branch_buffer) BUFx12f_ASAP7_75t_L
set flow(delay_buffers) {BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
# Five cells along the 190 um from the root to the branch buffer come within
# a few picoseconds of each other at FF whatever their mix; on global routes
# the branch needed 8 ps (FF) and 15 ps (SS) more than the longest five-cell
# chain gives, so the chain may take up to seven.
set flow(delay_limit) 7
set flow(aim_tolerance) 1

# REPAIR
# Repairs keep 5% of each slew limit in hand: sign-off's extraction reads
# about twice the flow's via resistance, and one long net of the top read
# 321.2 ps against the 320 ps limit there.
set flow(slew_margin) 5

# Repair buffers nets into and over the slices against switching neighbours,
# which neither a limit nor sign-off asks for. No cell stands over a slice, so
# those buffers (8,708 at the global route) went into the corridor and the
# channels' mouths, where the wires are most crowded, and the overflow grew
# from 1,252 to 24,391. The top leaves these nets as they are; slew, load and
# timing repair still buffer them where a limit asks.
set flow(block_noise_repair) 0

# ROUTING
# M6 and M7 carry the long lanes over the slices and have no straps, so
# they keep more of their tracks.
set flow(route_adjustments) {M2-M5 0.2 M6-M7 0.1}
# The first detailed route entered nearly every context SRAM pin by a via
# from M5, and left 440 M4 spacing markers at the SRAMs' pin edges.
set flow(macro_pin_keepout) 1
set flow(route_time_limit) 2400
set flow(eco_rounds) 3
# The ECO's hold repair pads only ends under the margin. By default it also
# padded ends that met it, 536 buffers for 8 failing ends on one build.
set flow(eco_hold_missed_only) 1
# On extracted wires the ECO keeps 10 ps of hold in hand. Sign-off's own
# extraction put the capture clock of one path into a gated commit-table
# entry 5.8 ps later and its data 2.5 ps earlier than the flow's, 8.4 ps in
# all, so that an end the flow had at +7.9 ps missed by 0.5 ps.
set flow(eco_hold_margin) 10

# GDS
set flow(block_gds) {build/lock_slice/lock_slice.gds}

# SPARE CELLS
# As in the slice, with at least fourteen islands at the top, in the
# ingress and merge zones, clear of the slices, channels, corridor and strip.
set flow(spare_prefix) eco_spare_
set flow(spare_island) {
    SDFHx1_ASAP7_75t_L 8 BUFx2_ASAP7_75t_L 7 BUFx4_ASAP7_75t_L 3 INVx1_ASAP7_75t_L 4 INVx2_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 1
    XOR2x1_ASAP7_75t_L 1
}
set flow(spare_islands) 14
set flow(spare_rows) 4
set flow(spare_bound) 36
set flow(spare_clearance) 1.0
set flow(spare_free_layers) {M4}

# LOCKUP LATCHES
# A latch on each scan link between two leaf nets (flow/scan_latches.tcl).
set flow(lockup_latch) DLLx1_ASAP7_75t_L
