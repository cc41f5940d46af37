Header port registers clocked ahead of the port budgets' reference
==================================================================

On the layout of release 1.0 (26d35d7) most of the top's hold buffers
padded the header inputs, and flat hold was +0.5 ps at ``hdr_data[243]``.
The port budgets count from the register nearest the mean clock arrival,
with a minimum input delay of 0, so every input path must cover the time
by which its register is clocked after that reference. This record gives
the arrivals before, the ideas tried at the tree stage and through
routing, and the layout of 23380e1 that became release 1.1.

All arrivals are midway between early and late, as the SDC's helper
measures them, in flat timing of both routed netlists with the flow's
SPEF (``make port-arrivals``). "offset" is a group's mean arrival less the
reference's. "window" is, for inputs, the latest late arrival in the
group less the reference's early arrival, the time that a minimum delay
of 0 leaves the input path to cover; for outputs, the reference's late
arrival less the group's earliest early arrival.

Before
------

Release 1.0 (26d35d7), func mode. Shift mode has the same arrivals and
hold; its setup is that of a 10 ns clock.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - offset FF / SS (ps)
     - window FF / SS (ps)
     - setup SS (ps)
     - hold FF (ps)
   * - ``hdr_valid``, ``hdr_data``
     - 515
     - +21.1 / +17.4
     - +52.7 / +70.8
     - 163.1
     - 0.5
   * - ``hdr_ready``
     - 2
     - +12.7 / +10.0
     - +24.2 / +48.6
     - 263.3
     - 79.9
   * - ``rsp_valid``, ``rsp_data``
     - 258
     - +1.3 / -1.8
     - +27.7 / +54.0
     - 267.0
     - 40.0
   * - ``rsp_ready``
     - 537
     - +1.2 / -1.9
     - +33.3 / +55.5
     - 140.6
     - 21.8
   * - ``ts_value`` (``ts_clk``)
     - 64
     - 0.0 / 0.0
     - +6.0 / +11.0
     - 3035.7
     - 8.3
   * - ``scan_in[0-7]``
     - 8
     - -5.3 / -6.4
     - +24.0 / +47.4
     - 276.0
     - 64.4
   * - ``scan_out[0-7]``
     - 8
     - +8.1 / +8.1
     - +27.4 / +52.6
     - 309.6
     - 76.9

The reference at FF was ``u_merge.u_fifth_fifo.store[0][110]`` (early
174.3 ps, late 201.8 ps, mean of all 28,169 registers 188.0 ps). Two
causes stood out in the arrivals and the tree:

- The header registers sat behind a detour. The trunk reached the west
  zone at (24, 104) um, above the header port's region, and came back
  down to leaves at (11, 9 to 80) um, so they were the latest registers
  of the design.
- The slices' registers were 13.6 ps (FF) and 17.6 ps (SS) before the
  top's on average, since the tree builder balances a slice by the longest
  clock path of its view (120 to 135 ps at FF) while its registers' mean
  latency is 105.3 ps. They are 59% of the registers, so the mean and the
  reference stood 8 ps below the top's own registers, which are all that
  the flow sees with the slices as macros.

Even at the reference, a header register needs about 12 ps of padding at
FF on each bit. The reference's early clock path and the register's late
one share no common-path credit, which costs about 19 ps of derate at a
latency of 190 ps; with 8 ps of uncertainty and 7 ps of hold time against
a 27 ps input path (port, input buffer, AO32), that is one buffer a bit,
over 257 in all.

Attempts
--------

Scratch builds from the placement of 26d35d7, through routing. The hold
buffer classes of this section come from hold slacks of flat timing at
FF, not from sign-off's reports; the final layout's classes below are
sign-off's.

1. A latency target that the tree builder builds as skew (-20 ps on the
   header registers). The builder delayed the whole tree to make room (the
   slow corner's register mean at the tree stage went from 321.6 to 413.7
   ps) and brought the group only 5.6 ps (SS) and 0.9 ps (FF) before the
   mean. It also reports the removed latency with an error code at which
   the flow's guard stops. Dropped at the tree stage.
