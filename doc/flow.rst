Lock coordinator flow
=====================

The lock coordinator is built in two levels on ASAP7 at 850 MHz. ``lock_slice`` is hardened once, with six SRAMs, and placed four times in ``lock_coordinator``, which adds four context SRAMs, so the block holds 28 SRAM macros. Each level runs through the same stages from synthesis to GDS, driven by make and by our own Tcl scripts in ``flow/``, which use OpenROAD's commands and variables. The slice goes first, because the top reads its abstract and timing views.

Four tools run the steps: synthesis, the router (place and route), the simulator and the equivalence checker. Which tool runs each step, its version and its command line are given in the Tools note in ``tools/`` (sections Versions and Steps), and every command line of those tools stands in ``tools/``. Sign-off is the machine's ``signoff`` command. Pictures, extraction and our own checks run in OpenROAD, Python, tclsh and the simulator.

Stages
------

``make final-LEVEL`` runs a level from its sources to GDS, and ``make signoff`` runs both levels, sign-off and our own checks. Each stage is a make target of its own (``make clock_tree-lock_slice``, for example). A place-and-route stage is one run of the router on ``tools/pnr_stage.tcl``, which sources the stage's script in ``flow/``. It reads the previous stage's database and writes its own database, a DEF and a netlist under ``build/LEVEL/``, with its reports beside them. The other tools read the DEF, since they cannot read the router's database.

.. list-table::
   :header-rows: 1

   * - stage (make target)
     - script
     - reads
     - writes
     - what it does
   * - ``kit``
     - ``kit/setup.tcl``
     - the installed ASAP7 platform
     - ``build/kit/``
     - run-time copies of the kit's files, and ``kit.tcl`` and ``kit.mk`` with the cell lists and limits (see Kit set-up)
   * - ``synth-LEVEL``
     - synthesis script in ``tools/``
     - RTL, ``func.sdc``, slow libraries, the slice's views at the top
     - ``1_synth.v`` (flat), ``1_synth.hier.v``, ``1_synth.sync.txt``, ``1_synth.stages``, reports
     - synthesis at the slow corner, every register kept under its own name and polarity, SLVT cap checked
   * - ``floorplan-LEVEL``
     - ``floorplan.tcl``, ``scan_swap.tcl``
     - ``1_synth.v``
     - ``2_floorplan``
     - die, rows and tracks, slices and SRAMs placed on the track grid, plain channels, taps, pins from the level's pin plan (``constraints/LEVEL/pins.tcl``), scan swap
   * - ``pdn-LEVEL``
     - ``pdn.tcl``
     - ``2_floorplan``
     - ``3_pdn``
     - rails, straps, SRAM and slice connections, SRAM landings mended, grid checks
   * - ``global_place-LEVEL``
     - ``global_place.tcl``, ``scan_stitch.tcl``
     - ``3_pdn``
     - ``4_gplace``
     - corridor blockage, regions, timing-driven global placement, scan chains stitched, unconstrained endpoints checked
   * - ``spares-LEVEL``
     - ``spares.tcl``
     - ``4_gplace``
     - ``4_spares``, ``4_spares.islands.txt``
     - spare islands placed where the logic is dense and every register within the bound of one, inputs tied, M4 kept free over the gate rows, spare flops spliced into the chains in pairs
   * - ``detail_place-LEVEL``
     - ``detail_place.tcl``
     - ``4_spares``
     - ``5_dplace``
     - port buffers, a buffer fixed at each scan input pin, design and setup repair, legal placement
   * - ``clock_tree-LEVEL``
     - ``clock_tree.tcl``, ``clock_procs.tcl``, ``scan_order.tcl``, ``scan_latches.tcl``
     - ``5_dplace``
     - ``6_cts``, ``6_cts.endpoints.txt``
     - clock tree with a buffer for each SRAM, chains regrouped by leaf, lockup latches where the level sets them, setup and hold repair at both corners
   * - ``global_route-LEVEL``
     - ``global_route.tcl``, ``clock_procs.tcl``
     - ``6_cts``
     - ``7_groute``
     - global route, port branches aimed again on global routes, repair on global routes, incremental route
   * - ``detail_route-LEVEL``
     - ``detail_route.tcl``
     - ``7_groute``
     - ``8_route``, ``8_route.drc.rpt``
     - detailed route, wiring check
   * - ``eco-LEVEL``
     - ``eco.tcl``
     - ``8_route``, ``8_route.drc.rpt``
     - ``9_eco``
     - router markers mended, SRAM pin access routed again, repair rounds on extracted wires
   * - ``final-LEVEL``
     - ``final.tcl``
     - ``9_eco``
     - ``10_final``, ``LEVEL.gds``, ``10_final.spef``
     - fill, GDS, parasitics
   * - ``views-lock_slice``
     - ``views.tcl``
     - ``10_final`` of the slice
     - ``lock_slice.lef``, ``lock_slice_{slow,typical,fast}.lib``
     - abstract and timing views, one session a corner

``make flow`` runs both levels through detailed placement and draws them (``flow/picture.tcl``). Each stage runs the router in a mode in which a constraint that matches nothing or a dropped setting stops it, and ends with the checks that ``tools/tools.mk`` names for it (placement, clocks, timing, routing). The detailed route and ECO stages run without that mode, because a route that leaves markers would stop there, and the ECO stage's closing checks fail on any marker left. Stages from the clock tree on load the slow and fast corners in one session, so that setup is repaired at the slow corner and hold at the fast one.

Content stamps
~~~~~~~~~~~~~~

