Outlines at 53%: the slice cut to 473 rows, the top widened, the strip above the slices kept empty
=================================================================================================

The outline declared at RTL freeze left the routed slice of 838a33c at
50.8% utilization (cells, taps and SRAMs over the core), 2.2 points under
the specification's 53%, with a thinly used band between the upper SRAMs.
The slice was set once more on the frozen netlist, and the top followed.

Slice
-----

838a33c placed 4,203 um2 in all. At 53% that is a core of 7,930 um2. The
width holds the two SRAM columns and the logic between them, and the top's
width follows from it, so only the height was cut: 473 rows, a core of
62.154 x 127.71 um and a die of 63.234 x 128.79 um (8,143.9 um2, within the
die-area goal of 7,990 to 8,290 um2). The three SRAMs of a column still
stack from the north edge, and the pin strip below them is about 23 um high
for the 57 west and 122 east pins.

.. list-table::
   :header-rows: 1

   * - slice
     - 838a33c
     - 647a777
     - 3a010d2
   * - die (um2)
     - 8,485.4
     - 8,143.9
     - 8,143.9
   * - utilization, routed
     - 50.8%
     - 53.1%
     - 52.5%
   * - placed before the tree (um2)
     - not kept
     - 4,096
     - not kept
   * - setup / hold, sign-off (ps)
     - +34.9 / +8.2
     - +50.8 / +7.7
     - see the final record
   * - hold buffers
     - 834
     - 947
     - 300

The floorplan check counted 300 um2 still to come after placement, from
the first placement's estimate; on this outline the tree and repair added
119 um2, and it now counts 120 um2. The 3a010d2 slice has 647 fewer hold
buffers than 647a777 (see the hold buffers' record) and stays within one
point of 53%.

Top
---

With the slice 5.4 um lower the top is 156.06 um high. At the old width of
394.902 um its zones lost 600 um2, and the first build of 647a777 showed
what that did::

  north strip over the slices: 3,244 cells, 789 flops (838a33c: 2,224 cells, 108 flops)
  [INFO CTS-0018]     Created 1170 clock buffers.
  [INFO CTS-0102]  Path depth 6 - 14
  [INFO CTS-0901]  Latency 286.1 - 458.4 ps, skew 172.3 ps, largest slew at a register 61.1 ps, wire 64336 um
  FLAT func slow insertion 550.9 ps at u_ingress.g_lane[3].u_queue.g_slot[7].word[42]$_DFF_P_/CLK, limit 595

Global placement put 506 flops of the third and fourth lane queues in the
strip between the slices and the north edge, on their way east, and the
tree builder's first branch went from the clock pin at the south edge to
that strip and back down: clkbuf_1_0__f_clk stood at (198.8, 151.2) um,
where on 838a33c the same branch stood in the corridor at (117.7, 20.5) um.
The tree builder legalizes its own cells, so moving its buffers into the
corridor afterwards found nothing to move, and a hard blockage over the
strip during the tree displaced the cells already there (HPWL +21%) and
gave 102 mm of clock wire; both were dropped.

The fix is at the placement:

- The die is 3.56 um wider, 398.466 x 156.06 um (62,184.6 um2, within the
  goal of at most 62,200 um2, 2.55:1), which gives the ingress zone
  (42.39 um) and the merge zone back about their area. Channels stay
  10.10 um and the corridor 21.6 um.
- Global placement leaves the strip above the slices empty, as it does the
  corridor below them (``flow(strip_density)``, a blockage of density 0
  removed after global placement). The strip belongs to no zone.

.. list-table::
   :header-rows: 1

   * - top
     - 838a33c
     - 647a777
     - wider die
     - and empty strip (857b66d)
     - 3a010d2
   * - cells / flops in the strip
     - 2,224 / 108
     - 3,244 / 789
     - 2,017 / 538
     - 504 / 0
     - not counted
   * - clock buffers
     - 886
     - 1,170
     - not kept
     - 1,467
     - 955
   * - tree depth
     - 4 to 11
     - 6 to 14
     - 4 to 10
     - 6 to 12
     - 4 to 10
   * - clock wire (mm)
     - 36.9
     - 64.3
     - 52.7
     - 59.0
     - 35.3
   * - tree latency, slow (ps)
     - 183 to 369
     - 286 to 458
     - 205 to 385
     - 221 to 397
     - 142 to 353
   * - hold buffers
     - 4,364
     - 6,254
     - not kept
     - 6,493
     - 1,327

With the empty strip the trunk runs in the corridor again
(clkbuf_0_clk at (198.5, 14.3) um, its first branch at (108.5, 20.5) um).
The tree at 857b66d was still 1,467 buffers; the tree of 3a010d2, where the
scan chains follow the tree and the hold repair pads only failing ends, is
smaller than that of 838a33c. The 3,244 cells in the strip also cost hold
buffers, which rose to 6,493 until those changes.

Not run
-------

The intermediate top layouts were not signed off, except 857b66d, whose
whole run is in the drop's record. The tree of the wider die without the
empty strip was not routed.
