Release 1.2: the context reserve as an ECO on release 1.1's top
===============================================================

Release 1.2 adds the CONTEXT_RESERVE register (revision 2 of the
interface) as an ECO on release 1.1's final top database, and leaves the
slice as it is. This record gives the attempts that led to the layout of
the release, what the ECO changed, the frozen check's figures, and the
timing before and after. The release runs are in
runs/2026-12-26-release-1.2.rst.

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
