Release 1.2: the context reserve as an ECO on release 1.1's top
===============================================================

Release 1.2 adds the CONTEXT_RESERVE register (revision 2 of the
interface) as an ECO on release 1.1's final top database, and leaves the
slice as it is. This record gives the attempts that led to the layout of
the release, what the ECO changed, the frozen check's figures, and the
timing before and after. The release runs are in
runs/2026-12-26-release-1.2.rst. Attempt 10 was the first layout of
release 1.2; attempt 15 of runs/2026-12-27-eco-1.2.rst replaced it.

The change
----------

The RTL patch (``eco/rtl.patch``) adds the register at the allocator, the
address decode and range check at ingress, and the read at the top
registers. Its first form compared the count with the register in the
cycle of the header's decode, on the take path that sets ``hdr_ready``
and every lane queue's write. Timing after the ECO showed that this path
cannot carry a 10-bit compare, and the patch went through four forms,
each behaving alike at the ports (the revision 2 bench passed on each):

1. ``count <= reserve + taken`` in the header's cycle.
2. The compare a cycle ahead, into two flip-flops, with the write selecting
   inside it.
3. Four compare flip-flops and a write flag, with the write decoded from the
   header port and the fifth lane's credits instead of the header's take.
4. Three compare flip-flops (the plan review found the fourth never
   selected, H3), and the register moved into the allocator, where it takes
   a write one cycle late from a copy of the header's value, so that the
   write's decode and range check drive one flip-flop. This is the release.

ECO attempts
------------

Every attempt started from release 1.1's final top database (23380e1) and
ran ``make eco`` with eight threads. Slack is the ECO stage's own report
at the end, setup at the slow corner and hold at the fast one; "after the
edits" is the router's figure once the changed cells are placed and the
changed nets routed, before repair.

.. list-table::
   :header-rows: 1

   * - #
     - RTL form, placement of the new cells
     - setup after the edits (ps)
     - setup / hold after repair (ps)
     - what failed
   * - 1
     - 1, the router's places
     - -1158.4
     - -648.7 / 5.1
     - 670 ends on the take path behind the compare
   * - 2
     - 2, the router's places
     - -1284.0
     - -591.0 / 0.2
     - 668 ends, the write select deep in the compare cone
   * - 3
     - 2 with the write off the take, the router's places
     - -1626.4
     - -270.1 / 5.6
     - one end, the compare of the written value
   * - 4
     - 3, the router's places, one far leaf and ``scan_en`` at the port
     - -568.8
     - +14.6 / +6.2
     - flat setup +1.0 ps; sign-off: 14 SE pins over the slew limit, 51 clock pins over 60 ps of slew at TT, 1,705 nets routed again
   * - 5
     - 4, every new flop and gate at the allocator
     - -1203.4
     - -867.4 / 6.2
     - 14 ends of the write from the header port, overflow on 448 edges
   * - 6
     - 4, the router's places, each flop on its nearest flop's leaf
     - -675.2
     - -14.3 / 6.0
     - 26 ends; the reserve test ran 90 to 130 um west and back on the take path
   * - 7
     - 4, the allocator's flops at its take flop, every new gate at its nets' mean
     - -1126.1
     - -106.5 / 6.2
     - overflow on 422 edges
   * - 8
     - 4, the allocator's flops at its take flop, only their gates moved
     - -710.5
     - +59.6 / +6.2
     - sign-off: 11 clock pins over 60 ps at TT (the register 50 to 80 um from its leaf), 59 cells moved, 54 resized, 1,695 nets routed again
   * - 9
     - 4 with the register at the allocator, every new flop at the take flop, release 1.1's cells locked through repair
     - -828.7
     - -177.3 / 6.2
     - 644 ends; locked cells left repair nothing to size
   * - 10
     - 4 with the register at the allocator, every new flop at the take flop, cells locked only while the edits are placed
     - -314.3
     - +56.1 / +6.2
     - 1,577 nets routed again (the release)
   * - 11
     - as 10, repair to 10 ps of setup instead of 40
     - -314.3
     - +23.3 / +6.2
     - flat setup +8.9 ps; 1,487 nets routed again
   * - 12
     - as 10, the incremental global route allowed to end with overflow
     - -314.3
     - +56.1 / +6.2
     - the same layout as 10, byte for byte

Attempt 10 is the release. Attempts 11 and 12 tried to route fewer nets
again, and are not used: 11 gave up flat setup margin for 90 fewer nets,
and 12 changed nothing.

What the ECO changed
--------------------

.. image:: img/lock_coordinator_1.2.png

The routed top of attempt 10, release 1.2 (``make eco-picture``). The new
cells sit by the allocator at the east end.

Lines of the ECO stage's log (``build/eco/9_eco.log``)::

    netlist: 478 nets with other pins, 212 cells added
    splice: 24 flops ahead of u_ingress.u_context_alloc.taken$_SDFF_PP0_ on clknet_leaf_59_clk, 0.0 um from their centre
    edits: overflow 17.0 edges 17 violations 46 setup -314.28 hold 6.157
    [INFO RCX-0911] Round 1 kept: setup slack 27.592, total 0.000, hold slack 6.156, pins at or over limits 0.
    [INFO RCX-0911] Round 2 kept: setup slack 56.120, total 0.000, hold slack 6.156, pins at or over limits 0.
    router markers left: 0

