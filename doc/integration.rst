Integration notes
=================

The lock coordinator is delivered as one hard block, ``lock_coordinator``, which contains four copies of the hard partition ``lock_slice``. These notes cover what the chip needs to place, clock, power and time it. Formats and behaviour at the ports are in the Lock coordinator interface.

Placement and pins
------------------

- The block is a rectangle of about 2.5:1. Header pins are on the west edge, facing the parser, and response pins on the east edge, facing the deparser.
- ``ts_clk``, ``ts_rst_n`` and ``ts_value`` are on the north edge at the east end, for the chip's time block.
- ``clk`` is at the middle of the south edge, with ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` beside it.
- The block routes signals on M1 to M7. M8 and M9 carry its power mesh, and the chip's grid joins it there.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - relation
   * - ``clk``
     - 1176 ps (850 MHz)
     - 10 ns
     - 
   * - ``ts_clk``
     - 6400 ps (156.25 MHz)
     - 10 ns
     - asynchronous to ``clk``

Insertion delay from ``clk`` to any flip-flop or SRAM is at most 595 ps. The parser and deparser must be clocked with the same insertion, because the port budgets count from the mean clock arrival at the block's port registers.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget inside the block
     - outside
   * - ``hdr_valid``, ``hdr_data``, ``rsp_ready``
     - input delay up to 530 ps, from the mean clock arrival
     - driven by a BUFx4 or stronger
   * - ``hdr_ready``, ``rsp_valid``, ``rsp_data``
     - output delay up to 470 ps, from the mean clock arrival
     - load up to 5 fF
   * - ``ts_value``
     - sampled by ``ts_clk``, held for a whole ``ts_clk`` period after each change
     - 
   * - ``rst_n``, ``ts_rst_n``
     - asynchronous, each enters a two-flop synchronizer of its own clock
     - minimum lengths in the interface

Every register on a stream port sits right behind the pin, so the block adds no combinational path between the parser and the deparser.

Resets
------

The two resets are independent. The core reset must be held for at least 8 ``clk`` cycles and the timestamp reset for at least 4 ``ts_clk`` cycles, each with its clock running. After the core reset ``hdr_ready`` rises within 140 cycles, once the slices have cleared their rows.

Host software
-------------

The host lock server must keep to the host rule of the interface: it installs a key only when it has no holder and no waiter for it, stops granting the key before the install, and sends later forwards of it back as new acquires. It must release every key returned in a commit forward.

Power
-----

Static IR drop is budgeted at 2% per rail, 0.5% inside a slice and 1.5% at the top. The block was analysed with bumps on a 28.28 um grid centred on the die, VDD and VSS alternating in both directions, so that each net has one bump per 1600 um2 and bumps along every edge (VSS on the corner sites). Each bump is a 16 um pad that feeds the M9 straps it covers, as ``scripts/feed_points.tcl`` writes them. The chip's bumps must feed the M9 straps at least that densely. Power analysis takes 4 mW for each of the 28 SRAMs, 274 mW in all for the workload.

With each slice's current taken in along its supply pins, the top's drop is 1.34% on VDD and 1.30% on VSS, both at the east context SRAMs. Sign-off's drop check takes each slice's current in at the middle of each supply pin instead, and reads 4.78% on VDD and 2.00% on VSS at the slices, so its figure for the top stays open.

Test
----

The block has nine scan chains: chains 0 to 7 on ``clk`` and chain 8 on ``ts_clk``. Scan flip-flops have only an inverted output, so a chain with an odd number of cells inverts its data. Chain lengths and their inversion come from the flow's chain report.

Views
-----

``make views`` builds the hand-off views of both levels under ``build/``: GDS, LEF abstract, Liberty at the slow, typical and fast corners, the netlist, SPEF and the SDC of each mode. Figures that rest on the SRAM's typical-only timing view are estimates.
