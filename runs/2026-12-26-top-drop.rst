The top's static drop: bump plan and the slices' current
========================================================

The layout is that of a8b9304 (unchanged since the last whole runs). What
changed is the bump plan that gives sign-off its feed points (5e85d21),
and an own drop analysis that takes each slice's current in along its
supply pins (scripts/ir_spread.tcl, bf516e3). The top's whole sign-off ran
again with the new feed points, ``signoff run signoff/lock_coordinator.toml
-j 8`` with the configuration of 5e85d21.

Where the drop lies
-------------------

Sign-off counts each slice as one load of 56.2 mW (80 mA), and takes it
in at the middle of each of the slice's twelve M5 supply pins of a net,
6.7 mA a pin. The slice draws that current along the whole pin, through
its own M2-to-M5 stacks at every rail, so on silicon no single point of a
pin carries more than the share of its 5.4 um of length. In sign-off's
model the whole 6.7 mA leaves each pin at one point: 2.2 to 2.7 um of
0.216 um M5 (2.1 ohm/um) each way to the nearest stacks up to M8, and
those stacks, which the deck holds to 24 cuts a layer (1.17 ohm). The
slices' current then enters the mesh along one line at their mid-height.

Two scratch runs of the same OpenROAD analysis on the a8b9304 layout
(not in the repository) bound that part: with feed points on every M9
strap every 6 um, sign-off's model still reads 3.42% on VDD at the
slices (23.9 mV), and with the current taken in along the pins it reads
0.88% (VDD) and 0.70% (VSS) with the same feed points. So the share that
sign-off gives the top is spent between each pin's middle and M8 before
any bump plan counts. A stack at a pin's middle alone costs 7.8 mV (1.1%)
at 6.7 mA, and the pin is too narrow for more cuts, so no grid on this
slice meets 1.5% in that model.

Bump plan
---------

The old plan put each net on its own 40 um square lattice, VDD from
(20, 20) um and VSS from (40, 40) um. The east context SRAMs then lay
30 um beyond the last VSS column, and VSS read 2.16% there whatever the
slices did. The new plan keeps one bump per 1600 um2 for each net but
puts the bumps on a 28.28 um grid centred on the die, VDD and VSS
alternating in both directions, so that both nets have bumps along every
edge. VSS takes the corner sites, which lie over the east SRAMs; the
other way round, VSS read 9.9 mV there instead of 9.1 mV in a scratch
run.

Results
-------

Sign-off's drop check with the new feed points::

  OPEN  ir           0 of 2 items passed, 1312 s
        fail drop/VDD: 4.7756 % (at most 1.5), 33.4 mV at u_slice1 (146.91, 88.696)
        fail drop/VSS: 1.996 % (at most 1.5), 14 mV at u_slice0 (73.17, 88.693)
        note: static, with ideal supplies: VDD at the 369 points of power.sources; VSS at the 378 points of power.sources

The own analysis (``make ir-spread``), each slice pin cut into 5.4 um
segments, one M8 pitch::

  IR VDD: PASS 1.338% (at most 1.5), 9.4 mV at u_context_store.u_ctx_ram2.u_macro (390.1720, 142.2240)
  IR VSS: PASS 1.294% (at most 1.5), 9.1 mV at u_context_store.u_ctx_ram2.u_macro (390.1720, 141.8400)

and with each pin left whole, as sign-off takes it (``make
ir-spread-fails``, which must fail), where it gives sign-off's figures to
the tenth of a millivolt::

  IR VDD: FAIL 4.777% (at most 1.5), 33.4 mV at u_slice1 (146.9100, 88.6960)
  IR VSS: FAIL 1.996% (at most 1.5), 14.0 mV at u_slice0 (73.1700, 88.6930)

.. list-table::
   :header-rows: 1

   * - analysis
     - old plan, VDD / VSS
     - new plan, VDD / VSS
   * - sign-off, current at each pin's middle
     - 4.951% / 2.162%
     - 4.776% / 1.996%
   * - own, pins whole
     - not run
     - 4.777% / 1.996%
   * - own, pins in 5.4 um segments
     - 1.363% / 2.162%
     - 1.338% / 1.294%

The own figures with the old plan come from scripts/ir_spread.tcl of
bf516e3 on the feed points of 8f64a0a. Worst points: with the current
taken in along the pins the drop lies at the east context SRAMs (9.4 mV
VDD, 9.1 mV VSS) and the slices read at most 2.3 mV; in sign-off's model
it lies at the slices' mid-height.

Since sign-off's model, not the grid, sets the top's figure, the drop
stays open as a pending row with a reason that starts with ``tool:``
(the whole run above still showed the row's earlier text; a run of
``--only ir`` with the new row gave the same figures and SIGNOFF PARTIAL,
open: ir),
and ``make signoff`` runs the own analysis in its place. The own analysis
joins each slice's pin segments at one node of the instance, as sign-off
joins the twelve pin middles, so the slice conducts ideally between its
pins; its own grid is judged by the slice's sign-off (0.436% VDD, 0.375%
VSS against 0.5%).

Not run
-------

The slice's sign-off did not run again, since nothing of the slice
changed. The scratch runs above were made outside the repository and
are quoted for the bound only.
