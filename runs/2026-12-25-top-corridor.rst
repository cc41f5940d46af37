Top global route and the corridor
=================================

Commit 89ba9be with the flow of this change, top level with the routed
slice's views.

The slices block M1 to M5, so every wire into a slice pin reaches it along
the corridor below the slices, and only M6 and M7 cross the slices. With
the corridor at 10.26 um the global route stopped::

  [WARNING GRT-1285] 1691 nets must cross the edge of the area from (188.7, 0.0) to (250.8, 10.8) um,
  but at these settings the router counts 1587 tracks across it, so the route can't finish.
  Macros there: u_slice2.
  [ERROR GRT-0116] Global routing finished with congestion.

At 16.2 um (60 rows, die 156.06 um high) that message was gone, but the
overflow stayed at 17,993 tracks on 13,745 gcell edges. The congestion
report and the picture after the tree showed the corridor under the slices
filled with cells (lane registers, their repeaters and hold buffers), and
the horizontal overflow in gcells at its south edge.

Global placement now holds the corridor under the slices to 35% of its
rows by a density blockage, which is removed after placement because the
taps stand in it. The overflow fell to 1,554 tracks, and the crossing came
back, now under the fourth slice, since the cells moved out of the corridor
and their wires run along it::

  [WARNING GRT-1285] 2186 nets must cross the edge of the area from (261.6, 0.0) to (308.9, 18.2) um,
  but at these settings the router counts 2061 tracks across it

The corridor is now 21.6 um (80 rows) and the die 161.46 um high, 2.45:1.
M6 and M7 keep 90% of their tracks in the global route, the lower layers
80%.

.. list-table::
   :header-rows: 1

   * - corridor
     - die height (um)
     - setup after the tree, slow (ps)
     - hold buffers
     - overflow (tracks)
   * - 10.26 um
     - 150.12
     - +90.4
     - 7,629
     - 16,596
   * - 16.2 um
     - 156.06
     - +55.3
     - not kept
     - 17,993
   * - 16.2 um, 35% cells
     - 156.06
     - +89.5
     - 9,499
     - 1,554
   * - 21.6 um, 35% cells
     - 161.46
     - +106.8
     - 6,106
     - 1,686, then 56,542

The hold buffers are mostly on the stream inputs, whose budget starts at
the mean clock arrival with a minimum delay of 0, and on the lanes between
the top's registers and the slices. Their count was not broken down
further.

At 21.6 um the first route ended at 1,686 tracks over capacity on 1,429
gcell edges, and the repair on the global routes, which added buffers where
the wires were already crowded, left 56,542. The router then stopped::

  [WARNING GRT-1285] 2615 nets must cross the edge of the area from (203.5, 0.0) to (250.8, 22.2) um,
  but at these settings the router counts 2479 tracks across it
  [ERROR GRT-0232] Routing congestion too high.

Of the 10,258 congested gcells in its report, 7,704 are short of
horizontal tracks, and they lie between x = 160 and 320 um, from the die's
south edge up to about 40 um, that is in the corridor under the third and
fourth slices and over the slices' own south rows, where only M6 and M7
are free. A wider corridor gained tracks, but the nets that must cross it
grew with it.

Three attempts (a wider corridor, fewer cells in it, a wider corridor
again) did not close the global route. The cause is the floorplan: every
lane into a slice ends on the slice's south edge.

Fourth attempt: slice pins on the channels
------------------------------------------

The slice was built again with its request pins on the west edge and its
grant pins on the east edge, below the lowest SRAMs, so that lanes can come
down the channels from M6 and M7. The slice routed clean (setup +39.1 ps,
hold +6.6 ps in its own flat timing), and the top's global route ended,
for the first time, without an error::

  [INFO GRT-9038] Overflow: 1242 tracks on 1152 gcell edges, 3 edges short of tracks.
  slow setup worst -95.5 tns -2352.3 failing 124

