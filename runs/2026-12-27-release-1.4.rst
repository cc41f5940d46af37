Release 1.4: the timestamp unit's reset mend, on a new run of the top
====================================================================

Release 1.4 changes the top's RTL in one place: the timestamp unit takes no
word from the timestamp domain while the core sees ``ts_rst_n`` low
(e0f97e2). The slice does not change. The top was built again from
synthesis by the flow rather than changed by a metal ECO on release 1.3's
routed top, since the flow takes minutes and keeps the layout a product of
the committed flow; release 1.3's spares stay unused (their access test,
review item I5, is still open). This record gives the failing test, the
builds on the way with what each one showed, and the final figures. Every
run here was made on this machine with eight threads unless a row says
otherwise.

The failing test
----------------

The bench of the locked limits gained the run ``reset_both``: both resets
fall at one instant at 16 phases of a ``ts_clk`` period, ``rst_n`` is held
for its minimum of 8 cycles and ``ts_rst_n`` for 2 us past the slice
clearing, and every grant taken while ``ts_rst_n`` is low must carry 0.

.. list-table::
   :header-rows: 1

   * - RTL
     - run ``reset_both``, seed 1, Poppy
   * - release 1.3 (``lock_timestamp.v`` of f024704)
     - BENCH FAIL, 6,695 failures, the first "timestamp 1375237533754375 after both resets, with ts_rst_n still low (0 expected)"
   * - with the mend (e0f97e2)
     - BENCH PASS, 3,832 grant timestamps checked after both resets

With the mend, the runs ``ts_reset``, ``reset`` and ``latency`` pass too
(seed 1), and so do ``make random-start`` (``reset_both`` from random start
states, seeds 1 to 3), ``make xcheck`` and ``make xcheck-fails``. Sign-off's
bench ran the 16 runs of design.json, ``reset_both`` among them, in both of
the top's runs below.

Builds on the way
-----------------

Each row is a build of the top from synthesis on the unchanged slice,
stopped where the row says. The slice built from every one of these commits
gave a GDS equal byte for byte to the first (SHA-256 ``4fd7245d...``).

.. list-table::
   :header-rows: 1

   * - build
     - flow
     - result
   * - 1
     - e0f97e2
     - the spare stage stopped: "no room for an island near (329.4, 99.4)". The cover's islands for the registers in the 5.9 um pocket between the last slice and the west SRAM stack were searched for room straight along x and y only, and two had gone 25 um east without covering those registers
   * - 2
     - the search along the axes first, then diagonally
     - 33 islands, two registers at (328.4, 94.2) and (328.8, 94.2) left without an island within 36 um; stopped
   * - 3
     - d1a16a2: every offset nearest first by the cover's distance
     - 31 islands, every register covered. Routed clean (0 router markers), setup +113.0 ps and hold +6.0 ps in the flow, but the header branch stood 37.6 ps (FF) and 48.6 ps (SS) before the mean in flat timing, against the specification's 20 to 30 ps, and the top took 462 hold buffers
   * - 4
     - the header branch's five delay buffers resized in place on global routes
     - the search kept the chain as it was (30.4 and 34.7 ps before the mean on global routes); stopped at the global route
   * - 5
     - the chain built again on global routes, up to five cells
     - the same chain again: five cells along the 190 um come within a few picoseconds of each other at FF; stopped
   * - 6
     - b82b690: up to seven cells, tree aim 25 ps
     - six cells; the branch 22.1 and 17.4 ps before the mean on global routes and 22.4 and 21.7 ps in flat timing; 484 hold buffers. Sign-off (record run) failed on slew alone (below)
   * - 7
     - design repair on the held inputs' nets with their case analysis lifted
     - 7 buffers on 5 nets; sign-off's electrical check passed, but its slack check missed hold by 0.47 ps at one end (``--only electrical,slack``); 287 hold buffers
   * - 8
     - 02b0372: the ECO stage keeps 10 ps of hold
     - the final layout: 148 more hold buffers, 427 in all; sign-off PASS in record and release runs

The header branch
-----------------

A trace of the branch on build 3 (arrival at each cell's input, tree stage
on placement parasitics against the routed layout on extraction):

