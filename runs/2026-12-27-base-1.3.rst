Release 1.3: the base with revision 2, spare cells and lockup latches
====================================================================

Release 1.3 rebuilds both levels from sources that carry revision 2
(commit f976d0e applied eco/rtl.patch and eco/tb.patch unchanged), with
the spare stage, the lockup latches, the scan input buffers and the pin
plan in the flow. The slice was built first and the top on its new views,
eight threads each, in one build folder. This record gives what the new
stages did on the way to the final build, what failed, and the figures
before and after.

Builds on the way
-----------------

Each row is a build of both levels up to the stage where it was stopped.

.. list-table::
   :header-rows: 1

   * - build
     - what changed
     - result
   * - 1
     - M3 obstructed over every island
     - slice: 249 router markers left after the first route, at the islands ("an obstruction takes the tracks", 55 of them at spare flops); stopped
   * - 2
     - M3 obstructed over the gate rows only, flops in the lower rows
     - slice: 166 markers after the route, 191 after the ECO rounds; stopped
   * - 3
     - M4 obstructed over the gate rows
     - slice: 0 router markers, but 25 shorts at the obstructions, which covered the supply's via stacks under the M5 straps; the ECO stage failed on them
   * - 4
     - obstructions cut 0.2 um short of each strap
     - slice routed clean; a placement blockage over the islands failed the placement check (254 fixed cells under it); taken out
   * - 5
     - no island over a tap
     - slice: the floorplan check found a cell in the gap that an island row left beside a tap before this; clean after
   * - 6
     - top on the slice's new views
     - chain 2 broken in the floorplan check: a pair of spare flops from the ingress zone went into the shortest chain, whose flops stand in the merge zone, 330 um away, and repair buffered the link beyond the chain walk; spare_free at 18% where the cut counted the M8 and M9 straps too
   * - 7
     - pairs into the shortest chain with a flop within the bound; cuts at the first strap layer above M4 only; spare scan enables from the flop ahead
     - slice sign-off (record run) failed on slew: 24 spare flops' SE pins at 0.361 ns against 0.32 ns at SS, on the port's own scan enable net, which the flow's case analysis hid from repair; fixed in this build, slice SIGNOFF PASS (record run)
   * - 8
     - cover 8 um inside the bound
     - the top's floorplan check had found one register of the allocator 47.8 um from its nearest island after detailed placement (the cover was 2 um inside the bound); both levels then passed every check, and both said SIGNOFF PASS in record and release runs, but the top's header inputs took 456 hold buffers (below)
   * - 9
     - the top's header branch aimed at 32 ps (FF) and 34 ps (SS) before the mean, from 17 and 14
     - the final layout of the top; the slice of build 8 stays

Other fixes on the way: the scan input buffers were moved 33 to 49 um
from their pins by improve_placement at the top and 12 to 24 um in the
slice, so they are now legalized at their pins and fixed; the flow's
chain order and the floorplan check follow a scan link through up to 32
buffers, since repair put 20 to 23 on one high-fanout link at the top; a
spare flop under dont_touch stopped buffer_ports and the scan input
buffer at the head of a chain (ODB-0370), so spare flops are not under
dont_touch.

Lockup latches
--------------

Trials at the tree stage, on the same placed database each, with hold
buffers counted from the stage's repair:

