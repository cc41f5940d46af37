Integration notes
=================

The lock coordinator is delivered as one hard block, ``lock_coordinator``. It contains four placements of the hard partition ``lock_slice`` (``u_slice0`` to ``u_slice3``) and four context SRAMs, runs on ``clk`` at 850 MHz and takes the time of day on ``ts_clk``. These notes give what the chip needs to place, clock, reset, power, time and test it. Formats and behaviour at the ports are in the Lock coordinator interface, and the inside of the block is in the Lock coordinator specification.

Unless a figure names an older run, it comes from the final layouts of release 1.4. Its slice is release 1.3's, built again by the flow byte for byte, and its top was built again by the flow of commit 02b0372 from sources that carry revision 2 of the block (the CONTEXT_RESERVE register, interface, Revisions) and the timestamp unit's reset change of release 1.4. Each figure names the run or file that gave it. These are the final DEF and LEF, flat timing of the layout (``make flat-LEVEL``), the record and release runs of sign-off on both levels, and the hand-off check. Each level's record and release runs read the same layout and give the same figures, apart from the mutant count that binds only at a release. At both levels the ports, pin shapes, pin order and outline equal those of releases 1.3 and 1.2 (``make pins-compare-LEVEL`` on the final DEFs), and release 1.2's ECO had kept those of release 1.1, so the pin tables below hold for all four releases. Figures that rest on the slice's abstract (its LEF and Liberty views) or on the SRAM's typical-only timing view are estimates, and are marked so.

What changed from release 1.3
-----------------------------

Release 1.4 changes the top's RTL in its timestamp unit and builds the top again; the slice is unchanged. For the chip this means:

- The pins, the outline and the supply pin shapes stay. The chip's floorplan and its routes to the block need no change.
- ``ts_rst_n`` now also enters a two-flop synchronizer on ``clk``, under the same bound as before (see Resets). While the core sees it low, grants keep the timestamp copy, and after both resets they carry 0 until a sample taken after ``ts_rst_n`` rises reaches the core (interface, Resets).
- The top was placed and stitched anew: it has 31 spare islands and 84 lockup latches, and every chain length of the top differs from release 1.3's (see Test and Spare cells and metal-only changes). Pattern generation must take the chains from release 1.4's scan description file.
- The timing, clock, power and drop figures below were measured again on the final layout of release 1.4. The top takes 427 hold buffers, against 256 on release 1.3 (see Clocks).

Outline and pins
----------------

The die is 398.466 x 156.060 um (62,185 um2, 2.55:1) and the core 397.386 x 154.980 um, as the placement check of the top's record run on its final layout measured them, with 7,855.5 um2 of standard cells at the top. The block routes signals on M2 to M7. M8 and M9 carry its power mesh, and the chip's grid joins it on M9. Signal pins sit on the die edge, on M4 along the west and east edges and on M3 along the north and south edges. Positions are pin centres in the final DEF of release 1.4, the same as in those of releases 1.1 to 1.3, measured from the die's lower left corner, and each row lists its pins in order along the edge, from south to north or from west to east. Every signal pin lies within its span of the specification's pin plan (Pins of the views).

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order along the edge
     - span (um)
     - layer
   * - west
     - ``hdr_data[7:0]`` and ``hdr_data[255:64]``, with ``hdr_valid`` (y 8.412) and ``hdr_ready`` (y 8.508) among them
     - y 2.940 to 27.036
     - M4
   * - west
     - ``hdr_data[63:8]`` (txn, client and seq)
     - y 93.948 to 106.332
     - M4
   * - east
     - ``rsp_data[7:0]`` and ``rsp_data[255:64]``, with ``rsp_valid`` (y 38.268) and ``rsp_ready`` (y 38.556) among them
     - y 24.444 to 46.524
     - M4
   * - east
     - ``rsp_data[63:8]`` (txn, client and seq)
     - y 72.348 to 83.676
     - M4
   * - south
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_en``, ``test_mode``
     - x 159.237 to 159.885
     - M3
   * - south
     - ``clk``, at the middle of the edge
     - x 199.233
     - M3
   * - south
     - ``scan_in[8]``, ``rst_n``, ``scan_out[7]`` down to ``scan_out[0]``, ``scan_out[8]``
     - x 238.149 to 239.229
     - M3
   * - north
     - ``ts_rst_n``, then ``ts_value[63:0]`` with ``ts_clk`` (x 374.517) among them
     - x 372.213 to 378.333
     - M3
   * - die
     - ``VDD``, 73 straps 1.6 um wide centred from x 5.24 to 394.04, and ``VSS``, 74 straps centred from x 2.54 to 396.74, each net at a 5.4 um pitch, interleaved, from y 0.531 to 155.529
     - whole die
     - M9