A stage's target depends on a stamp, ``build/flow/stamps/LEVEL.STAGE.sum``, which holds the SHA-256 of every input of the stage and is rewritten only when one of them changes. A stage is therefore redone when the content of what it reads changes, never because a date moved. The inputs are:

- every place-and-route stage: ``flow/setup.tcl``, ``flow/layer_rc.tcl``, ``tools/pnr_stage.tcl``, ``tools/pnr_hooks.tcl``, ``tools/tools.mk``, ``flow/LEVEL.tcl``, the stage's own scripts and the previous stage's database;
- every stage but the grid and fill: the level's SDC files;
- synthesis: ``build/kit/kit.tcl``, the synthesis script, ``tools/tools.mk``, the SDC files, the RTL and, at the top, the slice's views;
- the floorplan of the top: the slice's views as well.

A change to a stage's script redoes that stage and every later one whose database then changes. A change to ``flow/LEVEL.tcl`` or ``flow/setup.tcl`` redoes every place-and-route stage of the level, one to ``tools/tools.mk`` the level from synthesis, and a new slice layout the top from synthesis. To restart from a stage without a change, delete its stamp. When only one stage is wanted, make can be told to take the inputs as they stand, with ``-o`` and the full path of each database that must not be made again.

Settings of each level
----------------------

``flow/LEVEL.tcl`` sets the array ``flow()`` that every stage reads, grouped by stage. The reasons below are those of the settings' comments and of the run records. Where none was recorded, the table says so.