The update toward the patched netlist kept every cell and wire of release
1.1 that still served. In attempt 10 it brought 212 cells (24 flops, the
rest gates of the range check, the compares and the read) and gave 478
nets other pins. The 24 new flops are ``u_ingress.u_context_alloc``'s
``kept_reserve[9:0]``, ``pending[9:0]``, ``written``, ``at_kept``,
``near_kept`` and ``at_written``. They stand at the allocator's take flop
on its clock leaf (``clknet_leaf_59_clk``, 60 sinks, 72.8 ps of slew at
SS) and were spliced into chain 3 ahead of
``u_ingress.u_context_alloc.taken``. Chain 3 grew from 3,515 to 3,539
flops, an even number more, so its inversion is unchanged. Each scan
input got a buffer at its pin. Repair then ran two rounds on the ends
under 40 ps of setup or 6 ps of hold.

The frozen check of the record run compares the final layout with release
1.1's final DEF, and holds ports, pin shapes, pin order and outline:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO goal
     - record run
   * - cells added
     - at most 600
     - 287
   * - cells removed
     - at most 400
     - 52
   * - cells resized
     - at most 50
     - 26
   * - cells moved
     - at most 25
     - 10
   * - nets routed again
     - at most 800
     - 1,577 (missed)

The nets routed again are 1,256 nets whose wiring changed, 278 new nets
and 43 that went. The goal came from the first patch's trial update (360
nets with other pins), before the patch grew to meet timing, and counted
no neighbour. The router moved about 450 neighbouring wires, and the
update and repair account for the rest. Routing the incremental global
route with overflow allowed (attempt 12) gave the same layout, and
repairing to 10 ps of setup (attempt 11) saved 90 nets for 28 ps of flat
setup. The goal stays missed, in signoff/pending with these figures.

Timing and figures before and after
-----------------------------------

Release 1.1 is the top of 23380e1 with its release and record runs; release
1.2 is attempt 10 with the ECO's record run and ``make eco-checks``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS, sign-off
     - +134.8 ps
     - +73.0 ps
   * - hold at FF, sign-off
     - +5.0 ps
     - +4.9 ps
   * - setup, flat, func SS / TT / FF
     - +36.6 / +315.1 / +374.6 ps
     - +36.6 / +312.0 / +375.9 ps
   * - setup, flat, shift SS / TT / FF
     - +758.5 / +874.7 / +935.2 ps
     - +762.0 / +871.8 / +936.6 ps
   * - hold, flat, func and shift SS / TT / FF
     - +11.8 / +12.4 / +6.2 ps
     - +16.2 / +10.5 / +6.2 ps
   * - insertion of ``clk``, flat, func SS / TT / FF
     - 399.4 / 308.6 / 258.4 ps
     - 401.8 / 310.6 / 258.6 ps
   * - insertion of ``ts_clk``, flat, SS / TT / FF
     - 73.8 / 52.8 / 41.1 ps
     - 73.8 / 52.8 / 41.1 ps
   * - header registers against the mean, flat, FF / SS
     - -23.2 / -27.7 ps
     - -23.5 / -28.1 ps
   * - header inputs, flat setup at SS / hold at FF
     - 202.1 / 8.6 ps
     - 205.3 / 10.6 ps
   * - hold buffers, all / on functional ports
     - 709 / 44
     - 711 / 44
   * - top cell area, sign-off
     - 7,726.2 um2
     - 7,754.6 um2
   * - top power, sign-off, typical
     - 273.49 mW
     - 273.59 mW
   * - top wire length, sign-off
     - 654,150 um
     - 670,454 um
   * - synthesized cells / flops at the top
     - 36,312 / 11,527
     - 36,441 / 11,551
   * - placed instances, top / block
     - 49,421 / 108,289
     - 49,656 / 108,524
   * - SLVT share at the top
     - 3.4%
     - 3.5%
   * - router markers / deck markers beyond stock
     - 0 / 0
     - 0 / 0

The sign-off setup slack fell by 62 ps, to the read of the new register
into the fifth lane's word (``u_ingress.fifth_word[67]``), whose select
and data cross the die from the header port. Flat setup is still set by
the path inside ``u_slice0``'s wait queue. Sign-off's worst hold, +4.9 ps
at FF, is a scan input of a lane queue flop, and the worst flat hold stays
+6.2 ps at FF, on the ingress scan link of release 1.1. The spliced links hold 33.8 to 42.5 ps in shift mode at FF
(``make eco-splice``, 25 scan inputs).

What failed or was not checked
------------------------------

- The slack kept from release 1.1's tree stage (``make
  eco-correlation-slack``): 283 of the 500 worst ends (56.6%) lost at most
  40 ps, median +13.1 ps, worst +127.4 ps, against the 95% bar. The 217
  others are the top registers (59 of SCRATCH, 88 of the counters), 26 of
  the lane queues, 22 of the commit table, 14 of the allocator and 8 of the
  fifth lane, whose sign-off slack fell by 61 to 153 ps from release 1.1's
  own sign-off, which kept all 500 within the margin.

- The ECO's goal on nets routed again, as above.
- Sign-off's hold at FF fell from +5.0 to +4.9 ps, on a lane queue's scan
  link; the flow repairs hold to 6 ps on its own extraction.
- Release 1.1's slice and top were not changed. The slice's release run was
  made again on this commit's sources (SIGNOFF PASS, 29 checks).