Within a bus the pin placer does not keep the bits in index order, so the chip must take each bit's place from the hand-off LEF or DEF. On both streams the ids (bits 8 to 63) stand apart from the other bits. Only a register, and on ``hdr_ready`` and ``rsp_valid`` the reset gating, lies between a stream pin and its register, so the block adds no combinational path between the parser and the deparser.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - scan shift
     - insertion, latest sink, slow / typical / fast
     - mean arrival at the registers, slow / typical / fast
   * - ``clk``
     - 1176 ps (850 MHz)
     - 10 ns
     - 431.1 / 331.3 / 274.5 ps (shift 430.7 / 331.1 / 274.3 ps), limit 595 ps
     - 369.4 / 273.5 / 219.8 ps
   * - ``ts_clk``
     - 6400 ps (156.25 MHz), asynchronous to ``clk``
     - 10 ns
     - 70.7 / 50.2 / 38.8 ps in both modes, no limit
     - 60.3 / 43.9 / 34.9 ps

The insertion column is the latest arrival of each clock at any flip-flop, latch or SRAM clock pin, timed flat across the hierarchy with the routed netlists and parasitics of the top and the slices, in each mode (flat timing of the final layout, ``make flat-lock_coordinator``). The latest sink of ``clk`` is a flop of the commit table in the merge zone, ``u_merge.u_commit_table.g_entry[0].word[60]`` at the slow corner and ``g_entry[10].word[14]`` at the typical and fast corners. Shift mode opens every clock gate and gives the same figures within 0.5 ps. The mean arrivals at the top's registers are the clock arrival figures of the clocks check in the top's record run on the final layout, the same in both modes. Both clocks take 35 ps of setup and 8 ps of hold uncertainty, and every cell and net takes a 5% derate early and late.

Sign-off's slack check in the top's record run on the final layout passes at every corner of both modes, with 113.3 ps of setup slack at the slow corner (on the ERRORS counter in the top registers) and 7.7 ps of hold slack at the fast one (from the commit table's prepared keys into the merge's staging register). Release 1.3 had 120.7 ps and 4.8 ps. Sign-off times the slices by their Liberty views, so these are estimates on the abstract. Flat timing of the same layout gives 31.0 ps of setup slack, on a path inside the wait queue of ``u_slice0``, and 4.8 ps of hold slack, at the slow corner on ``hdr_data[96]`` into the header port (8.0 ps at the fast corner, on ``hdr_data[7]``).

.. list-table::
   :header-rows: 1

   * - worst slack
     - slow
     - typical
     - fast
   * - setup, functional, flat
     - 31.0 ps
     - 305.0 ps
     - 368.9 ps
   * - hold, functional, flat
     - 4.8 ps
     - 9.8 ps
     - 8.0 ps
   * - setup, functional, sign-off
     - 113.3 ps
     - 310.0 ps
     - 369.8 ps
   * - hold, functional, sign-off
     - 14.6 ps
     - 14.6 ps
     - 7.7 ps

The port budgets (530 ps of input delay on ``hdr_valid``, ``hdr_data`` and ``rsp_ready``, 470 ps of output delay on ``hdr_ready``, ``rsp_valid`` and ``rsp_data``, driver BUFx4 and load 5 fF) count from the mean arrival of ``clk`` at the block's registers, because the specification plans the parser and deparser with the block's own insertion, at most 595 ps (Port budgets). The chip's tree must therefore bring ``clk`` to the parser's and deparser's registers at the mean arrival above, at every corner. Any difference counts against the budgets outside the block. The reference pin in the hand-off SDC names the register that stands for that arrival.