2. A branch from the shared clock net nearest the aim with no delay cells,
   which was the detour's own net. It landed 29.9 ps (FF) and 60.0 ps (SS)
   before the mean after routing: a branch of wire and few cells slows
   less from FF to SS than the tree's cell-heavy paths. 1,008 hold
   buffers, 282 on functional ports. Dropped.
3. A branch from the root buffer's net through delay buffers spread along
   an L to a branch buffer at the header leaves' centre, aimed by the tree
   stage's estimate. The table gives the variants in order.

.. list-table::
   :header-rows: 1

   * - variant
     - offset FF / SS (ps)
     - buffers, functional ports
     - buffers, all
     - flat hold FF (ps)
   * - aim -12 ps at FF against the top's mean
     - -13.2 / -16.3
     - 261
     - 983
     - 6.1
   * - aim -16 ps at FF
     - -14.6 / -18.5
     - 169
     - 974
     - 1.2
   * - aim against the estimated mean with the slices, -16 ps; ECO pads failing ends only
     - -23.8 / -34.2
     - 30
     - 525
     - 5.02 (``ts_value``)
   * - the same, aim -20 ps
     - -26.3 / -40.8
     - 30
     - 631
     - 3.2 (``rsp_ready``)
   * - BUFx12f ahead of each slice clock pin, aims -16 and -12 ps at FF and SS, hold margin 5 ps
     - -16.2 / -17.3
     - 128
     - 460
     - 5.01 (``rsp_ready``)
   * - BUFx8 ahead of each slice clock pin
     - -19.9 / -24.5
     - 161
     - 518
     - 5.10
   * - BUFx12f, hold margin 6 ps, aims -16 and -12 ps
     - -15.6 / -16.7
     - 180
     - 602
     - 5.25
   * - BUFx12f, hold margin 6 ps, aims -19 and -14 ps
     - -28.9 / -31.7
     - 15
     - 749
     - 6.11
   * - BUFx12f, hold margin 6 ps, aims -17 and -14 ps (1febb15)
     - -23.9 / -29.2
     - 62
     - 683
     - 6.16
   * - the same, with the global route stage's setup repair changing a few cells at a time (23380e1)
     - -23.2 / -27.7
     - 60
     - 709
     - 6.2

What each step showed:

- The ECO's hold repair padded ends that already met the margin: 536
  buffers for 8 failing ends on one build, 700 for 6 on 26d35d7. With
  ``-hold_missed_only`` it put in 4.
- Without the slice buffers the flow's reference, the register nearest the
  mean of the top's registers, stood about 4 ps after sign-off's. Input
  ends that the flow left at its margin read up to 4 ps less in flat
  timing (``rsp_ready`` at 3.2 ps). A larger hold margin (8 and 9 ps)
  instead padded the response outputs, which the flow then read
  pessimistically: 205 and 254 buffers on functional ports. Aiming the
  slices' delay at the top's mean by the estimate overshot by 5.5 ps in
  flat timing, since the estimate (arrival at the slice pin plus the
  slice's own mean latency) runs about 10 ps early, so one BUFx12f stands
  there instead. It brings the slices' registers to within about 1 ps of
  the top's at both corners.
- Routing put the branch further ahead of the mean than the tree stage's
  estimate, by about 6 ps at FF and 14 ps at SS, and the FF aim alone
  left the SS arrival where the chain's cells put it. BUFx2 at the chain's
  end slows the SS arrival most, and BUFx8 gives the small steps, so the
  chain is chosen among all mixes of up to five cells for aims at both
  corners.
- With a 5 ps margin the worst flat hold was 5.01 ps. The top repairs to
  6 ps, and the aims moved 1 ps (FF) and 2 ps (SS) earlier to keep the
  functional ports under 150 buffers.

The layout of 1febb15 met the release's targets, but its top lost more
than the tree stage's 40 ps between the tree and sign-off on 65 of its 500
worst ends (87.0% within, against the requirement's 95%; 99.0% on
26d35d7). With the header branch and the slices' buffers, 16 ends of the
merge zone and the lane queues came to the tree stage under its margin,
and the tree stage's repair then sized 10,120 cells for slack and area,
most on paths that met (worst setup 117.9 ps there). The global route
stage's repair, which by default sizes every cell for slack and area
too, took much of it back (worst 20.7 ps there), chiefly on the paths
from the header port's registers to the lane queues' clock gate enables.
Changing only a few cells at a time at the tree stage left those 16 ends
failing (-20.0 ps) and was dropped. Changing a few cells at a time at the
global route stage (``groute_few_cells``, 23380e1) keeps what the tree
stage sized: worst setup 79.0 ps at global route, and all 500 ends within
40 ps in flat timing's setup slack at SS (median -18.4 ps, worst +19.7 ps,
against 85.2% on 1febb15 by the same count).

