Integration notes
=================

The lock coordinator is delivered as one hard block, ``lock_coordinator``. It contains four placements of the hard partition ``lock_slice`` (``u_slice0`` to ``u_slice3``) and four context SRAMs, runs on ``clk`` at 850 MHz and takes the time of day on ``ts_clk``. These notes give what the chip needs to place, clock, reset, power, time and test it. Formats and behaviour at the ports are in the Lock coordinator interface, and the inside of the block is in the Lock coordinator specification.

Unless a figure names another run, it comes from the layout of 857b66d, the same for both levels: its final DEF, its flat timing (``make flat-lock_coordinator``) and the whole sign-off runs of both levels on it. That layout was built before the flow change of 5e1847d, so every figure here is to be renewed on the next layout (see Open items). Figures that rest on the slice's abstract (its LEF and Liberty views) or on the SRAM's typical-only timing view are estimates, and are marked so.

Outline and pins
----------------

The die is 398.466 x 156.060 um (62,185 um2, 2.55:1). The block routes signals on M1 to M7. M8 and M9 carry its power mesh, and the chip's grid joins it on M9. Signal pins sit on the die edge, on M4 along the west and east edges and on M3 along the north and south edges. Positions are pin centres, measured from the die's lower left corner, and each row lists its pins in order along the edge, from south to north or from west to east.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order along the edge
     - span (um)
     - layer
   * - west
     - ``hdr_data[7:0]`` and ``hdr_data[255:64]``, with ``hdr_valid`` (y 8.892) and ``hdr_ready`` (y 8.988) among them
     - y 0.732 to 24.444
     - M4
   * - west
     - ``hdr_data[63:8]`` (txn, client and seq)
     - y 94.524 to 110.268
     - M4
   * - east
     - ``rsp_data[7:0]`` and ``rsp_data[255:64]``, with ``rsp_ready`` (y 39.420) and ``rsp_valid`` (y 39.612) among them
     - y 25.308 to 47.100
     - M4
   * - east
     - ``rsp_data[63:8]`` (txn, client and seq)
     - y 78.396 to 83.676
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
     - ``rst_n``
     - x 220.149
     - M3
   * - south
     - ``scan_in[8]``, ``scan_out[7]`` down to ``scan_out[0]``, ``scan_out[8]``
     - x 238.149 to 239.229
     - M3
   * - north
     - ``ts_rst_n``, then ``ts_value[63:0]`` with ``ts_clk`` (x 376.749) among them
     - x 373.653 to 380.853
     - M3
   * - die
     - ``VDD``, 73 straps 1.6 um wide from x 4.44 to 393.24, and ``VSS``, 74 straps from x 1.74 to 395.94, each net at a 5.4 um pitch, interleaved, from y 0.531 to 155.529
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
     - 485.2 / 371.0 / 309.2 ps, limit 595 ps
     - 393.1 / 291.6 / 234.8 ps
   * - ``ts_clk``
     - 6400 ps (156.25 MHz), asynchronous to ``clk``
     - 10 ns
     - not measured
     - 54.1 / 39.6 / 31.8 ps

The insertion column is the latest arrival of ``clk`` at any flip-flop or SRAM clock pin, timed flat across the hierarchy with the routed netlists and parasitics of the top and the slices, in the functional mode (``make flat-lock_coordinator``, layout of 857b66d). At the slow corner it lies at a grant-queue flop of ``u_slice1``, 110 ps inside the limit. The flat timing does not report the insertion in shift mode, nor that of ``ts_clk``. The mean arrivals at the top's registers are the clock arrival figures of the top's sign-off run on the same layout, the same in both modes. Both clocks take 35 ps of setup and 8 ps of hold uncertainty, and every cell and net takes a 5% derate early and late.

Sign-off's slack check on that layout passes, with 84.8 ps of setup slack at the slow corner and 6.9 ps of hold slack at the fast one. It times the slices by their Liberty views, so these are estimates on the abstract. Flat timing gives 43.9 ps and 6.1 ps.