The minimum delays at the stream ports are 0 ps from the same arrival. The header port's registers are clocked by a branch of their own, which the specification places 20 to 30 ps before the mean so that their inputs need little hold padding (Clocking). Routing moves that branch by 10 to 18 ps either way against the tree stage's estimate, so the flow aims it again on its global routes. On the final layout it stands 22.2 ps before the mean at FF and 21.2 ps at SS after routing (``make port-arrivals``), against 21.6 ps and 21.1 ps on release 1.3. Of the top's 427 hold buffers, 41 sit at the stream ports and 62 at ``ts_value`` (``make hold-buffers-lock_coordinator``). Flat timing leaves 8.0 ps of hold slack at the header inputs at the fast corner and 4.8 ps at the slow one. The parser must still not change ``hdr_valid`` or ``hdr_data`` before the mean arrival of ``clk``, and a parser clock that arrives earlier than that mean costs hold slack inside the block. The response port's registers stand 1.8 ps (FF) and 1.6 ps (SS) after the mean. The other hold buffers of the top are 106 on scan links between leaf groups, 3 on scan links into or out of a slice, 210 on internal functional paths and 5 at SRAM inputs. Release 1.3 had 256 in all (31, 134 and 2 at ``ts_value``). On this placement the commit table's gated leaves stand up to 21 ps after the mean at FF, against 9 ps in the bulk of release 1.3's, so paths into it from the header port need more padding, and the flow's last stage keeps 10 ps of hold where sign-off's extraction read one such path 8.4 ps worse than the flow's; 148 of the buffers come from that margin, many on ends that sign-off would pass.

Timestamp crossing
~~~~~~~~~~~~~~~~~~

``ts_value`` is sampled into a held register on ``ts_clk`` and passed to the core by a toggle handshake, with two-flop synchronizers on both sides (specification, Timestamp unit). The constraints bound every path between the two domains to one ``clk`` period (1176 ps, without clock latency) and check no hold on them. Of the time block this asks the following:

- ``ts_clk`` at 156.25 MHz, running whenever ``ts_rst_n`` is asserted, since the reset is synchronized on it.
- ``ts_value`` launched on ``ts_clk`` and changed only after rising edges. At the block's pins it must be settled at most 3200 ps after the edge and must not change before the edge (input delays of 3200 ps and 0 ps), both counted from the mean ``ts_clk`` arrival at the block's timestamp registers given above.
- ``ts_value`` that never decreases, if grants are to carry timestamps that never decrease in response order. A grant carries a value at most 64 ns old under the conditions of the interface (Timestamp).

Resets
------

Both resets are asynchronous and active low. Each enters a two-flop synchronizer of its own clock, for assertion and release, and acts one or two cycles after it is first sampled low. ``ts_rst_n`` also enters a two-flop synchronizer on ``clk``, which holds off the core's timestamp handshake while the reset is low. The constraints bound the wire from each reset pin to its synchronizers to 1176 ps and check no hold on it.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 8 ``clk`` cycles, with ``clk`` running
     - clears the core and drops headers in flight. ``hdr_ready`` rises at most 140 cycles after release, once the slices have cleared their rows
   * - ``ts_rst_n``
     - 4 ``ts_clk`` cycles, with ``ts_clk`` running
     - stops sampling. The core runs on, and grants keep the copy held before the reset
   * - both
     - each its own
     - grants carry 0 until a sample taken after ``ts_rst_n`` rises reaches the core

A release may come at any time relative to the other clock (interface, Resets).

Host software
-------------

The host lock server must keep to the interface's host rule, so that a key is held on chip or at the host and never in both (interface, Host rule, Commit and Acquire). In short:

- Install a key only when it has no holder and no waiter at the host, and stop granting it before the INSTALL is sent. Forwards of that key that arrive afterwards go back to the block as new acquires once the INSTALL is answered OK. If the INSTALL is refused, the host serves them itself.
- Until a REMOVE is answered OK, take no forward of the key as the host's own. After it, the host owns the key.
- Serve at the host every ACQUIRE answered FORWARD, and release at the host every key that a COMMIT_FWD lists.
- CONTEXT_RESERVE (revision 2) holds how many contexts ACQUIRE may not take, 16 after a core reset. Writing 512 refuses every ACQUIRE while commits go on, which drains the block's holders before maintenance, and a core reset ends the drain. Below 3 the header port takes fewer than one header per cycle while acquires are refused (interface, Contexts and Timing).

Power
-----

The block's power at the workload is that of the top's record run on its final layout, at the typical corner and the kit's 0.7 V. The current on each rail is that power divided by 0.7 V, entering on VDD and leaving on VSS.