.. list-table::
   :header-rows: 1

   * - level
     - latches
     - hold buffers at the tree stage
   * - slice
     - none
     - 87
   * - slice
     - 686, every link between two leaf nets (150 um2)
     - 71
   * - slice
     - 11, the links between leaves under the hold margin
     - 97
   * - top (a trial build on release 1.2's slice views)
     - none
     - 1,409
   * - top (the same)
     - 113, the links between leaves under the hold margin
     - 1,186
   * - top (the final build's placement)
     - none
     - 155
   * - top (the final build)
     - 62, the links between leaves under the hold margin (13.6 um2)
     - 62

The slice keeps no latch: a latch there removed no buffer, since the
latches' own inputs then needed padding. The top keeps them on the links
under the hold margin: on the final build's placement its 62 latches take
the place of 93 hold buffers at the tree stage: 155 buffers (12.5 um2)
without latches against 62 latches (13.6 um2) and 62 buffers (5.0 um2)
with them, 31 cells fewer for 6.1 um2 more.

Final build
-----------

The slice of build 8 and the top of build 9, eight threads each, in one
build folder: the flows of 6c35ee2 and f0abc59, which differ only in the
top's header branch. The slice took about five minutes from synthesis to
its views, and the top about eight from synthesis to GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - lock_slice
     - lock_coordinator
   * - spare islands (plan's least), spares, spare flops
     - 9 (4), 288, 72
     - 32 (14), 1,024, 256
   * - lockup latches
     - none
     - 62
   * - setup at SS after the ECO stage (flow)
     - +31.1 ps
     - +103.2 ps
   * - hold at FF after the ECO stage (flow)
     - +10.9 ps
     - +6.0 ps
   * - floorplan and scan check on the placed level
     - 48 checks passed
     - 73 checks passed
   * - chain walk and shift (``make scan-shift-LEVEL``)
     - 8 chains of 529 to 531 flops, 4,243 scan flops; 596 bits a chain, 0 wrong
     - 8 chains of 3,582 to 3,592 flops with 4 to 14 latches each, and the timestamp chain of 66; 28,769 scan flops and 10 synchronizer flops; 0 wrong
   * - pins against release 1.2's final DEF (``make pins-compare-LEVEL``)
     - ports, 180 signal and 2 supply pin shapes, order and outline equal
     - ports, 604 signal and 2 supply pin shapes, order and outline equal

Sign-off
--------

Record runs first (runs/signoff.csv renewed), then release runs, each on
the same build::

    SIGNOFF PASS lock_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lock_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lock_coordinator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lock_coordinator: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's first record run on build 7 had failed on slew at the spare
flops' scan enables (see above)::

    FAIL  electrical   11 of 13 items passed, 102 s
            fail slew/func/SS: 24 pins over; worst eco_spare_0_00/SE 0.3608 ns (at most 0.32), eco_spare_0_04/SE 0.3607 ns (at most 0.32)

Excerpts of the top's record run::

    PASS  structure    7 of 7 items passed
            note: latches that are listed: 62
    PASS  slack        36 of 36 items passed
    figures: ... synth_cells=36383 cell_area_um2=7831.1 power_mw=274.23 setup_slack_ns=0.12073 hold_slack_ns=0.004839 ...

Own checks on the same build
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - lock_slice
     - lock_coordinator
   * - flat timing (``make flat-LEVEL``), setup at SS, hold at FF, both modes
     - +31.0 ps, +10.9 ps
     - +31.0 ps (inside a slice), +6.1 ps
   * - insertion, flat, SS / TT / FF, both modes
     - 220.0 / 161.7 / 130.5 ps
     - 428.7 / 334.0 / 279.3 ps; ``ts_clk`` 70.1 / 49.9 / 38.7 ps
   * - header port's registers before the mean, FF / SS (``make port-arrivals``)
     -
     - 21.6 / 21.1 ps
   * - hold buffers by class (``make hold-buffers-LEVEL``)
     - 294: 52 scan links between leaf groups, 25 at scan_in or scan_out, 134 functional ports, 83 SRAM inputs
     - 256: 31 scan links between leaf groups, 87 functional ports, 134 internal, 2 SRAM, 2 ts_value
   * - slack kept from the tree to sign-off, 500 worst ends, 40 ps margin
     - 98.0% (median -4.1 ps, worst +52.4 ps)
     - 100% (median -15.9 ps, worst +6.7 ps)
   * - layer R and C against OpenRCX (``make correlation-rc``)
     - C within 1.8%, R within 0.1% on M2 to M5
     -
   * - static drop cross-check (``make ir-spread``)
     -
     - 0.940% VDD, 1.004% VSS
   * - targets (``make targets-LEVEL``)
     - SLVT 2.0%, utilization 53.2%
     - SLVT 2.0%, channels 10.10 um, aspect 2.55:1
   * - placed instances without fill (``make instances``)
     - 15,092
     - 49,837; 110,205 for the block
   * - hand-off check (``make handoff-check``)
     - passes
     - passes; shift views within 0.8 ps of flat timing at the scan inputs (release 1.1's top, built by the flow, was 9.9 ps off at ``scan_in[3]``)

Every failing case passed on build 8: flat-fails, targets-fails,
correlation-fails, correlation-rc-fails, scan-shift-fails,
ir-spread-fails, feed-points-check-fails, kit-check-fails,
check-spares-fails, check-floorplan-fails, pins-compare-fails,
handoff-spares-fails and handoff-check-fails. Build 9 changes only the
top's tree; the clean-clone ``make signoff`` below runs them again on it.

Build 8's top and the header branch
-----------------------------------

Build 8's top passed its record and release runs (setup +121.2 ps, hold
+5.6 ps, 274.31 mW), but its header inputs took 456 hold buffers, where
release 1.2 had 44 at all functional ports. The header port's branch stood
10.0 ps (FF) and 3.4 ps (SS) before the mean after routing
(``make port-arrivals``), against the specification's 20 to 30 ps, although
the tree stage had put it 17.1 and 12.9 ps before, as aimed. On release
1.1 routing had moved the branch 6 and 13 ps further ahead; here it moved
it 7 and 10 ps behind. Why was not traced. Build 9 aims the branch at 32 and
34 ps before the mean by the tree stage's estimate, which routing brought
to 21.6 and 21.1 ps. The top's hold buffers then fell from 560 to 256, 87
of them at functional ports.

.. list-table::
   :header-rows: 1

   * - hold buffers by class, top
     - release 1.2
     - build 8
     - build 9 (final)
   * - scan links between leaf groups
     - 197
     - 21
     - 31
   * - functional ports
     - 44
     - 457
     - 87
   * - internal paths
     - 459
     - 78
     - 134
   * - SRAM, timestamp and slice pins
     - 11
     - 4
     - 4
   * - all
     - 711
     - 560
     - 256

Clean clone
-----------

``make signoff`` ran from a clean clone of f0abc59 with an empty HOME and
eight threads, beside the top's release run on the main build, and ended
with::

    MAKE SIGNOFF EXIT 0 TIME 5392 s

It rebuilt both GDS files byte for byte with the main build, and its runs
gave the same figures: slice and top SIGNOFF PASS (28 and 29 checks), the
floorplan checks (48 and 73 checks), flat timing, the chain walks and
shifts, the drop (0.940% and 1.004%), the slack kept from the tree (98.0%
and 100%), the layer values, the targets, 110,205 placed instances, and
every failing case.