After
-----

The layout of 23380e1, func mode (arrivals as above; shift mode gives the
same hold). The reference at FF is ``u_slice2/u_pipeline.last_word[21]``
(early 175.7 ps, late 206.2 ps, mean 191.0 ps; the top's registers 191.6
ps, the slices' 190.5 ps). The tree stage chose two BUFx8 and two BUFx2
(172.5 and 303.3 ps against aims of 173.0 and 304.1 ps).

.. list-table::
   :header-rows: 1

   * - group
     - offset FF / SS (ps)
     - window FF / SS (ps)
     - setup SS (ps), before / after
     - hold FF (ps), before / after
   * - ``hdr_valid``, ``hdr_data``
     - -23.2 / -27.7
     - +7.1 / +27.3
     - 163.1 / 202.1
     - 0.5 / 8.6
   * - ``hdr_ready``
     - -12.4 / -17.7
     - +49.7 / +77.3
     - 263.3 / 249.5
     - 79.9 / 34.3
   * - ``rsp_valid``, ``rsp_data``
     - -3.6 / -10.0
     - +34.1 / +65.9
     - 267.0 / 296.5
     - 40.0 / 15.7
   * - ``rsp_ready``
     - -3.7 / -10.1
     - +29.4 / +50.5
     - 140.6 / 214.4
     - 21.8 / 7.9
   * - ``ts_value`` (``ts_clk``)
     - 0.0 / 0.0
     - +6.3 / +11.3
     - 3035.7 / 3039.9
     - 8.3 / 6.2
   * - ``scan_in[0-7]``
     - -0.6 / +0.8
     - +30.7 / +59.3
     - 276.0 / 265.8
     - 64.4 / 55.3
   * - ``scan_out[0-7]``
     - -0.7 / -3.3
     - +50.2 / +79.1
     - 309.6 / 314.6
     - 76.9 / 52.1

.. image:: img/lock_coordinator_1.1.png

The routed top of 23380e1. The header port's registers are in the west
strip of the ingress zone, and the branch's delay buffers run along the
corridor from the root buffer at the middle of the south edge.

Flat timing of 23380e1 (``make flat-lock_coordinator``): setup +36.6 ps
at SS (a path inside a slice, as before), hold +6.2 ps at FF in func and
in shift (it was +0.5 ps), insertion 399.4 / 308.6 / 258.4 ps at SS / TT /
FF in func and 398.9 / 308.3 / 258.0 ps in shift, and ``ts_clk`` 73.8 /
52.8 / 41.1 ps in both modes. The insertion rose by 7.7 ps at SS with the
slices' buffers. By flat timing's hold slacks the top has 709 hold
buffers, 60 of them on functional ports.

Not run
-------

Lockup latches on the scan links between leaf groups were not tried. The
hold buffer classes of the attempts come from flat timing's endpoint
slacks, not sign-off's. Rebuilds at other thread counts were not made:
the scratch builds ran with six threads and the final one with eight, and
gave the same chain and the same figures.