.. list-table::
   :header-rows: 1

   * - load
     - power (mW)
     - source
   * - whole block, in on VDD and out on VSS
     - 274.3
     - the top's record run on the final layout, on the workload run from 3788 to 27309 ns
   * - four slices and four context SRAMs
     - 260.1
     - the same run, macro power
   * - each slice
     - 56.30
     - the slice's release run of release 1.4 (its figures equal release 1.3's), on seeded random traffic
   * - four context SRAMs
     - 18.9 from Liberty, and 4 assumed for each
     - the same run, instance table
   * - top's own cells
     - 3.0 clock, 7.1 sequential and 4.1 combinational
     - the same run, power groups

Release 1.3 read 274.2 mW for the whole block. Sign-off counts each slice with the power of the slice's own sign-off run, and gives each of the 28 SRAMs 4 mW on top of its Liberty power (the figure of the specification's IR drop section, set in both levels' sign-off limits). The SRAM figures are therefore assumptions, and every power and drop figure rests on them and on the SRAM's typical-only view.

Feed points
~~~~~~~~~~~

The drop was analysed with bumps on a square grid of 28.28 um centred on the die, VDD and VSS alternating in both directions, so that each net has one bump per 1600 um2. Every site whose centre lies on the die counts, which on this die gives 15 columns by 6 rows, 45 sites for each net, with VSS on the two south corner sites and VDD on the two north ones. Each bump is a 16 um pad that feeds every M9 strap of its net under it, at three points 6 um apart along the strap. ``make feed-points`` writes these points into the ``[power]`` sources of the top's sign-off configuration from the grid (``scripts/feed_points.tcl``), 360 for VDD and 387 for VSS, and ``make feed-points-check`` fails where they are stale. ``make handoff`` also fails unless the script finds the configuration's points on the final grid, and on the final layout of release 1.4 the points agree. The chip's bumps must feed the M9 straps at least that densely.

Slice supply pins
~~~~~~~~~~~~~~~~~

Each slice's M5 supply straps (twelve per net, 0.216 um wide, in the slice's LEF of release 1.3, whose supply pin shapes equal release 1.2's) are cut into pieces of two M8 pitches (10.8 um, drawn 10.7 um), 144 for VDD and 138 for VSS, and the top's M8 straps of each net are placed to land at the middle of every piece. Sign-off takes a hardened block's current in at the middle of each pin shape, and with whole pins that model put the top's drop at the slices over its budget (see the static drop below).

Static drop
~~~~~~~~~~~

The 2% per rail is shared as 0.5% inside a slice and 1.5% at the top (specification, IR drop). All figures are estimates on the SRAM figure above, those of the top also on the slice's abstract, whose pins take in the slices' current.

.. list-table::
   :header-rows: 1

   * - analysis
     - run
     - VDD
     - VSS
     - limit
   * - top, sign-off's drop check, slice current at each pin piece's middle
     - the top's record run on the final layout
     - 0.939% (6.6 mV), at ``u_context_store.u_ctx_ram3`` (x 393.7, y 101.2)
     - 1.003% (7.0 mV), at ``u_context_store.u_ctx_ram2`` (x 393.7, y 137.5)
     - 1.5%
   * - top, ``make ir-spread``, slice current along the pins in 5.4 um segments
     - the final layout, on the power report of the top's record run
     - 0.939% (6.6 mV), at ``u_context_store.u_ctx_ram3``
     - 1.003% (7.0 mV), at ``u_context_store.u_ctx_ram2``
     - 1.5%
   * - top, sign-off's drop check, slice current at each pin piece's middle
     - the top's record run of release 1.3
     - 0.940% (6.6 mV)
     - 1.004% (7.0 mV)
     - 1.5%
   * - top, sign-off's drop check with whole slice pins
     - sign-off run of the layout of 838a33c, bump plan of 5e85d21 (superseded)
     - 4.776%
     - 1.996%
     - 1.5%
   * - slice grid
     - the slice's release run of release 1.4 (equal to release 1.3's)
     - 0.449% (3.1 mV)
     - 0.380% (2.7 mV)
     - 0.5%

Test
----