The failing paths run from ``hdr_data`` through eight buffers to the
header port's registers (560 ps of wire). The detailed route then found no
way into 680 slice pins::

  [ERROR DRT-0073] No access point for u_slice3/req_credit (lock_slice). 680 pins have none

The slices stood on the 0.054 um site grid in x and the 0.27 um row grid in
y, which puts the second and fourth slices' M3 pins and every slice's M4
pins between the top's tracks (this had not shown yet, because no top had
reached detailed routing). The slices now snap to 0.108 um in x and 2.16 um
in y, as the SRAMs do. With that, the global route's repair step left
31,126 tracks over capacity and the router stopped (GRT-0232), so the
fourth attempt ended at global route too.

A last run of the top with the signed-off slice's views, the slices on the
track grid and commit 2cc050a's RTL showed where the overflow grows. The
first global route ended at 1,252 tracks over capacity; the repair on the
global routes then put in 8,708 buffers, most of them on nets into or over
the slices, and left 24,391::

  [INFO RSZ-9972] Found 6027 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 8708 buffers in 7269 nets.
  [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 24391.
  [ERROR GRT-0232] Routing congestion too high.

No cell can stand over a slice, so those buffers land in the corridor and
the channels, the places that are already crowded. The same step caused
the jumps to 56,542 and 31,126 in the earlier runs.

The signed-off slice keeps its pins on the south edge: with the pins on the
channels the fitted layer values no longer held on the slice (M2 C +11.3%,
M4 C -6.6%), and the top did not route either way. The side pins remain the
next step for the top, together with:

- the header port's registers placed at the west edge, where ``hdr_data``
  enters;
- the slew limits at the slices' pins, which ask for the 6,027 nets over
  and into the slices to be buffered: either the slice's view is written
  with the limits that its own input buffers need, or those nets are routed
  on M6 and M7 with repeaters planned in the channels;
- a breakdown of the 5,600 to 9,500 hold buffers, most of them on the
  stream inputs, whose minimum input delay of 0 counts from the mean clock
  arrival, and on the lanes in the corridor.

Not run at the top: detailed route, fill, GDS, flat timing, IR drop (the
M8 and M9 mesh and its feed points are in place but unmeasured) and the
slack correlation.

Fifth attempt: side pins, an open merge zone, no noise repair
-------------------------------------------------------------

Commit 4a8ec2a with the flow of this change. The slice was built again
from synthesis with its request side (with reset, test and scan inputs)
on the west edge and its grant side (with the scan outputs) on the east
edge, on M4 below the lowest SRAMs, and ``clk`` at the middle of the south
edge. It routed clean: 0 markers after the ECO stage, setup +46.1 ps at
the slow corner and hold +6.4 ps at the fast one in its own timing. Its
views were written from that layout.

The top took two changes besides the slice's new pins:

- the header port's 515 registers held in a region at the west edge of
  the ingress zone (0.54 to 10.8 um across, 0.54 to 80.46 um up), beside
  ``hdr_data``;
- no repair against switching neighbours on nets into and over the slices
  (``flow(block_noise_repair)``). The 8,708 buffers of the last run's
  repair on global routes were of that kind (RSZ-9972, "into or over
  blocks that need sharper edges"): no slew, load or timing limit asked
  for them, and sign-off judges no crosstalk. With it off, the repair on
  global routes below added 50 buffers, for slew.

The first global route ended at 2,007 tracks over capacity on 1,696 gcell
edges, and the stage stopped (GRT-0116) before its repair::

  [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (336.3, 161.5) um:
  1859 nets must cross its edge, and at these settings the router counts 2238 tracks across it.

The congestion report put nearly all of it on horizontal edges at x = 334
to 343 um, where the four context SRAMs stood in one stack from 15 to
159 um up and blocked M1 to M4, and in the corridor under the third and
fourth slices. The corridor's nets there were the commit table's own:
global placement had put 1,086 of its cells in the corridor (394 um2, 13%
of the corridor's rows, under the 35% cap).

The second run took the context SRAMs in two stacks of two from the top
edge down, at the west side of the merge zone (mirrored) and at its east
side, pins facing the merge logic, so that the lower 88 um of the merge
zone is open on every layer, and kept global placement out of the corridor
under the slices (density 0). The response ports are held below the east
stack. Then:

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ps)
     - hold, fast (ps)
     - other figures
   * - detailed placement
     - +107.0
     - n/a
     -
   * - clock tree
     - +77.7
     - +5.5
     - 8,402 hold buffers
   * - global route
     - +48.3
     - +5.4
     - first route 205 tracks over the adjusted capacity, all within the
       free tracks; repair added 50 buffers (slew) and 3,462 hold buffers;
       184 over the adjusted capacity at the end, all within the free
       tracks
   * - detailed route
     - +45.8
     - +4.7
     - 0 markers after 6 passes, check_wiring 0 faults
   * - ECO
     - +100.0
     - +5.1
     - 0 markers; 15,618 hold buffers in all
   * - fill and GDS
     - n/a
     - n/a
     - 70% of the core

A first detailed route of the same global route entered nearly every
context SRAM pin by a via from M5 and kept 440 M4 spacing markers at the
SRAMs' pin edges through its ninth pass; it was stopped. The route that
stands kept M5 off the SRAMs' 840 signal pin shapes while it ran
(``flow(macro_pin_keepout)``), the cure that the ECO stage applies net by
net.

The hold buffers end mostly at scan inputs (SI) of the commit table
(about 3,100) and of the lane queues (about 2,300), whose shift paths are
timed for hold in the functional mode too.

The header ports stood 5 to 26 um (202 of them) and 98 to 112 um up the
west edge in this run; the region covers only the first span, and the
path from ``hdr_valid`` to the port's ready register (+48.3 ps at the
global route) ran through 16 repeaters.

Sign-off's slack and electrical checks on that layout (``--only
slack,electrical``) passed every item: setup +107.3 ps and hold +2.2 ps,
with the slices timed by their views. Their rows in ``signoff/pending``
are gone. Flat timing of both routed netlists
and their parasitics passed in both modes and every corner: setup +46.1 ps
(slow), hold +5.1 ps (fast), insertion at most 413.3 ps against 595. It
needed the hierarchy kept (``link_design -hier``): without it the slices'
parasitics, read by instance path, stopped the run (STA-1644). The 500
worst endpoints after the tree lost at most 15.5 ps to sign-off (margin 40),
and the targets that sign-off does not measure passed (channels 10.10 um,
aspect 2.45:1, SLVT 5.3% of cells).

On the slice with its new pins the fitted layer values are off again
against OpenRCX (``make correlation-rc``): C +23.2% on M2, -5.5% on M3 and
+7.2% on M5, R within 0.1%. They were not fitted anew, so every stage of
both levels above estimated M2 and M5 high.

Not run yet: the whole sign-off of either level with the slice's new pins.

Slice sign-off with the side-edge pins
--------------------------------------

The slice rebuilt with its lane pins on its west and east edges (580b1cd)
was signed off whole. The first run failed only the record check (wire
length 98,598 um against 100,660 recorded, 2.05% off), so the run was
repeated with ``--record``::

  SIGNOFF PASS lock_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - south-edge pins (3cd3d75)
     - side-edge pins (580b1cd)
   * - setup, func SS (ps)
     - +36.9
     - +53.3
   * - hold, FF (ps)
     - +6.4
     - +5.6
   * - mean clock arrival, SS (ps)
     - 188
     - 188
   * - IR drop
     - 0.435%
     - 0.438%
   * - utilization
     - 52.8%
     - 52.5%
   * - wire (um)
     - 100,656
     - 98,598

Not run: the whole sign-off of the top on this slice.
