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
     - the top's floorplan check had found one register of the allocator 47.8 um from its nearest island after detailed placement (the cover was 2 um inside the bound)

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