The block has nine scan chains. In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz (10 ns), and in functional mode both are 0. Chains 0 to 7 run on ``clk`` from ``scan_in[N]`` to ``scan_out[N]`` and thread each slice's eight chains (529 to 531 flops each) through the top's core flops. Chain 8 holds the timestamp domain, on ``ts_clk``. The scan inputs and outputs take the stream budgets of their own clock (530 ps in, 470 ps out), as do ``scan_en`` and ``test_mode`` on ``clk``. Scan flip-flops have only an inverted output, so a chain with an odd number of flops gives its data out inverted. The top's lockup latches (DLLx1) pass their input unchanged and add no shift cycle, so they change neither a chain's length nor its inversion.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - lockup latches
     - data out
   * - 0
     - ``clk``
     - 3,592
     - 9
     - in phase
   * - 1
     - ``clk``
     - 3,592
     - 19
     - in phase
   * - 2
     - ``clk``
     - 3,587
     - 15
     - inverted
   * - 3
     - ``clk``
     - 3,582
     - 11
     - in phase
   * - 4
     - ``clk``
     - 3,590
     - 7
     - in phase
   * - 5
     - ``clk``
     - 3,585
     - 7
     - inverted
   * - 6
     - ``clk``
     - 3,582
     - 7
     - in phase
   * - 7
     - ``clk``
     - 3,585
     - 9
     - inverted
   * - 8
     - ``ts_clk``
     - 66
     - 0
     - in phase

Every one of the 28,761 scan flops is on a chain, the spare flip-flops of both levels among them. The twelve flops of the reset and crossing synchronizers are plain flops and on no chain. These lengths come from the chain walk (``scripts/scan_chains.py``) on the final routed netlists of release 1.4 (``make scan-shift-lock_coordinator``). Release 1.4 stitched the top's chains anew, and no chain keeps its release 1.3 length. Pattern generation must take the chains and their inversion from release 1.4's scan description file. Flat timing of the shift mode on the final layout leaves at least 708.8 ps of setup slack, on the ``rst_n`` bound, and 4.8 ps of hold slack, on the same paths as in the functional mode.

``make scan-shift-LEVEL`` checks the chains of a routed level in two steps. The chain walk follows each chain from ``scan_out`` back to ``scan_in``, through the slices at the top and through lockup latches and repair buffers on the links, and fails unless every scan flop is on exactly one chain and plain flops sit only in synchronizers. A simulation of the routed netlist in shift mode then shifts every chain and compares its length with the walk. ``make scan-shift-fails`` must fail on a slice with two scan inputs swapped, and on release 1.4 it does. On the final layouts of release 1.4 both steps pass at both levels, and the shift simulation of each finds no error.

The hand-off's scan description file (``lock_coordinator_scan.txt``) lists each chain with its clock, length, scan ports and inversion, and then every flop in order from ``scan_in``. It does not list the lockup latches.

Scan shift has timing views of its own, ``lock_coordinator_shift_CORNER.lib``, written from the shift SDC (Hand-off views below). Their agreement with flat timing on release 1.4 is given under Hand-off views.

SRAM timing view
----------------

The SRAM, ``fakeregfile_128x64``, has one timing view, at the typical corner. The kit set-up copies it under a library name for each corner, so that it stands in at slow, typical and fast alike. The constraints of both levels derate its cell delays by 10% (0.90 early, 1.10 late), twice the 5% of the cells and nets, which is what sign-off asks of an instance with only a typical view. Sign-off's configurations give it its simulation model and the 4 mW above, and no timing view of their own. Every path through an SRAM is therefore an estimate, at both levels and so in the slice's Liberty views, and sign-off says so in its slack check.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL/`` from the final databases and sign-off's reports, and their SHA-256 manifest into ``handoff/manifest.sha256``. Tool banners and dates are taken out, so that the same layout gives the same files. A level's layout and power views are written only from a sign-off report that read the same GDS, and release 1.4's views are made from the slice's release run and the top's record run, whose figures the top's release run repeats.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``, ``LEVEL.def``
     - the layout, the GDS library named after the level. The DEF carries the M4 obstructions over the spare islands' gate rows
   * - ``LEVEL.lef``
     - the abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the timing model of each corner, from the SPEF below and the functional SDC without its driving cells
   * - ``LEVEL_shift_slow.lib``, ``LEVEL_shift_typical.lib``, ``LEVEL_shift_fast.lib``
     - the timing model of each corner in scan shift, written the same way from the shift SDC. The library is ``LEVEL_shift_CORNER`` and the cell ``LEVEL``, so that it can be loaded beside the functional view of the same corner. The top's are written with the slice's shift views
   * - ``LEVEL.v``, ``LEVEL_supply.v``
     - the netlist, without and with supply connections
   * - ``LEVEL.spef``
     - parasitics from OpenRCX with the platform's rules. ASAP7 has one set of rules, so one SPEF serves every corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode, with the port budgets tied to the reference pin of the layout's mean clock arrival
   * - ``LEVEL_scan.txt``
     - the scan chains, as above
   * - ``LEVEL_spares.txt``
     - the spare cells by island, with instance, cell, level and place (see Spare cells and metal-only changes)
   * - ``LEVEL_power.txt``
     - sign-off's power figures and the power of each unit, written only where sign-off's power check passed on this same layout
   * - ``lock_coordinator_feed_points.csv``
     - the feed points of the drop analysis, which must be those that the feed point script finds on the final grid