.. list-table::
   :header-rows: 1

   * - setting
     - lock_slice
     - lock_coordinator
     - reason
   * - ``block_lefs``, ``block_libs``
     - none
     - the slice's LEF and slow Liberty
     - the top synthesizes and places the slices as black boxes with the views of the routed slice
   * - ``die``, ``core``
     - 63.234 x 134.190 um, core 0.54 um inside
     - 394.902 x 161.460 um, core 0.54 um inside
     - slice: 4,203 um2 of cells, taps and SRAMs on the routed slice of 838a33c at 53%, 473 rows, with the height of three SRAMs and the interface strip, and about 120 um2 to come after placement. Top: ingress zone, four slices, three channels and the merge zone across, slice and corridor in height, 3.56 um wider than at RTL freeze to give the zones back the area that the lower slice took. No rail ends on the die edge.
   * - ``utilization_target``, ``utilization_tolerance``, ``area_to_come``
     - 0.53, 0.03, 300 um2
     - none
     - the specification's slice utilization. The 300 um2 are the hold buffers on the 864 SRAM inputs and the clock tree, still to come after placement.
   * - ``corridor``
     - 
     - 21.6 um (80 rows)
     - at 10.26 um the global route found 1,691 nets crossing under the third slice against 1,587 tracks, and at 16.2 um 2,186 under the fourth against 2,061
   * - ``ingress_width``, ``channel``
     - 
     - 41.04 um, 10.044 um
     - the first synthesis gave 6,000 um2 of top logic, two fifths in ingress, so the zones are sized for about 55% once placed. Channels are at most 12 um.
   * - ``plain_channels``, ``block_master``, ``block_pattern``
     - 
     - 1, ``lock_slice``, ``u_slice*``
     - the channels between slices hold no cells or taps
   * - ``corridor_density``
     - 
     - 0%
     - at 35% global placement put 1,086 commit-table cells in the corridor, whose nets overflowed its horizontal tracks under the third and fourth slices
   * - ``strip_density``
     - 
     - 0%
     - left open, the strip above the slices took the queues of the third and fourth lanes (506 flops) on the 156 um high top, and the clock trunk followed them over the slices
   * - ``macro_master``, ``macro_stack``, ``macro_columns``
     - six SRAMs in a west (mirrored) and an east column, row banks lowest
     - four context SRAMs in two stacks of two at the west (mirrored) and east sides of the merge zone
     - pins face the logic between the columns. The slice's row banks sit next to the request and grant pins. In one stack of four the top's SRAMs blocked M1 to M4 from 15 to 159 um up (1,859 nets against 2,238 tracks).
   * - ``macro_gap``, ``macro_halo``
     - 2.16 um, 1.08 x 0.54 um
     - 1.08 um, 1.08 x 0.54 um
     - halo in x on the pin side, in y between macros. The gaps have no recorded reason.
   * - ``pin_layers``
     - M4, M3
     - M4, M3
     - M5 carries the slice's supply pins. At the top the pins stay clear of the M5, M8 and M9 straps.
   * - ``pin_edges``, ``clock_port``
     - request side with reset, test and scan inputs on the west edge and grant side with scan outputs on the east edge, below the lowest SRAMs; ``clk`` at the middle of the south edge
     - header west, response east below the SRAM stack, timestamp at the north edge's east end, reset, test and scan at the middle of the south edge with ``clk``
     - the slices block M1 to M5, so the top reaches their pins from the channels and zones. With all slice pins on the south edge the top's global route did not close. ``clk`` is where the corridor carries the trunk.
   * - ``tap_distance``
     - 25 um
     - 25 um
     - the platform's tap distance
   * - ``pdn_pin_pieces``, ``pdn_block_landing``
     - pieces of 10.8 um, VDD centred 2.7 um above the origin
     - M8 aligned to the pieces' middles
     - sign-off takes a block's current at the middle of each pin shape; with whole pins the top read 4.78% against 1.5%
   * - ``pdn_pin_layers``, ``pdn_straps``
     - M5; M5 straps 0.216 um every 5.4 um
     - M9; M5 straps in zones and channels, M8 and M9 straps 1.6 um every 5.4 um
     - the merge zone's 3.6 W/mm2 fed from bumps 40 um apart: 30% of M8 and M9 for each net keeps the mesh's drop under 1% with the slice's 0.5% on top. 1.6 um is the width that the deck is known to pass.
   * - ``pdn_connects``, ``pdn_macro_connects``, ``pdn_block_connects``
     - M1-M2, M2-M5; SRAMs M4-M5
     - also M5-M8, M8-M9; slices M5-M8
     - the mesh joins each slice's M5 pins through M6 and M7
   * - ``regions``
     - 
     - header port in 0.54 to 10.8 um x 0.54 to 80.46 um
     - the header registers have 611 ps less clock to output. Placed freely they stood 560 ps of wire from ``hdr_data``.
   * - ``density``, ``overflow``, ``max_displacement``
     - 0.62, 0.1, 20 um
     - 0.65, 0.05, 120 um
     - cells that global placement leaves over a slice reach a zone only over the corridor or the strip above the slices, hence the top's tighter overflow and longer legalization move. The densities have no recorded reason.
   * - ``port_buffer``, ``held_inputs``
     - BUFx4 (LVT); ``scan_en``, ``test_mode``
     - the same
     - every port that switches meets a buffer. Case analysis hides the held inputs from the port buffering, so they get theirs by name. The first slice sign-off found five ports meeting logic.
   * - ``repair_held_inputs``
     - not set
     - 1
     - the global route stage runs design repair once more with the held inputs' case analysis lifted. Under it the timer takes the scan enable and test mode trees' slew as ideal at the constant: at one leaf of the top's scan enable tree it read 86 ps where the same extraction without the constant read 407 ps, and sign-off 363 ps against 320 ps at SS.
   * - ``scan_clock_chains``
     - ``clk`` 8
     - ``clk`` 8, ``ts_clk`` 1
     - the specification's chains: the top threads each slice chain into its core chains, and the timestamp domain has one of its own
   * - ``macro_clock_pins``, ``macro_clock_buffer``
     - ``rclk``, ``wclk``; BUFx12f
     - the same
     - the two clock pins load the buffer with 50 fF. A BUFx4 gave 80 ps of slew at the SRAM pins at the typical corner, over sign-off's 60 ps.
   * - ``clock_max_skew``, ``clock_max_slew``
     - 30 ps, 60 ps
     - 30 ps, 60 ps
     - the port skew that sign-off allows at ASAP7, and its clock pin slew limit, taken at the slow corner
   * - ``cts_setup_margin``, ``setup_margin``
     - 40 ps, 10 ps
     - 40 ps, 10 ps
     - 40 ps is the most that routing and extraction took from the slice's 500 worst endpoints after the tree. With 10 ps at the tree, only 67% of them stayed within it.
   * - ``slew_margin``
     - 5%
     - 5%
     - sign-off's extraction reads about twice the flow's via resistance, and one pin of the top was 1.2 ps over its 320 ps limit
   * - ``hold_margin``
     - 5 ps
     - 6 ps
     - hold inside the slice reads a few picoseconds worse in flat timing with the top than alone. At 10 ps most hold buffers went on scan links that met hold by 6 to 9 ps. The top times the slices by their views and its port budgets by its own registers, and flat timing read ends that the flow had left at 5.0 ps at 5.01 ps, so it keeps 1 ps more than the 5 ps that flat timing must show.
   * - ``block_clock_buffer``
     - not set
     - BUFx12f
     - one buffer ahead of each slice's clock pin. The tree builder balances a slice by the longest clock path of its view, which left the slices' registers 7 ps (FF) and 9 ps (SS) before the top's on average once the header port had its branch, and pulled the mean that the port budgets count from below the top's own registers.
   * - ``port_branches``, ``routed_branch_leads``, ``port_groups``
     - not set
     - ``hdr_in``, aimed 25 ps before the mean at FF and SS by the tree stage, and 22.5 ps (FF) and 19.5 ps (SS) on global routes
     - the header port's registers on a branch of their own from the root buffer (see Clock tree). ``port_groups`` names the groups whose arrivals the tree and global route stages report.
   * - ``branch_buffer``, ``delay_buffers``, ``delay_limit``, ``aim_tolerance``
     - not set
     - BUFx12f; BUFx8, BUFx4, BUFx2; 7; 1 ps
     - the branch's cells. BUFx8 gives the small steps, and BUFx2, whose delay grows most from FF to SS, moves the slow corner's arrival alone.
   * - ``eco_hold_missed_only``
     - not set
     - 1
     - the ECO's hold repair pads only ends under the margin. By default it padded ends that met it too, 536 buffers for 8 failing ends on one build of the top.
   * - ``eco_hold_margin``
     - not set (``hold_margin``)
     - 10 ps
     - the hold that the ECO stage keeps on extracted wires. Sign-off's extraction put the capture clock of one top path into a gated commit-table entry 5.8 ps later and its data 2.5 ps earlier than the flow's, so that an end the flow had at +7.9 ps missed by 0.5 ps.
   * - ``groute_few_cells``
     - not set
     - 1
     - the global route stage's setup repair changes only a few cells at a time. By default it sizes every cell for slack and area, and at the top it took back much of what the tree stage's repair had sized for 16 ends under its margin, so that 65 of the 500 worst ends lost more than 40 ps from the tree to sign-off (87.0%).
   * - ``block_noise_repair``
     - not set
     - 0
     - repair buffers nets into and over the slices against switching neighbours, which no limit asks for. Those 8,708 buffers could stand only in the corridor and the channels' mouths, and took the overflow from 1,252 to 24,391.
   * - ``route_adjustments``
     - M2-M5 0.2
     - M2-M5 0.2, M6-M7 0.1
     - M6 and M7 carry the long lanes over the slices and have no straps, so they keep more of their tracks
   * - ``macro_pin_keepout``
     - not set
     - 1
     - the first detailed route entered nearly every context SRAM pin by a via from M5 and left 440 M4 spacing markers at the SRAMs' pin edges
   * - ``route_time_limit``, ``eco_rounds``
     - 2400 s, 3
     - 2400 s, 3
     - no recorded reason
   * - ``block_gds``
     - none
     - the slice's GDS
     - merged into the top's stream