The port budgets (530 ps of input delay on ``hdr_valid``, ``hdr_data`` and ``rsp_ready``, 470 ps of output delay on ``hdr_ready``, ``rsp_valid`` and ``rsp_data``, driver BUFx4 and load 5 fF) count from the mean arrival of ``clk`` at the block's registers, because the specification plans the parser and deparser with the block's own insertion, at most 595 ps (Port budgets). The chip's tree must therefore bring ``clk`` to the parser's and deparser's registers at the mean arrival above, at every corner. Any difference counts against the budgets outside the block. The reference pin in the hand-off SDC names the register that stands for that arrival.

Timestamp crossing
~~~~~~~~~~~~~~~~~~

``ts_value`` is sampled into a held register on ``ts_clk`` and passed to the core by a toggle handshake, with two-flop synchronizers on both sides (specification, Timestamp unit). The constraints bound every path between the two domains to one ``clk`` period (1176 ps, without clock latency) and check no hold on them. Of the time block this asks the following:

- ``ts_clk`` at 156.25 MHz, running whenever ``ts_rst_n`` is asserted, since the reset is synchronized on it.
- ``ts_value`` launched on ``ts_clk`` and changed only after rising edges. At the block's pins it must be settled at most 3200 ps after the edge and must not change before the edge (input delays of 3200 ps and 0 ps), both counted from the mean ``ts_clk`` arrival at the block's timestamp registers given above.
- ``ts_value`` that never decreases, if grants are to carry timestamps that never decrease in response order. A grant carries a value at most 64 ns old under the conditions of the interface (Timestamp).

Resets
------

Both resets are asynchronous and active low. Each enters a two-flop synchronizer of its own clock, for assertion and release, and acts one or two cycles after it is first sampled low. The constraints bound the wire from each reset pin to its synchronizer to 1176 ps and check no hold on it.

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
     - stops sampling. The core runs on, and grants carry the last timestamp taken
   * - both
     - each its own
     - grants carry 0 until the first sample after both

A release may come at any time relative to the other clock (interface, Resets).

Host software
-------------

The host lock server must keep to the interface's host rule, so that a key is held on chip or at the host and never in both (interface, Host rule, Commit and Acquire). In short:

- Install a key only when it has no holder and no waiter at the host, and stop granting it before the INSTALL is sent. Forwards of that key that arrive afterwards go back to the block as new acquires once the INSTALL is answered OK. If the INSTALL is refused, the host serves them itself.
- Until a REMOVE is answered OK, take no forward of the key as the host's own. After it, the host owns the key.
- Serve at the host every ACQUIRE answered FORWARD, and release at the host every key that a COMMIT_FWD lists.

Power
-----

The block's power at the workload is that of the top's sign-off run on the layout of 857b66d, at the typical corner and the kit's 0.7 V. The same current enters on VDD and leaves on VSS.

.. list-table::
   :header-rows: 1

   * - load
     - power (mW)
     - current at 0.7 V (mA)
     - source
   * - whole block, in on VDD and out on VSS
     - 274.3
     - 391.8
     - top's sign-off run, layout of 857b66d, on the workload run from 3788 to 27309 ns
   * - four slices
     - 224.6 (56.16 each)
     - 320.9 (80.2 each)
     - slice's sign-off run, layout of 857b66d, on seeded random traffic
   * - four context SRAMs
     - 34.9 (18.9 from Liberty, 16.0 assumed)
     - 49.8
     - top's sign-off run, instance table
   * - top's own cells
     - 14.8
     - 21.1
     - top's sign-off run, instance table

Sign-off counts each slice with the power of the slice's own sign-off run, and gives each of the 28 SRAMs 4 mW on top of its Liberty power (the figure of the specification's IR drop section, set in both levels' sign-off limits). The SRAM figures are therefore assumptions, and every power and drop figure rests on them and on the SRAM's typical-only view.

Feed points
~~~~~~~~~~~

The drop was analysed with bumps on a square grid of 28.28 um centred on the die, VDD and VSS alternating in both directions, so that each net has one bump per 1600 um2. Every site whose centre lies on the die counts, which on this die gives 15 columns by 6 rows, 45 sites for each net, with VSS on the two south corner sites and VDD on the two north ones. Each bump is a 16 um pad that feeds every M9 strap of its net under it, at three points 6 um apart along the strap. ``make feed-points`` writes these points into the ``[power]`` sources of the top's sign-off configuration from the grid (``scripts/feed_points.tcl``), 360 for VDD and 387 for VSS, and ``make feed-points-check`` fails where they are stale. The chip's bumps must feed the M9 straps at least that densely.