``make handoff-check`` takes each level as a chip integrator would. It loads the abstract and the Liberty of every corner into OpenROAD and checks that their pins agree, and that every signal pin lies on its edge, within its span and on its layer as the specification's pin plan gives them (Pins of the views). It then places the level as a macro in a shell design, times through it at every corner, and compares the Liberty's port slacks in OpenSTA with flat timing of the delivered netlist and SPEF, within 5 ps for each port group (``hdr_*`` and ``rsp_*`` at the top, ``req_*`` and ``gnt_*`` at the slice). Budgets count from the clock port's edge in both, since the shell has no register to take a mean arrival from.

The shift views are checked the same way with the shift SDC, within the same 5 ps, on every port group that the shift SDC times. These are ``scan_in*``, ``scan_out*``, ``scan_en`` and ``test_mode`` at both levels, with ``rst_n``, ``req_*`` and ``gnt_*`` at the slice and ``ts_value*``, ``hdr_*`` and ``rsp_*`` at the top. Shift holds ``scan_en`` and ``test_mode`` at 1 by case analysis, so neither side may show a path through them. The top's ``rst_n`` and ``ts_rst_n`` are left out of the comparison. Their bound ignores clock latency, which the model has folded into its setup arcs, so with the Liberty they read better than flat timing. On release 1.2 the gap at the slow corner was 273 ps and 51 ps, and release 1.3's check did not measure it. The chip must time these two wires flat or against the bound alone.

The check of the hand-off of release 1.4's final layouts (``make handoff-check``) passes at both levels. Its check of the shift views gave the following largest differences between the Liberty and flat timing, over every compared port. Negative means the Liberty gives less slack.

.. list-table::
   :header-rows: 1

   * - level, corner
     - setup
     - hold
     - result
   * - ``lock_slice``, slow
     - -0.6 ps (``gnt_data[86]``)
     - -0.2 ps (``scan_in[4]``)
     - pass
   * - ``lock_slice``, typical
     - -0.3 ps (``scan_out[0]``)
     - -0.1 ps (``scan_in[7]``)
     - pass
   * - ``lock_slice``, fast
     - -0.3 ps (``gnt_data[31]``)
     - -0.1 ps (``scan_in[4]``)
     - pass
   * - ``lock_coordinator``, slow
     - -1.0 ps (``scan_out[2]``)
     - -0.3 ps (``scan_in[4]``)
     - pass
   * - ``lock_coordinator``, typical
     - -0.7 ps (``scan_out[1]``)
     - -0.3 ps (``scan_out[4]``)
     - pass
   * - ``lock_coordinator``, fast
     - -0.5 ps (``scan_out[3]``)
     - -0.3 ps (``scan_out[0]``)
     - pass

On the other side the Liberty gives at most 0.2 ps more setup or hold slack than flat timing at the top, and 0.1 ps in the slice. The functional views stay within 1.0 ps of flat timing at ``hdr_*`` and ``rsp_*`` (``rsp_data[243]``, setup at the slow corner) and within 0.6 ps at the slice's ``req_*`` and ``gnt_*``. Release 1.3's hand-off had kept them within 1.5 ps and 0.6 ps.

The flow puts a buffer at each scan input's pin, so that the input's wire lies inside the model. On release 1.1's top, which had no such buffers, the same check missed at the scan inputs by up to 9.9 ps (``scan_in[3]``), because the model takes each input's wire as a lumped load. On release 1.4 the floorplan check finds each scan input's buffer within 1.27 um of its pin at the top and 1.53 um in the slice.