A new level sets every key that both levels set. ``block_lefs``, ``block_libs`` and ``block_gds`` may be empty, and ``utilization_target`` may be empty, which leaves out the utilization targets and with them ``utilization_tolerance`` and ``area_to_come``. The floorplan and clock tree stages take every level to hold SRAMs of ``macro_master``. The keys that only the top sets are read where a level holds hardened blocks (``block_master`` with ``block_pattern``, ``corridor``, ``ingress_width``, ``channel`` and ``pdn_block_connects``) or where it sets them. A new level also needs:

- its name in ``LEVELS`` of the Makefile, with ``DESIGN_LEVEL`` (its design file), ``BLOCKS_LEVEL`` and ``VIEWS_LEVEL`` where it holds hardened blocks, and ``SCAN_NETLISTS_LEVEL``;
- ``constraints/LEVEL/func.sdc`` and ``shift.sdc``, which source its ``interface.sdc``;
- its signal, clock and supply layers in ``kit/setup.tcl``;
- its targets in ``scripts/check_floorplan.tcl`` and ``scripts/targets.tcl``, and its insertion limit and blocks in ``scripts/flat_timing.tcl``;
- ``signoff/LEVEL.toml`` with its limits file.

Clock tree
----------

The tree is built after detailed placement, with the slow and fast corners loaded. The SRAMs' ``rclk`` and ``wclk`` are taken off the clock net first, because the tree builder would put them on a tree of their own, clocked well ahead of the flops that feed them. The tree is built from a BUFx12f root with LVT BUFx4, BUFx8 and BUFx12f, at most 30 ps of skew and 60 ps of slew, with a non-default rule on the root net only. Each SRAM then gets a BUFx12f at its clock pins, driven from the net ahead of the nearest ungated leaf buffer, so it is clocked with the flops around it. At the top the tree builder counts each slice's own insertion from its timing view, so the top's registers are balanced to the slices' registers.

Once the tree stands, the constraints are read again with propagated clocks, since the port budgets count from the registers' mean clock arrival, and the tree is balanced again within the same skew bound. Clock wires are estimated on M5, where the tree is routed.

At the top two changes follow, both against the mean that sign-off's port budgets count from, which takes in the slices' registers. The flow sees the slices as macros, so it estimates their registers' mean as the arrival at each slice's clock pin plus the slice's mean register latency, which the slice's views stage writes for each corner (``lock_slice_CORNER.latency``).

- Each slice's clock pin gets one BUFx12f ahead of it (``block_clock_buffer``), which brings the slices' registers to within about 1 ps of the top's own.
- The registers behind the header inputs (found by query as the ends of paths from ``hdr_valid`` and ``hdr_data``, 515 of them) get a branch of their own. Their leaves are driven from one BUFx12f at the leaves' centre, and the group's registers on other leaves move to the nearest of those. The branch takes the clock from the root buffer's net through a chain of delay buffers spread along an L from the root to the branch buffer. Every chain of up to seven cells (``delay_limit``), with some BUFx8 first, BUFx4 in the middle and some BUFx2 last, is tried on placement parasitics, and the chain whose arrivals come nearest the aims at FF and SS is kept. Idle clock buffers are removed, and the constraints are read again, since the budgets' reference follows the tree.

The port budgets have a minimum delay of 0 from the reference register, and the reference's early clock path and a port register's late one share no common-path credit. At the reference, each ``hdr_data`` bit therefore still needed about 12 ps of hold padding at FF (19 ps of derate, 8 ps of uncertainty and 7 ps of hold time against a 27 ps input path), 257 buffers at least. The branch aims at the middle of the specification's 20 to 30 ps before the mean. The tree stage aims it 25 ps before the mean at FF and SS by its estimate on placement parasitics, which takes every clock wire on M5. The branch's 190 um of clock wire along the corridor then lands 10 to 18 ps either way after routing, by the layers that the router gives it, so the global route stage aims it again, ahead of its repairs. It measures the branch on global-route and on placement parasitics, builds the chain again by the tree stage's search on placement parasitics at aims moved by the difference, and legalizes and routes the new cells. On global routes the branch read 2.5 ps (FF) and 5.6 ps (SS) later than in extraction, so that aim is 22.5 ps (FF) and 19.5 ps (SS) before the mean. Five cells along the 190 um come within a few picoseconds of each other at FF whatever their mix, so the chain may take up to seven. The tree and global route stages write each port group's arrival against the mean to ``6_cts.port_clocks.txt`` and ``7_groute.port_clocks.txt``, and ``make port-arrivals`` measures it in flat timing, where it must stay within the tree's 30 ps skew bound and inside sign-off's port-skew limit of 5% of the period.

Then the scan chains are regrouped by leaf (see Scan). The flat timing check holds the insertion to 350 ps inside a slice and 595 ps from ``clk`` to any sink, in both modes, and reports that of ``ts_clk``.

Scan
----

Every flop but the synchronizer stages becomes its scan twin right after the floorplan (``DFFHQNx1`` to ``x3`` become ``SDFHx1`` to ``x3`` of the same flavour, under the same name), with SE on ``scan_en``. Synthesis keeps ``lock_sync`` as a module until the netlist is written and lists its instances in ``1_synth.sync.txt``, which is how the swap finds the synchronizers.

