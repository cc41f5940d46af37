Slice clock tree and SRAM clocks
================================

Commit 89ba9be with the clock tree stage of this change, slice only, slow and
fast corners loaded together.

The first tree hung each SRAM's ``rclk`` and ``wclk`` on the nearest leaf
net of the register tree. The wait-queue SRAMs sit at the top of the slice,
34 to 37 um from the nearest leaf buffer, and their clock pins load a net
with about 25 fF each, so they were clocked late and slowly::

  [INFO CTS-0903] Estimated: skew 118.3 ps, slew 237.1 ps, setup slack 24.6 ps, hold slack -72.0 ps
  network latency u_wait_queue.u_wait_ram1.u_macro/rclk  321.9 (slow)
  [INFO RSZ-0032] Inserted 2827 hold buffers.

A BUFx4 of its own for each SRAM, driven from the net ahead of the nearest
leaf buffer, took the latency down but still gave 80 ps of slew at the SRAM
clock pins at the typical corner, over sign-off's 60 ps. Each SRAM now gets
a BUFx12f on that net, placed at its clock pins. The hold margin went from
10 to 5 ps: at 10 ps most of the buffers went on scan links that met hold by
6 to 9 ps.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion slow (ps)
     - insertion fast (ps)
     - skew slow (ps)
     - worst clock slew, typical (ps)
     - hold buffers
   * - SRAMs on leaf nets
     - 182 to 322
     - 104 to 195
     - 140
     - 80 (SRAM pins)
     - 2,827
   * - BUFx12f for each SRAM
     - 184 to 249
     - 107 to 143
     - 65
     - 40
     - 2,463

The remaining skew is the grant queue's gated branches, which the tree
builder balances coarsely. Insertion stays under the 350 ps limit at both
corners, and sign-off later read a mean register arrival of 204 ps at SS,
20.8 ps of skew on port paths and 40.3 ps of clock slew.

Not checked here: the tree's latency in the typical corner before routing,
and the effect of the gated branches' skew on hold in shift mode, which
sign-off timed afterwards (hold +6.2 ps at FF in both modes).
