The top's drop: slice supply pins in pieces, landed at their middles
===================================================================

Sign-off read 4.776% on VDD and 1.996% on VSS at the slices on the layout
of 838a33c, against the top's 1.5%. Its model takes a hardened block's
current in at the middle of each of its supply pin shapes. We designed the
slice's pins and the top's landings for that model instead of listing the
figure as a fault of the tool.

Why VDD and VSS differed
------------------------

The slices' twelve M5 pins a net run the whole height of the slice, so
their middles all lie at one height, y = 88.696 um at the top. A VSS M8
strap (88.14 to 89.74 um) crossed exactly there, so each VSS pin took its
6.7 mA straight into a stack. The nearest VDD straps were centred 2.46 um
below and 2.94 um above, so each VDD pin's share first ran along 0.216 um
of M5 (2.1 ohm/um) before it reached a stack. That is 19 mV of the 33.4 mV
on VDD; the stack of 24 cuts a layer (1.17 ohm) and the mesh take the rest,
and VSS, which has only those, read 14.0 mV.

Attempts
--------

Each was judged at the power-grid stage: the top's floorplan and grid
stages rerun in a scratch copy, with the slices and SRAMs powered as
sign-off powers them (the top's cells draw 14 mW of 274 and were left
out) and each pin taken whole, as sign-off takes it (the analysis of
``make ir-spread-fails``). On the grid of 838a33c this gives sign-off's
figures to the tenth of a millivolt.

.. list-table::
   :header-rows: 1

   * - slice pins and top landings
     - VDD
     - VSS
   * - as built on 838a33c (12 pins a net, 0.216 um)
     - 4.777%
     - 1.995%
   * - M8 pair moved to straddle the pins' middle, 1.35 um each side
     - 3.934%
     - 3.493%
   * - and 12 pins of 0.456 um, the widest that M5.W.2 and M5.W.3 allow
     - 2.898%
     - 2.473%
   * - and 24 pins of 0.216 um
     - 2.420%
     - 2.139%
   * - and 16 pins of 0.456 um
     - 2.381%
     - 2.021%
   * - and 23 pins of 0.456 um
     - 1.784%
     - 1.524%
   * - pins in pieces of 5.4 um, each centred on an M8 strap of its net
     - 1.334%
     - 1.287%

Wider and more pins cut the stack's share, but every one of them still
hands its current to the mesh along one line at mid-height, where a single
M8 strap of each net takes all 80 mA of a slice; with 23 wide pins that
line alone costs 6 mV. Pieces spread the current over the slice's height
as the slice draws it, and the worst point moves to the east context
SRAMs.

Pieces of one pitch cut every rail of the slice at the same heights, and
the check of the grid stage found 20 bands of the slice cut off from each
other (PSM-0069). The pieces are therefore 10.8 um long, two M8 pitches,
and neighbouring straps of a net are cut at alternate landings, so that
the rails join every piece. A cut is moved by up to half a row to clear
a stack of its own net. The top reads the pieces' middles by query and
sets its M8 offset from them (2.16 um on this slice); flow/pdn.tcl fails
if a VDD strap misses them.

Feed points
-----------

With the slice 5.4 um lower the top is 156.06 um high, and the bump grid,
which counted only pads that lie wholly on the die, lost its sixth row:
1.598% VDD and 1.856% VSS at the east context SRAMs, 21 um from the
nearest bump row. The chip's bump grid runs on across the block's edges,
so every site whose centre lies on the die now counts, and a pad at an edge
feeds only the straps under it: 1.287% and 1.407%. The other parity of the
grid read 1.148% and 1.455% and was not taken. With the die 3.56 um wider
(see the outline's record) the grid has a 15th column, which lies over the
east SRAMs: 0.919% and 0.993%. ``make feed-points`` writes the points into
the sign-off configuration, and ``make feed-points-check`` fails when they
are stale (``make feed-points-check-fails`` moves one point by a micron).

Sign-off
--------

Whole run of the top on the layout of 857b66d (the slice of 647a777)::

  PASS  ir           2 of 2 items passed, 1683 s
        note: static, with ideal supplies: VDD at the 360 points of power.sources; VSS at the 387 points of power.sources
        note: nothing fails under the pending row lock_coordinator:ir in signoff 1.6d: remove the row if its fault is mended

  Worstcase IR drop: 6.61e-03 V   Percentage drop  : 0.94 %   (VDD)
  Worstcase IR drop: 7.01e-03 V   Percentage drop  : 1.00 %   (VSS)

.. list-table::
   :header-rows: 1

   * - worst point in sign-off's report
     - 838a33c, VDD / VSS
     - 857b66d, VDD / VSS
   * - slices
     - 33.4 / 14.0 mV
     - 1.99 / 2.12 mV
   * - context SRAMs
     - 9.4 / 9.1 mV
     - 6.61 / 7.01 mV
   * - whole top
     - 4.776% / 1.996%
     - 0.94% / 1.00%

The slice's own drop on the pieces, in its whole run on 647a777: 0.433%
on VDD against 0.5%, fed over its 144 VDD and 138 VSS pin shapes. The
pending row ``lock_coordinator:ir`` is removed. ``make ir-spread``, which
takes the current in along the pieces, stays as the cross-check, and its
failing case now joins the pieces of each strap back into one pin, which
must fail.

.. image:: img/drop_vdd_838a33c.png

.. image:: img/drop_vdd_final.png

VDD drop maps from sign-off's voltage reports (``scripts/drop_map.py``),
the layout of 838a33c above and the final layout below, on one scale from
0 (blue) to 35 mV (red). A slice or an SRAM appears as one larger dot, its
worst pin.

Not run
-------

The attempts above are scratch runs outside the repository; only the
pieces were built into the flow. The drop of each attempt was not carried
to a routed layout.
