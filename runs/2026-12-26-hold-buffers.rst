Hold buffers by cause: scan order along the tree, repair of failing ends only
============================================================================

The routed top of 838a33c carried 4,364 hold buffers, about a tenth of
its instances, and the slice 834. ``make hold-buffers-LEVEL`` follows each
hold buffer (the repair's ``holdNNNN`` cells) to the endpoints it feeds and
reads their hold slack at the fast corner in func and shift from a sign-off
run's timing reports (``HOLD_TIMING`` names a run with its own ``--out``).
Every buffer was needed in both modes, since the tree and the port budgets
are the same and the scan flop's hold check on SI applies in func mode too.

Causes
------

- Scan links between leaf groups (1,799 at the top, 543 in the slice). A
  link between two leaves is timed with the early derate on the launch
  branch and the late one on the capture branch below their common buffer.
  The chains joined the nearest leaf groups, which often part near the
  root, so such links needed buffers even where both leaves were clocked
  together. Ordering the groups by arrival alone hardly helped (550 to 543
  failing scan inputs at the tree stage). Each chain now visits its groups
  in a walk down the tree, the children of each buffer from the earliest
  arrival at the fast corner to the latest, so most links join leaves of
  one parent. The regrouping runs after the tree is balanced, whose
  arrivals it reads (``flow/scan_order.tcl``, ``flow/clock_tree.tcl``).
- Functional inputs, mostly ``hdr_data`` (1,664). Each ``hdr_data`` bit feeds
  both ``port_data`` and ``skid_data``, and the repair also padded the bit
  that already met the margin through a buffer shared with the failing one:
  buffered ends kept a median of 33 ps against the 5 ps margin. Hold repair
  at the tree and global route stages now pads only the ends under the
  margin (``repair_hold``), and the ECO stage, which repairs on extracted
  wires, takes up what the estimates left.
- ``ts_value`` (11) was left as it is: its minimum input delay of 0 is the
  interface's statement that it changes only after rising ``ts_clk`` edges,
  and the ``ts_clk`` tree has 12 ps of skew. The minimum input delay of
  ``hdr_data`` is the specification's and was not changed either.
- Lockup latches were not tried: they need ``DLL*`` off the don't-use list,
  an allowed latch in sign-off's structure check and a chain walk through
  them, and only about 300 buffers remain on links between groups.

Figures
-------

Top, by class, from the scratch builds on the outline of 838a33c, timed by
sign-off's timing group:

.. list-table::
   :header-rows: 1

   * - class
     - 838a33c
     - scan order along the tree
     - and repair of failing ends
   * - scan link within a leaf group
     - 0
     - 4
     - 0
   * - scan link between leaf groups
     - 1,799
     - 377
     - 308
   * - scan link into or out of a slice
     - 15
     - 18
     - 11
   * - ``ts_value`` inputs
     - 11
     - 3
     - 5
   * - other functional inputs and outputs
     - 1,909
     - 1,041
     - 808
   * - functional pins of a slice
     - 0
     - 0
     - 30
   * - SRAM inputs
     - 42
     - 37
     - 20
   * - internal functional paths
     - 588
     - 239
     - 272
   * - total
     - 4,364
     - 1,719
     - 1,454

The slice went from 834 to 302 and then 148 on the same outline (links
between leaf groups 543 to 18 to 6). The class of functional ports moves by
some hundreds from run to run with the tree and the placement alone: one
rebuild with no change to the port constraints gave 695 there.

On the final layouts (26d35d7, with the layer values measured on the routed
slice) the top has 2,456 hold buffers and the slice 273, against 4,364 and
834 on 838a33c, and the block 3,548 against 7,700. An intermediate build
with the earlier layer values (3a010d2) had 1,327 and 300. By class, from
the record runs' timing reports of 26d35d7 (every buffer is needed in both
modes):

.. list-table::
   :header-rows: 1

   * - class
     - lock_slice
     - lock_coordinator
   * - scan link between leaf groups
     - 53
     - 313
   * - scan link into or out of a slice
     - 0
     - 10
   * - scan link from scan_in or to scan_out
     - 24
     - 0
   * - ``ts_value`` inputs
     - 0
     - 47
   * - other functional inputs and outputs
     - 97
     - 1,839
   * - SRAM inputs
     - 98
     - 11
   * - internal functional paths
     - 1
     - 236
   * - total
     - 273
     - 2,456

The header inputs are again most of the top's buffers. On this layout the
header port's registers are clocked about 51 ps after the register that
the port budget counts from (``u_merge.u_fifth_fifo.store[0][110]``, 174.3
against 225.7 ps at the fast corner in flat timing), so each ``hdr_data``
bit needs that much delay at a minimum input delay of 0; flat timing leaves
0.5 ps of hold at ``hdr_data[243]``. Balancing the header port's leaves to
the reference would remove most of them and was not done in this pass.

The scan order costs wire: 626 mm to 645 mm at the top on the outline of
838a33c. Chains keep their lengths and inversions, and the chain walk and
the scan shift pass at both levels.

Not run
-------

Lockup latches were not tried. The class figures above come from scratch
builds on the old outline; the final layouts were counted by class only
where the line above says so.