After global placement the chains are stitched by location. The flops of each clock domain are cut into strips of equal count from west to east, and each strip runs up one side and back down. SDFH has only QN, so every link inverts. At the top the RTL already threads each core chain through the four slices, and the top's own flops go between the last slice and ``scan_out``. Flops stitched by location sit on different leaves, and each such link costs hold buffers, so after the tree each chain keeps its flops, its first and its last, and the flops between are regrouped by leaf clock net. Each chain visits its leaf groups in a walk down the balanced tree, the children of each buffer from the earliest arrival at the fast corner to the latest, so that most links join leaves of one parent. That took the top from 15,618 hold buffers to 4,598 with the leaf groups alone, and to 2,456 on the final layout with the walk and the hold repair below.

Power grid
----------

Rails run on M1 and M2 at every row. The slice has M5 straps 0.216 um wide every 5.4 um, which also carry its supply pins. Sign-off takes a block's current in at the middle of each pin shape, so each strap is cut into pieces of 10.8 um, two of the top's M8 pitches, centred on the top's M8 straps of its net, and neighbouring straps are cut at alternate landings so that the rails join every piece (``pdn_pin_pieces``). The top adds an M8 and M9 mesh across the die, which joins each slice's M5 pieces at their middles through M6 and M7, with its pins on M9; it reads the pieces' middles by query and sets its M8 offset from them (``pdn_block_landing``), and fails if a VDD strap misses them. The top's feed points are written into its sign-off configuration from this grid by ``make feed-points``, and ``make feed-points-check`` fails when they are stale. The generator's own cut pitches break the deck, so the M8 to M9 vias take a pitch of 0.114 um, and the stacks from M5 to M8 a pitch of 0.078 um with at most eight rows, since the M6 landing may be at most 0.64 um across. The SRAMs' M4 supply pins are 0.096 um high, and the generator lands its two-cut vias on them with M4 of that height, which the deck forbids (M4.W.3), so each is replaced by two one-cut vias. The stage ends with a grid check of both nets and fails on any supply pin off its net.

Repair
------

Repair runs at four stages, with the measured layer values of ``flow/layer_rc.tcl`` in place of the platform's on M2 to M5:

- detailed placement: port buffers, design repair (slew, load, fan-out) and setup repair on placement parasitics;
- clock tree: design repair, setup repair keeping 40 ps and hold repair keeping 5 ps (6 at the top) at the fast corner, which pads only the ends under that margin;
- global route: the port branches aimed again (see Clock tree), then the same repairs on global-route parasitics, keeping 10 ps of setup, then an incremental global route. At the top the setup repair here changes a few cells at a time (``groute_few_cells``), rather than sizing every cell for slack and area;
- ECO: rounds on extracted wires (below).

Every design repair keeps 5% of each slew limit in hand (``slew_margin``), since sign-off's extraction reads about twice the flow's via resistance. The routed stages extract with ``-for_timing``, without which the router's extraction reaches the timer only through a SPEF written and read back, and the slice's timing views were once written without wires.

The detailed placement, clock tree, global route and ECO stages check the SLVT share and stop over 25%. At the top, repair leaves nets into and over the slices without buffers against switching neighbours (``block_noise_repair``).

ECO
---

The ECO stage works on the routed layout. It first mends the markers that the detailed route left. Where a marker lies at an SRAM pin, the router had dropped a via onto the pin at the macro's edge and left an M4 patch 24 nm from the SRAM's supply strip, and chose it again in every round, so that net is routed again with M5 blocked over its pin and enters on M4. The top keeps M5 off every SRAM pin during its detailed route for the same reason. Then up to three rounds of setup, hold and limit repair run on extracted parasitics, each routed and extracted again, and a round that loses is taken back. At the top the hold repair of these rounds pads only the ends under its margin of 10 ps (``eco_hold_missed_only``, ``eco_hold_margin``). The stage ends by mending markers once more and checking the wiring, and fails on any marker left.

Fill and GDS
------------

The final stage places the fill and decap cells of all three threshold flavours, since each flavour's implant needs fill of its own beside its cells, checks the placement and streams the GDS with the kit's cell layouts and, at the top, the slice's GDS. The SRAM has no layout in the kit, so its cell stays empty in the stream. The stage then writes the SPEF from the extracted layout. The slice's views are written from its final layout, one corner a session, with the SDC without its input drivers, which the timing model would count into every arc.

Spare cells and lockup latches
------------------------------

The spare stage runs between global and detailed placement, as the specification plans it (Spare cells). It takes the k-means centres of the placed cells weighted by area, adds an island at the registers that are left beyond the bound, 8 um inside it for detailed placement's moves, and lays each island out in four rows with a tie-low cell at the head of each row, the flip-flops in the lower two and the gates in the upper two, over no tap. Obstructions on M4 cover the gate rows and stop 0.2 um short of the straps of the first supply layer above, whose via stacks cross M4. Gates and ties are under dont_touch and every spare is FIRM. Spare flip-flops are clocked from the clock port's net and take the scan enable of the flop that they go ahead of. They go into the chains in pairs, into the shortest chain that has a flop within the bound of the island.

Before the final layout the stage went through eight builds (runs/2026-12-27-base-1.3.rst): M3 closed over whole islands or their gate rows left 166 to 249 router markers, obstructions over the via stacks shorted, a placement blockage over the islands failed the placement check, and the shortest chain of all sent pairs 330 um across the slices.

