Release 1.2: repair of the new cells, and routing with held wires
=================================================================

This record follows runs/2026-12-26-eco-1.2.rst, whose attempt 10 was the
first layout of release 1.2. That layout missed two figures: the ECO's own
goal on nets routed again (1,577 against at most 800) and the slack kept
from release 1.1's tree stage to sign-off (56.6% of the 500 worst ends
within 40 ps, against 95%). Attempts 13 to 15 went after these two. Every
attempt started from release 1.1's final top database and the same
patched netlist as attempt 10, with eight threads; attempt 15 is the
layout of release 1.2 now.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - #
     - change from attempt 10
     - router's setup / hold at the end (ps)
     - nets routed again
     - slack kept from the tree stage
   * - 13
     - the changed nets routed again among release 1.1's wires on every
       other net, held as special wiring in a scratch layout and spliced
       back (below)
     - +31.0 / +2.4
     - 883 (counted as sign-off does, on the ECO's DEF)
     - not measured
   * - 14
     - after the repair of failing ends, a repair of the new cells alone
       to 170 ps of setup, at the default effort
     - +101.8 / +6.2
     - 1,582 (counted as sign-off does, on the ECO's DEF)
     - 474 of 499 ends, estimated
   * - 15
     - as 14, at high effort, with area priced at 20 times its default
     - +130.9 / +6.2
     - 1,764 (sign-off's frozen check, record run)
     - 500 of 500 (``make eco-correlation-slack`` on the record run)

The nets were counted by a short script on the DEF files, not kept,
as new nets, nets that went, nets with other pins and nets whose wires
differ; on attempt 10 it read 1,585 where sign-off's frozen check read
1,577, and on a trial layout of attempt 13 864 where the check read 843.
The estimate for attempt 14 takes each end's sign-off slack of attempt 10
and adds the change of the router's slack between the two layouts; it was
made to choose the attempt and is not a measurement.

Attempt 13: held wires
~~~~~~~~~~~~~~~~~~~~~~

The router moves neighbouring wires to make way for the nets it routes,
on wire type FIXED and dont_touch too, and the ECO's frozen check counted
about 980 nets whose wires alone changed. Attempt 13 routed the changed
nets once more in a scratch layout read from the ECO's DEF: every net with
the same pins on the same cells in the same places as in release 1.1 got
release 1.1's wires back, as special wiring that the router does not move,
and the nets of new, resized and moved cells were routed among them; their
wiring was then spliced into the ECO's DEF. What it showed:

- With every kept net held, 204 pins of new cells had no way in (DRT-0073):
  release 1.1's M2 wires cross the gaps where the new cells stand. Kept
  nets that cross a changed cell on M1 or cover a way into a changed pin
  that has fewer than two free M2 tracks were left free to move: 304 nets.
  The global route then rerouted about 200 of them with the nets around its
  overflow, so the count stayed at 843 to 883, over the goal of 800.
- The router checks special wiring against other nets only on supply nets:
  held as signal nets, the route ended clean in the scratch layout and left
  five shorts once spliced. Held as supply nets, it routed clean.
- Routed without timing, the free nets took 78 ps of setup and 3 ps of
  hold from the ECO's layout (+23.7 / +2.9 ps); with the scratch layout's
  timing leading the route, +31.0 / +2.4 ps. Hold under the flow's 6 ps
  would have needed another repair and route, which moves neighbours again.

Attempt 13 is not used. Its scripts are not kept.

Attempts 14 and 15: repair of the new cells alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ends that lost more than 40 ps from release 1.1's tree stage all run
through the ECO's new gates: the reserve's select flip-flop ``written``
drives 13 loads through one buffer and 12 through an INVx1, then an
OA331x2 into release 1.1's take path (attempt 10 at SS, in the router's
timing on its final layout: 314 ps for those four stages). The repair of failing ends stops at 40 ps of setup and sizes
release 1.1's cells where it helps. Attempts 14 and 15 add a second repair
after it, which may change only the ECO's own cells and the nets that
reach them: release 1.1's cells are locked and under dont_touch, and so are
the nets that join only them, so that cells resized and moved stay at
attempt 10's count and no end that the change does not reach is touched.
Its setup margin, 170 ps, is the tree stage's: the 500 worst ends there had
118 to 225 ps, so up to 185 ps at sign-off keeps them within 40 ps, and the
router reads about 15 ps low on this layout.

At normal effort the repair stopped at +101.8 ps with a note that a
percent of the period was worth only 2.1% of area (RSZ-9933), and with the
price raised to 20 times it stopped at the same slack; 25 ends of the
commit table, the fifth lane and the lane queues were still estimated to
lose over 40 ps. At high effort it buffered the new cells' nets (144
buffers), resized 32 new cells and swapped pins on 4, and reached +130.9
ps; no end was estimated to lose over 40 ps. The SLVT share rose from
3.5% to 3.9%.

Lines of the ECO stage's log (``build/eco/9_eco.log``, attempt 15)::

    netlist: 478 nets with other pins, 212 cells added
    splice: 24 flops ahead of u_ingress.u_context_alloc.taken$_SDFF_PP0_ on clknet_leaf_59_clk, 0.0 um from their centre
    edits: overflow 17.0 edges 17 violations 46 setup -314.28 hold 6.157
    [INFO RCX-0911] Round 1 kept: setup slack 27.592, total 0.000, hold slack 6.156, pins at or over limits 0.
    [INFO RCX-0911] Round 2 kept: setup slack 56.120, total 0.000, hold slack 6.156, pins at or over limits 0.
    [INFO RSZ-9965] The effort is high.
    [INFO RSZ-0040] Inserted 144 buffers.
    [INFO RSZ-0051] Resized 32 instances: 16 up, 0 up match, 1 down, 15 VT
    [INFO RCX-0911] Round 1 kept: setup slack 130.892, total 0.000, hold slack 6.156, pins at or over limits 0.
    [INFO RCX-0912] Round 2 undone: too little gain.
    router markers left: 0

The first two rounds are attempt 10's, unchanged; the last two are the
repair of the new cells. The new flops, their places and clock leaf, the
splice into chain 3 (3,515 to 3,539 flops, inversion unchanged) and the
scan input buffers are as in attempt 10.

.. image:: img/lock_coordinator_1.2.png

The routed top of attempt 15 (``make eco-picture``). The new cells sit by
the allocator at the east end.

Frozen check
------------

The record run's frozen check, against release 1.1's final DEF, holds
ports, pin shapes, pin order and outline:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO goal
     - attempt 10
     - attempt 15
   * - cells added
     - at most 600
     - 287
     - 431
   * - cells removed
     - at most 400
     - 52
     - 52
   * - cells resized
     - at most 50
     - 26
     - 26
   * - cells moved
     - at most 25
     - 10
     - 10
   * - nets routed again
     - at most 800
     - 1,577 (missed)
     - 1,764 (missed)

The 144 buffers of the new cells' repair are the cells added over attempt
10, and their nets the nets routed again over it, with the neighbours
that the router moved for them. Release 1.1's cells resized and moved are
as in attempt 10, since the new repair could not touch them.

Timing and figures before and after
-----------------------------------

Release 1.1 is the top of 23380e1 with its release and record runs;
attempt 10 is the first layout of release 1.2 (runs/2026-12-26-eco-1.2.rst);
attempt 15 is release 1.2 now, with the ECO's record run and ``make
eco-checks``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - attempt 10
     - attempt 15
   * - setup at SS, sign-off
     - +134.8 ps
     - +73.0 ps
     - +137.3 ps
   * - hold at FF, sign-off
     - +5.0 ps
     - +4.9 ps
     - +5.0 ps
   * - setup, flat, func SS / TT / FF
     - +36.6 / +315.1 / +374.6 ps
     - +36.6 / +312.0 / +375.9 ps
     - +36.6 / +313.7 / +375.9 ps
   * - setup, flat, shift SS / TT / FF
     - +758.5 / +874.7 / +935.2 ps
     - +762.0 / +871.8 / +936.6 ps
     - +759.7 / +873.4 / +936.6 ps
   * - hold, flat, func and shift SS / TT / FF
     - +11.8 / +12.4 / +6.2 ps
     - +16.2 / +10.5 / +6.2 ps
     - +13.9 / +12.2 / +6.2 ps
   * - insertion of ``clk``, flat, func SS / TT / FF
     - 399.4 / 308.6 / 258.4 ps
     - 401.8 / 310.6 / 258.6 ps
     - 401.9 / 310.7 / 258.6 ps
   * - insertion of ``ts_clk``, flat, SS / TT / FF
     - 73.8 / 52.8 / 41.1 ps
     - 73.8 / 52.8 / 41.1 ps
     - 73.8 / 52.8 / 41.1 ps
   * - header registers against the mean, flat, FF / SS
     - -23.2 / -27.7 ps
     - -23.5 / -28.1 ps
     - -23.5 / -28.1 ps
   * - header inputs, flat setup at SS / hold at FF
     - 202.1 / 8.6 ps
     - 205.3 / 10.6 ps
     - 203.1 / 10.6 ps
   * - slack kept from release 1.1's tree stage, 500 worst ends
     - 100%
     - 56.6%
     - 100% (median -16.7 ps lost, worst +30.1 ps)
   * - hold buffers, all / on functional ports
     - 709 / 44
     - 711 / 44
     - 711 / 44
   * - spliced scan links, shift hold at FF
     - none
     - 33.8 to 42.5 ps
     - 19.7 to 64.7 ps
   * - top cell area, sign-off
     - 7,726.2 um2
     - 7,754.6 um2
     - 7,768.1 um2
   * - top power, sign-off, typical
     - 273.49 mW
     - 273.59 mW
     - 273.61 mW
   * - top wire length, sign-off
     - 654,150 um
     - 670,454 um
     - 671,611 um
   * - placed instances, top / block (release 1.1's count with the cells added and removed)
     - 49,421 / 108,289
     - 49,656 / 108,524
     - 49,800 / 108,668
   * - SLVT share at the top
     - 3.4%
     - 3.5%
     - 3.9%
   * - router markers / deck markers beyond stock
     - 0 / 0
     - 0 / 0
     - 0 / 0

Sign-off's worst setup end is now ``u_top_registers.errors[31]`` at +137.3
ps, above release 1.1's +134.8 ps: the repair of the new cells took more
than the change had cost on the take path. Flat setup is still set by the
path inside ``u_slice0``'s wait queue, and the worst flat hold stays +6.2
ps at FF, on release 1.1's ingress scan link. ``make
eco-correlation-slack`` keeps all 500 of release 1.1's worst tree-stage
ends within 40 ps; the ends that lost most in attempt 10 (the top
registers, the commit table, the lane queues and the fifth lane) now gain
from release 1.1's tree stage, by a median of 16.7 ps.

What failed or was not checked
------------------------------

- The ECO's goal on nets routed again: 1,764 against at most 800, further
  from it than attempt 10. The goal was set from the first patch's trial
  update, before the patch grew and before any neighbour was counted.
  Attempt 13 held every other net's wires and still needed 843 to 883,
  with the route's timing lost, so the goal is missed with its cause: the
  new cells stand under release 1.1's M2 wires, and each way into their
  pins moves a neighbour. It stays in signoff/pending.
- The estimates of attempts 14 and 15 were made only to choose between
  them; the record run and ``make eco-correlation-slack`` are the figures.
- Attempt 13's scripts were not kept, and its layouts were not signed off;
  its nets were counted as described above, once with sign-off's frozen
  check alone (``--only frozen``, 843 on the trial layout).