.. list-table::
   :header-rows: 1

   * - cell
     - tree stage, FF / SS (ps)
     - extracted, FF / SS (ps)
   * - ``hdr_in_delay_0`` (BUFx8), 36.5 um from the root buffer
     - 28.7 / 48.2
     - 24.7 / 42.1
   * - ``hdr_in_delay_2`` (BUFx2)
     - 71.0 / 120.0
     - 64.3 / 108.9
   * - ``hdr_in_delay_4`` (BUFx2)
     - 112.3 / 199.7
     - 101.3 / 179.0
   * - ``hdr_in_branch`` (BUFx12f)
     - 135.9 / 245.0
     - 124.9 / 223.9
   * - a header register
     - 184.3 / 330.3
     - 175.6 / 313.3

Each 36.5 um hop along the corridor was 2 to 3.5 ps (FF) and 3.5 to 5 ps
(SS) faster in extraction than in the tree stage's estimate, which takes
every clock wire on M5, while the registers' mean moved 3.7 and 5.2 ps. On
global-route parasitics the branch stood 34.1 and 41.0 ps before the mean,
2.5 and 5.6 ps from extraction's 36.6 and 46.6. The global route stage
therefore aims the branch again on its global routes (flow/clock_procs.tcl,
reaim_branch), 22.5 ps (FF) and 19.5 ps (SS) before the mean, and the final
layout has it 22.2 and 21.2 ps before the mean in flat timing.

Release 1.3's top, built again at f024704 with six threads on this
machine, gave 256 hold buffers, as in its record, with the branch 20.8 ps
before the mean at FF. Its commit table's registers stood at most 9 ps
after the mean at FF in their bulk, where build 6's stood up to 21 ps
after it, so paths from the header port into the commit table need more
padding on this placement: 121 of build 6's hold buffers were on them.

Sign-off on the way
-------------------

- Build 6, record run: SIGNOFF FAIL, 28 checks passed, failed electrical:
  "slew/func/SS: 13 pins over; worst
  u_merge.u_commit_table.prepared_keys[98]$_DFF_P_/SE 0.3629 ns (at most
  0.32)", the same in shift. The pins hang on a leaf of the scan enable
  tree, an INVx1 at (335.8, 20.2) with 99 um of wire to two flops 80 um
  away. Under the functional case analysis the flow's timer read 86 ps
  there, and 407 ps on the same extraction with the constant lifted.
- Build 7, ``--only electrical,slack``: electrical passed; slack failed
  "hold/func/FF: -0.000473 ns ... u_header_port.port_data[94]$_DFFE_PP_/QN
  to u_merge.u_commit_table.g_entry[14].word[30]$_DFF_P_/D; 1 of 24014
  endpoints miss". The flow's extraction had that end at +7.9 ps: sign-off
  put its capture clock, behind the entry's clock gate, 5.8 ps later and its
  data 2.5 ps earlier.
- Build 8, ``--only electrical,slack``: both passed, setup +113.3 ps, hold
  +7.7 ps.

Final build
-----------

.. image:: img/lock_coordinator_1.4.png
   :alt: the routed top of release 1.4

The routed top of build 8, drawn by ``flow/picture.tcl``
(``make routed_picture-lock_coordinator``).

