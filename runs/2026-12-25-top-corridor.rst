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