Slice supply pins
~~~~~~~~~~~~~~~~~

Each slice's M5 supply straps (twelve per net, 0.216 um wide) are cut into pieces of two M8 pitches (10.8 um, drawn 10.7 um), 144 for VDD and 138 for VSS, and the top's M8 straps of each net are placed to land at the middle of every piece. Sign-off takes a hardened block's current in at the middle of each pin shape, and with whole pins that model put the top's drop at the slices over its budget (see the static drop below).

Static drop
~~~~~~~~~~~

The 2% per rail is shared as 0.5% inside a slice and 1.5% at the top (specification, IR drop). All figures are estimates on the SRAM figure above, those of the top also on the slice's abstract, whose pins take in the slices' current. All are to be renewed on the next layout.

.. list-table::
   :header-rows: 1

   * - analysis
     - run
     - VDD
     - VSS
     - limit
   * - top, sign-off's drop check, slice current at each pin piece's middle
     - sign-off run of the layout of 857b66d
     - 0.945%, at ``u_context_store.u_ctx_ram3``
     - 1.001%, at ``u_context_store.u_ctx_ram2``
     - 1.5%
   * - top, ``make ir-spread``, slice current along the pins in 5.4 um segments
     - not run on 857b66d. Last run on the layout of 838a33c, with the slice's pins still whole and the bump plan of 5e85d21
     - 1.337%
     - 1.295%
     - 1.5%
   * - top, sign-off's drop check with whole slice pins
     - sign-off run of the layout of 838a33c, bump plan of 5e85d21 (superseded)
     - 4.776%
     - 1.996%
     - 1.5%
   * - slice grid
     - sign-off run of the slice, layout of 857b66d
     - 0.433%
     - 0.385%
     - 0.5%

Test
----

The block has nine scan chains. In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz (10 ns), and in functional mode both are 0. Chains 0 to 7 run on ``clk`` from ``scan_in[N]`` to ``scan_out[N]`` and thread each slice's eight chains (521 or 522 flops each) through the top's core flops. Chain 8 holds the timestamp domain, on ``ts_clk``. The scan inputs and outputs take the stream budgets of their own clock (530 ps in, 470 ps out), as do ``scan_en`` and ``test_mode`` on ``clk``. Scan flip-flops have only an inverted output, so a chain with an odd number of cells gives its data out inverted.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - data out
   * - 0, 1, 3, 4, 6
     - ``clk``
     - 3,515
     - inverted
   * - 2, 5, 7
     - ``clk``
     - 3,520
     - in phase
   * - 8
     - ``ts_clk``
     - 66
     - in phase

Every one of the 28,201 scan flops is on a chain. The ten flops of the reset and crossing synchronizers are plain flops and on no chain. These lengths come from the chain walk (``scripts/scan_chains.py``) on the routed netlists of 857b66d. Flat timing of the shift mode on that layout leaves at least 669.2 ps of setup and 6.1 ps of hold slack.

``make scan-shift-LEVEL`` checks the chains of a routed level in two steps. The chain walk follows each chain from ``scan_out`` back to ``scan_in``, through the slices at the top, and fails unless every scan flop is on exactly one chain and plain flops sit only in synchronizers. A simulation of the routed netlist in shift mode then shifts every chain and compares its length with the walk. ``make scan-shift-fails`` must fail on a slice with two scan inputs swapped. The shift simulation of the top last passed on an earlier layout in the same build folder (9 chains, 28,811 bits, no error), and was not repeated on 857b66d.

The hand-off's scan description file (``lock_coordinator_scan.txt``) lists each chain with its clock, length, scan ports and inversion, and then every flop in order from ``scan_in``.

SRAM timing view
----------------