At the clock tree stage, after the chains are ordered by leaf, ``scan_latches.tcl`` puts a DLLx1 on each link between two leaf nets whose hold slack is under the hold margin, clocked from the launching flop's leaf (``flow(lockup_latch)``). The top sets it and the slice does not. The kit's don't-use list holds DLL* for repair, and the flow places the latches itself.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL`` and their SHA-256 manifest into ``handoff/manifest.sha256``. Each level is handed off from three folders, set by make variables so that a later layout, such as an ECO's, can be handed off from a build folder of its own:

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - what it holds
   * - ``HANDOFF_SOURCE_LEVEL``
     - ``build/LEVEL``
     - ``10_final.odb``, ``10_final.def`` and ``LEVEL.gds``
   * - ``HANDOFF_SCAN_LEVEL``
     - ``build/scan``
     - ``LEVEL.chains`` and ``LEVEL.order``
   * - ``HANDOFF_SIGNOFF_LEVEL``
     - ``build/signoff/LEVEL``
     - ``report.json`` and ``power/instances.tsv`` of the sign-off run that read that layout

Every hand-off step has a content stamp like the stages, with these paths among its inputs, so a step is redone when its source or the content of any input changes. The top's extraction still reads the slice's abstract from the flow's views in ``build/lock_slice``, the one that the top was built with.

The timing models are written one corner a session, since with several corners loaded the fast view got the slow delays and hid hold misses at the top. Each mode's model comes from its own SDC with the ``set_driving_cell`` lines removed, because the model would count the clock port's driver into every arc. The functional views are ``LEVEL_CORNER.lib`` with the library ``LEVEL_CORNER``, and the shift views ``LEVEL_shift_CORNER.lib`` with the library ``LEVEL_shift_CORNER``. Both keep the cell name ``LEVEL``, so an integrator can load the two modes side by side. The top reads the slice's hand-off views of the same mode, because its ``scan_in[0]`` to ``scan_in[7]`` end at the scan pins of ``u_slice0``. On the layouts of release 1.1 the two modes' views differ by at most 0.05 ps at the slice and 0.3 ps at the top (in the arcs of ``clk``, whose gates shift opens). The kit's scan flops check SI whatever ``scan_en`` holds, so the functional views already carry scan arcs.

The top's sign-off in shift mode reads the slice's functional views, so the slice's scan pins are timed at the top by flat timing alone.

``make handoff-check`` checks the views of each mode as the integration notes describe (Hand-off views). It compares their port slacks with flat timing of the delivered netlists and SPEF, within 5 ps in both modes. The shift views are compared on every port group that the shift SDC times. Ports that it holds by case analysis (``scan_en``, ``test_mode``) must show no path on either side, and the top's ``rst_n`` and ``ts_rst_n`` are left out, because their bound ignores clock latency, which the model folds into its setup arcs. A port with no path through it reads INF on both sides, since the timer otherwise gives a port held by case analysis a slack of its own. On release 1.1's top the check failed at ``scan_in[3]`` at every corner and at ``scan_in[0]`` and ``scan_in[1]`` at the slow corner, up to 9.9 ps off, since the model lumps each scan input's long wire at its pin; release 1.2's ECO buffers each scan input at its pin, and the check passes within 1.0 ps everywhere.

Kit set-up
----------

``kit/setup.tcl`` (``make kit``) writes ``build/kit/`` from the installed platform in ``$FLOW_HOME/platforms/asap7``: copies of the technology LEF, the cell LEFs, Liberty and GDS of three threshold flavours, the SRAM's views, the layer RC and extraction rules, the track script and the layer map, and ``kit.tcl`` and ``kit.mk`` with the lists and limits. It only removes or tightens:

.. list-table::
   :header-rows: 1

   * - item
     - platform
     - kit
     - reason
   * - don't-use list
     - ``*x1p*``, ``*xp*`` (to ease congestion), ``SDF*``, ``ICG*``: 246 of the kit's 637 cells
     - the platform's four patterns, and flops without a scan twin or with set or reset, latches and falling-edge flops (``DFFHQx4``, ``DFFLQ*``, ``DFFASRHQN*``, ``DHL*``, ``DLL*``), ``*x24`` and ``BUFx16f``, and every RVT cell: 404 of 637 cells
     - the scan swap turns only ``DFFHQNx1`` to ``x3`` into scan flops, so synthesis may use no other flop or latch. The set-up gives ``*x24`` and ``BUFx16f`` as drivers too weak or too large for the slow corner at this clock. RVT is read only for the cells that the RTL and the SDC name (``ICGx1`` in ``lock_clock_gate``, ``BUFx4`` as the input driver).
   * - clock cells
     - no list
     - tree buffers BUFx4, BUFx8 and BUFx12f (LVT), root BUFx12f; clock gates ICGx1 to ICGx4 (RVT)
     - no reason is recorded for the tree's list. The clock gates stay on the don't-use list, as the platform has them, and come only from the RTL's instances. No flow script reads the gate list.
   * - SLVT cap
     - none
     - 25% of cells
     - the specification's cap (Decide stage), checked at synthesis, at the end of the stages that repair, and by ``make targets-LEVEL``
   * - signal layers
     - M2 to M7
     - slice M2 to M5, top M2 to M7
     - the slices use M1 to M5 only, and the top's long buses cross them on M6 and M7
   * - clock layers
     - M4 to M7
     - slice M4 to M5, top M4 to M7
     - as the signals
   * - supply layers
     - no limit (its grid scripts use M1, M2, M5 and M6)
     - slice M1 to M5, top M1 to M9
     - the top's M8 and M9 carry its mesh, where the chip's grid joins it
   * - threshold flavours
     - RVT, or those that ``ASAP7_USE_VT`` lists
     - LVT, RVT and SLVT; the SRAM flavour, CCS views, multi-bit flops and other memories are left out
     - no reason is recorded beyond the RVT note above
   * - SRAM timing
     - one typical view of ``fakeregfile_128x64``
     - that view under a library name of each corner's own
     - a session can load two corners at once. The SDC gives the SRAM twice the derate of the cells, since its view is typical only.
   * - tap, tie and fill cells
     - those of the primary flavour
     - tap and tie cells in LVT, fill and decap cells of all three flavours
     - each flavour's implant needs fill of its own beside its cells
   * - scan twins
     - 
     - ``DFFHQNx1`` to ``x3`` to ``SDFHx1`` to ``x3``
     - SDFH stays on the don't-use list and comes only from the scan swap