The slice of e0f97e2's flow (equal to every later one) and the top of
02b0372's flow. The top took about three and a half minutes from
synthesis to GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - lock_coordinator
   * - spare islands (plan's least), spares, spare flops
     - 31 (14), 992, 248
   * - lockup latches
     - 84
   * - setup / hold after the ECO stage (flow)
     - +106.1 ps at SS / +10.0 ps at FF
   * - hold buffers (``make hold-buffers-lock_coordinator``)
     - 427: 106 on scan links between leaf groups, 3 on scan links into or out of a slice, 62 at ``ts_value``, 41 at other functional ports, 5 at SRAM inputs, 210 on internal paths
   * - header branch in flat timing (``make port-arrivals``)
     - 22.2 ps (FF) and 21.2 ps (SS) before the mean
   * - floorplan and scan check on the placed level
     - 72 checks passed; 11,615 registers, the farthest 27.89 um from an island; 40 spare flops within 36 um of the context allocator
   * - chain walk and shift (``make scan-shift-lock_coordinator``)
     - 8 chains of 3,582 to 3,592 flops with 7 to 19 latches each, and the timestamp chain of 66; 28,761 scan flops and 12 synchronizer flops; BENCH PASS
   * - flat timing (``make flat-lock_coordinator``), func and shift
     - setup +31.0 ps at SS (a path inside a slice); hold +4.8 ps at SS and +8.0 ps at FF; insertion 431.1 / 331.3 / 274.5 ps at SS / TT / FF; ``ts_clk`` 70.7 / 50.2 / 38.8 ps
   * - pins against release 1.3's top built again at f024704 (``make pins-compare-lock_coordinator``)
     - 606 ports, 604 signal and 2 supply pin shapes, order and outline equal
   * - static drop (``make ir-spread``)
     - 0.939% VDD, 1.003% VSS
   * - slack kept from the tree to sign-off (``make correlation-slack-lock_coordinator``)
     - 500 of 500 within 40 ps (100%); median -28.7 ps, worst +19.1 ps
   * - targets (``make targets-lock_coordinator``)
     - SLVT 5.4% (2,487 of 46,189 cells), widest channel 10.10 um, aspect 2.55:1
   * - placed instances without fill (``make instances``)
     - 50,140 at the top, 110,508 in the block

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - lock_slice ``--release`` (build 1's slice, the same GDS as the final)
     - SIGNOFF PASS, 29 checks passed, record 16 of 16; setup +38.682 ps, hold +9.828 ps, power 56.301 mW, cell area 2,499.4 um2, as release 1.3
   * - lock_coordinator ``--record`` (build 8)
     - SIGNOFF PASS, 29 checks passed; runs/signoff.csv renewed for the top
   * - lock_coordinator ``--release`` (build 8)
     - SIGNOFF PASS, 30 checks passed (record 24 of 24); not applicable: frozen, antenna, rebuilt, faults

Excerpt of the top's record run::

    PASS  crossings    7 of 7 items passed, 124 s
    PASS  bench        16 of 16 items passed, 143 s
    PASS  electrical   13 of 13 items passed, 339 s
    PASS  slack        36 of 36 items passed, 342 s
    PASS  mutants      2 of 2 items passed, 785 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
    figures: ... synth_cells=36518 die_area_um2=62185 core_area_um2=61587 cell_area_um2=7855.5
      wire_length_um=6.1773e+05 power_mw=274.27 period_ns=1.176 setup_slack_ns=0.11331
      hold_slack_ns=0.007741 timed_endpoints=48572 exceptions=12 excepted_endpoints=284
    SIGNOFF PASS lock_coordinator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpt of the top's release run::

    PASS  electrical   13 of 13 items passed, 237 s
    PASS  slack        36 of 36 items passed, 241 s
    PASS  mutants      2 of 2 items passed, 687 s
    PASS  drc          3 of 3 items passed, 1005 s
    PASS  clocks       16 of 16 items passed, 1016 s
    PASS  sdc          21 of 21 items passed, 1016 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lock_coordinator: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

``make handoff`` wrote both levels' views from the slice's release run and
the top's record run; ``make handoff-check`` passed at both levels in both
modes (largest difference between the Liberty and flat timing 1.0 ps at the
top, 0.6 ps in the slice), and ``make handoff-check-fails`` and
``make handoff-spares-fails`` failed each damaged case, as they must.

Reproduction
------------

- CI (``.ci/run``) from a clean clone of 1e2a6eb with an empty HOME: exit
  0 in 5 min 19 s.
- ``make signoff`` from a clean clone of b79c829 with an empty HOME and
  eight threads: exit 0 in 27 min 33 s (1,653 s). Both GDS files equal
  the build above byte for byte (slice ``4fd7245d...``, top
  ``53595f97...``); slice SIGNOFF PASS (28 checks) and top SIGNOFF PASS
  (29 checks), with the lock check not applicable in a clone; every own
  check and failing case passed, with the figures above (flat timing,
  floorplan, chains and shift, targets, hold buffers 294 and 427, drop
  0.939% and 1.003%, slack kept 98.0% and 100%).