The SRAM, ``fakeregfile_128x64``, has one timing view, at the typical corner. The kit set-up copies it under a library name for each corner, so that it stands in at slow, typical and fast alike. The constraints of both levels derate its cell delays by 10% (0.90 early, 1.10 late), twice the 5% of the cells and nets, which is what sign-off asks of an instance with only a typical view. Sign-off's configurations give it its simulation model and the 4 mW above, and no timing view of their own. Every path through an SRAM is therefore an estimate, at both levels and so in the slice's Liberty views, and sign-off says so in its slack check.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL/`` from the final databases and sign-off's reports, and their SHA-256 manifest into ``handoff/manifest.sha256``. Tool banners and dates are taken out, so that the same layout gives the same files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``, ``LEVEL.def``
     - the layout, the GDS library named after the level
   * - ``LEVEL.lef``
     - the abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the timing model of each corner, from the SPEF below and the functional SDC without its driving cells
   * - ``LEVEL.v``, ``LEVEL_supply.v``
     - the netlist, without and with supply connections
   * - ``LEVEL.spef``
     - parasitics from OpenRCX with the platform's rules. ASAP7 has one set of rules, so one SPEF serves every corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode, with the port budgets tied to the reference pin of the layout's mean clock arrival
   * - ``LEVEL_scan.txt``
     - the scan chains, as above
   * - ``LEVEL_power.txt``
     - sign-off's power figures and the power of each unit, written only where sign-off's power check passed on this same layout
   * - ``lock_coordinator_feed_points.csv``
     - the feed points of the drop analysis, which must be those that the feed point script finds on the final grid

``make handoff-check`` takes each level as a chip integrator would. It loads the abstract and the Liberty of every corner into OpenROAD and checks that their pins agree, and that every signal pin lies on its edge, within its span and on its layer as the specification's pin plan gives them (Pins of the views). It then places the level as a macro in a shell design, times through it at every corner, and compares the Liberty's port slacks in OpenSTA with flat timing of the delivered netlist and SPEF, within 5 ps for each port group (``hdr_*`` and ``rsp_*`` at the top, ``req_*`` and ``gnt_*`` at the slice). Budgets count from the clock port's edge in both, since the shell has no register to take a mean arrival from. ``make handoff-check-fails`` must fail on a Liberty with 40 ps added at two ports, an abstract with two pins moved off their edge or layer, and an abstract without ``rsp_ready``.

Open items
----------

The list is as of commit 3c4100d, from the README's Status, the pending rows of sign-off and the runs named above.

- The design is not signed off. The top's sign-off run on the layout of 857b66d ends SIGNOFF FAIL on three checks: electrical (the slew at ``load_slew21288/A`` is 0.3212 ns against 0.32 ns at the slow corner, in both modes), levels (the slice's run failed, below) and record (die, core and cell area, wire length and setup slack moved from the figures recorded for 838a33c).
- That run's drop check passes, so the pending row ``lock_coordinator:ir`` has nothing left under it and is to be removed.
- The slice's sign-off run on the layout of 857b66d fails its record check alone, because the recorded die and core areas (8,485.4 and 8,273.3 um2) are those of the slice before its outline was cut to 53% (now 8,143.9 and 7,937.7 um2). A run that records the new outline is needed.
- The layout of 857b66d predates 5e1847d. Its slice timing views were written without wire delays, and the top's flow and sign-off timed the slices through them. The flat timing above covers the slices' wires, but the layout must be built again and signed off at 5e1847d or later, and every figure here renewed.
- ``make ir-spread`` and the scan shift simulation were not run on the layout of 857b66d.
- The hand-off views were not made from the layout of 857b66d. The committed manifest lists views made at 6e482c3.
- The specification's outline and pin plan, and the copy of that plan in ``make handoff-check``, are still those of the 394.902 x 161.46 um top. On this layout ``clk`` lies at x 199.224 to 199.242 um, outside the plan's 196.451 to 198.451 um.
- Insertion delay in shift mode and on ``ts_clk`` is not measured.
- Five mutants survive the benches in the runs on 857b66d (one control mutant of the slice, four of the top), although both mutant checks pass, and still need tests.
- Both levels are off their cell estimates, and the specification must still give the corrected planned size.
- Every SRAM figure rests on the typical-only timing view and the assumed 4 mW, and is an estimate.