The technology LEF, the cell views, the layer RC script and the extraction rules are copied unchanged. The flow replaces the layer values of M2 to M5 with ``flow/layer_rc.tcl`` and estimates clock wires on M5, outside the kit. The platform's own tap, grid, global route and pin scripts are not used. The flow's settings take their place (see Settings of each level).

``make kit-check`` (``scripts/kit_check.tcl``) proves that ``build/kit`` only removes or tightens. Every file must be a byte-for-byte copy of one platform file (the SRAM views differ only in their library name), and every setting of ``kit.tcl`` and ``kit.mk`` must pass its rule:

- the platform's don't-use patterns are all kept, and every added pattern matches a cell;
- every named cell is a cell of the platform, the cells that the flow places itself are off the platform's don't-use list, and the cells that only the RTL or the scan swap put in stay on the kit's list where the platform holds them;
- layers lie within the platform's limits, and the SLVT cap lies between 0 and 1;
- corners, site, row height, tap, tie and fill cells are as the platform gives them, and ``kit.mk`` agrees with ``kit.tcl``.

A setting without a rule, a file that no setting names, a line it cannot read and a missing file all fail the check. ``make kit-check-fails`` writes fresh copies of the set-up under ``build/kit_faults/``: the clean copy must pass, and each copy with a fault of ``tests/cases/kit_faults.tcl`` must fail with its own finding (a buffer added to a cell LEF and to the clock list, top signals up to M8, ``SDF*`` dropped from the don't-use list, an unreadable line, a missing library). Both targets run in ``make signoff`` and in ``make ci``, in about 1.5 s and 5 s.

Own checks
----------

Sign-off judges timing, DRC, LVS, electrical rules, drop, equivalence, simulation and the recorded figures. Our own scripts judge what it does not, and each is seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - check (make target)
     - script
     - what it judges
     - run by
     - failing case
   * - kit set-up (``kit-check``)
     - ``scripts/kit_check.tcl``
     - the kit only removes or tightens the platform
     - ``signoff``, ``ci``
     - ``kit-check-fails``: added cell, loosened layers and don't-use list, unread line, missing file
   * - floorplan and scan (``check-floorplan-LEVEL``)
     - ``scripts/check_floorplan.tcl``, ``scripts/check_spares.tcl``
     - on the placed level: utilization with the area to come, macros on the grid, keep-outs, SRAM orientation, channels, pin edges, clock pin, layers, supply pins, chain walk and balance, plain flops only in synchronizers; the spare islands by name, at least the level's number, each with the planned cells and one tie-low cell a row, FIRM in a box of the planned size, inputs tied low, no other cell inside its rows and clear of the halos, M4 obstructed over at least 70% of its gate rows; every register outside the slices' span within 36 um of an island, with the registers inside it listed, at the top 24 spare flops within 36 um of the context allocator, every spare flop on a chain and an even number on each; one buffer within 10 um of each scan input pin
     - ``ci`` (slice only)
     - ``check-floorplan-fails``: SRAM turned, request pin on the north edge, chain cut, cell in a keep-out; ``check-spares-fails``: an island removed, a spare input untied, an obstruction removed, a spare moved out of its island, an island in an SRAM's halo, the top's capacity target with no register to match, a scan input buffer 20 um from its pin
   * - flat timing (``flat-LEVEL``)
     - ``scripts/flat_timing.tcl``
     - setup and hold across the hierarchy, from both routed netlists and each slice's SPEF under its instance path, in both modes at three corners; insertion delay at most 350 ps (slice) and 595 ps (top)
     - ``signoff``
     - ``flat-fails``: overloaded clock root
   * - targets (``targets-LEVEL``)
     - ``scripts/targets.tcl``
     - SLVT share at most 25%, slice utilization 53% within 3 points, channels at most 12 um, top aspect 2.5:1 within 0.25
     - ``signoff``
     - ``targets-fails``: gates swapped to SLVT and a channel widened, on the top after its tree
   * - scan shift (``scan-shift-LEVEL``)
     - ``scripts/scan_chains.py``, ``tb/scan_shift.sv`` in the simulator
     - every scan flop on exactly one chain, plain flops only in synchronizers, every chain shifting at its walked length in the routed netlist
     - ``signoff``
     - ``scan-shift-fails``: two SI nets of a slice chain traded
   * - top drop (``ir-spread``)
     - ``scripts/ir_spread.tcl``
     - the top's static drop with each slice's current taken in along its supply pins, at most 1.5% a rail
     - ``signoff``
     - ``ir-spread-fails``: pins left whole, as sign-off takes them
   * - layer R and C (``correlation-rc``)
     - ``scripts/rcx_extract.tcl``, ``scripts/rc_correlation.py``
     - pre-route R and C per um of M2 to M5 against OpenRCX on the routed slice, within 5%
     - ``signoff``
     - ``correlation-rc-fails``: the platform's values alone
   * - slack correlation (``correlation-slack-LEVEL``)
     - ``scripts/slack_correlation.py``
     - of the 500 worst setup endpoints after the tree, at least 95% lose no more than the tree stage's margin by sign-off
     - ``signoff``
     - ``correlation-fails``: 20 endpoints of which five lose 30 ps
   * - four-state check (``xcheck``)
     - ``tb/xcheck.sv`` in the simulator
     - no control output of the top unknown after reset
     - ``ci``
     - ``xcheck-fails``: the run without reset
   * - revision 2 on release 1.1 (``revision2-fails``)
     - ``eco/eco.mk``, ``eco/bench_fails.tsv``, ``eco/release-1.1-rtl.sha256``
     - release 1.1's RTL made again by reversing ``eco/rtl.patch`` and held to 2cc050a's checksums; each check that revision 2's bench adds fails there with its own message, and the checks where the revisions agree hold
     - ``ci``
     - the target itself is the failing case; it also fails when given the patched RTL
   * - pin comparison (``pins-compare-LEVEL``)
     - ``scripts/pin_plan.py``
     - ports, pin shapes (signal and supply), pin order along each edge and outline of the final DEF against a DEF of release 1.2
     - neither (release 1.2's DEF is built from its own commit)
     - ``pins-compare-fails``: the slice's final DEF with ``req_valid`` moved
   * - hand-off views (``handoff-check``)
     - ``handoff/check_views.tcl``, ``handoff/flat_ports.tcl``, ``handoff/shell_ports.tcl``, ``handoff/check.py``
     - abstract and Liberty of each mode load and agree, pins on the specification's plan, each mode's Liberty port slacks within 5 ps of flat timing of the delivered netlists and SPEF at three corners
     - neither
     - ``handoff-check-fails``: 40 ps at two ports of the slow functional and of the fast shift Liberty of the top, two pins off their edge or layer, an abstract without ``rsp_ready``

``make signoff`` runs each level to GDS and its sign-off, then every check above that it lists, with every failing case, and continues past a failure but fails at the end. ``make ci`` runs the kit check, the benches, coverage and mutants, the slice's flow through its views with the equivalence proof of the placed slice, early sign-off of both levels, the slice's floorplan check and the four-state check. The top's floorplan check runs in CI on its grid stage (``make check-floorplan-early-lock_coordinator``: macros, keep-outs, channels, pin sides, layers and supply pins), since its detailed placement would add more than ten minutes there, and in full on the placed top in ``make signoff``. The hand-off check runs only as ``make handoff-check``. The random-start reset run (``make random-start``) runs in neither target.

The equivalence proof of the placed slice (``make equivalence-lock_slice``) passes only on a completed proof. Its failing case, ``make equivalence-fails``, runs the same proof on a copy of the placed netlist in which ``tests/cases/gate_swap.awk`` turns the AND at the D pin of ``u_grant_queue.output_valid`` into an OR, and must see it end in a difference. An undecided proof, a refused input or a missing report fails the target, and so does a swap that no longer finds its gate, whose name synthesis gave it. CI runs the case right after the proof. At the commit of this note, with four threads, the proof took 9 s and its failing case 38 s, in which the checker found the difference at ``gnt_valid``. The same target run once on an unchanged copy failed, as it should.

``make instances`` (``scripts/instances.py``) counts the synthesized cells and flops of each level and the placed instances of its final layout (logic cells, taps, clock, hold, repair and port buffers, fill apart) and of the whole block with its four slices. It gives no verdict and fails only on a missing or unreadable input. ``make signoff`` prints it at the end, and the specification's planned size (Planned size) comes from it.

Measured results of the flow
----------------------------

These two results are measured on every ``make signoff``. The figures below are those of the layouts of release 1.1: the slice of 26d35d7, rebuilt byte for byte, whose layer values were measured on the routed slice of 3a010d2, and the top of 23380e1 (run records "Final layouts: record and release runs of both levels" and "Release 1.1: record and release runs").

.. list-table::
   :header-rows: 1

   * - result
     - bar
     - make target
     - layouts of release 1.1
   * - M2 pre-route R and C per um against OpenRCX, routed slice
     - within 5%
     - ``correlation-rc``
     - R -0.0%, C +1.8%
   * - M3
     - within 5%
     - ``correlation-rc``
     - R +0.0%, C -0.8%
   * - M4
     - within 5%
     - ``correlation-rc``
     - R -0.0%, C +0.2%
   * - M5
     - within 5%
     - ``correlation-rc``
     - R -0.0%, C +1.4%
   * - lock_slice: share of the 500 worst endpoints whose setup slack lost from the clock tree to sign-off stays within the tree stage's 40 ps
     - at least 95%
     - ``correlation-slack-lock_slice``
     - 100% (500 of 500; median -6.5 ps, worst +22.1 ps)
   * - lock_coordinator: the same
     - at least 95%
     - ``correlation-slack-lock_coordinator``
     - 100% (500 of 500; median -22.7 ps, worst +5.5 ps) (99.0% on 26d35d7; 87.0% on 1febb15, before the global route stage changed a few cells at a time)
   * - lock_coordinator, release 1.2's ECO: release 1.1's tree stage against the ECO's sign-off
     - at least 95%
     - ``eco-correlation-slack``
     - 100% (500 of 500; median -16.7 ps, worst +30.1 ps), record run of attempt 15 (56.6% on attempt 10, before the repair of the new cells)

The capacitance is measured from the extracted network node by node. The layer values of 838a33c missed on the slice of 3a010d2 (M3 C -7.7%, M5 C -16.0%), whose 53% outline and tree-ordered scan chains put more wire on each layer, so more neighbours raise each wire's capacitance; ``make layer-rc`` measured them again there, and the layout built with them meets the bar.