``make handoff-check-fails`` must fail on the slow functional Liberty with 40 ps added at two ports, on the fast shift Liberty with 40 ps more hold at ``scan_in[8]`` and 40 ps more clock to output at ``scan_out[5]``, on an abstract with two pins moved off their edge or layer, and on an abstract without ``rsp_ready``. The damaged shift view is judged by the port that each failing line names. On the hand-off of the final layouts each of these cases fails, as it must.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells, so that a later fix can be made in metal alone (specification, Spare cells). They stand in islands of 32 spares and four tie-low cells in four rows, 9 islands in the slice and 31 at the top (the floorplan check of each level on release 1.4). The two lower rows of an island hold its eight scan flip-flops (SDFHx1) and the two upper rows its 24 gates (7 BUFx2, 3 BUFx4, 4 INVx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, AOI22x1, OAI22x1, AO21x1 and XOR2x1). A change inside the slice is made once in the slice and applies to all four instances.

A metal-only change finds and uses the spares as follows:

- The hand-off file ``LEVEL_spares.txt`` lists the spares of a level by island. Each island has a line with its number and its box, and each cell a line with its instance, cell, level and place (x, y and orientation).
- Spares are named ``eco_spare_ISLAND_NN`` (NN from 00 to 31), and each row's tie-low cell ``eco_spare_ISLAND_tieROW`` (ROW from 0 to 3).
- The gates' inputs and the flip-flops' D inputs are tied to the tie-low cell of their row. An input that the change uses must be cut from that tie net before it is connected.
- Spare flip-flops are sinks of the clock tree, with their scan enable connected, and sit on the scan chains in pairs. A change uses one by its D input and its output (QN) alone. It needs no new clock cell and no scan rewiring, and the chains keep their lengths and inversion.
- M4 is obstructed over each island's gate rows, and the obstructions stand in the final DEF. The change removes the obstruction over the island that it uses and comes down onto the gates' pins from M4 through a short M3 and M2. M2 and M3 over an island stay open, since they carry its clock, scan enable and scan links.
- Every register has an island within 36 um of it, counted in x plus y from the register's centre to the island's centre, and the farthest stands 26.4 um from one in the slice and 27.9 um at the top. The bound comes from the delay of an x1 spare's wire at the slow corner (specification, Spare cells), and a path through a spare pays for its wires in and out from the routed design's slack. At the top, the 19 registers that placement left in the slices' span, all of the commit table and 18 of them in the corridor under the slices, are outside this rule, and the floorplan check lists them (the farthest, ``u_merge.u_commit_table.prepared_keys[140]``, is 92.8 um from an island).

The floorplan check of release 1.4 counts 1 to 6 islands within the bound of a register in the slice and 1 to 7 at the top, and 40 spare flip-flops within the bound of the context allocator's 589 registers. The spares are counted per level, not per place. A change of revision 2's full size would take part of its cells from beyond the bound, with longer wires (specification, Spare cells).

Open items
----------

The list is as of the final layouts of release 1.4, from the runs named above, signoff/pending (the surviving mutants under the project's own keys) and the README's Status. The slice's release run ends SIGNOFF PASS with 29 checks passed and five not applicable. The top's release run on its final layout ends SIGNOFF PASS with 30 checks passed, its electrical, drop, clocks, equivalence and record checks among them, and four not applicable (frozen, antenna, rebuilt and faults). The mutant checks pass at both levels. Of the mutants that survive the top's own bench, 27 is equivalent and 4, 13 and 14 are caught only by the RTL-only bench, which does not count at a release (test plan, Surviving mutants). The top's release run therefore reads 26 of 30 (86.7%, against a bar of 85%). At the slice, survivor 108 is equivalent.

- The design review of the spare and latch plan leaves four findings open. These are the sizing of the spares by place (I1), complex gates short of revision 2's mix (I2), the kit for a register loaded under an enable (I3), and the test of access to the spares' pins, which was not run (I5).
- The Liberty views can't carry the bound on ``rst_n`` and ``ts_rst_n``, which ignores clock latency, and are not compared there.
- The top's sign-off in shift mode reads the slice's functional views, so the slice's scan pins are timed at the top by flat timing alone.
- Both levels are off their cell estimates. The specification's Planned size gives the counts of release 1.1's layouts (108,289 placed instances in the block, without fill), and ``make instances`` counts 110,508 on the final layouts of release 1.4, 50,140 of them at the top.
- Every SRAM figure rests on the typical-only timing view and the assumed 4 mW, and is an estimate.
