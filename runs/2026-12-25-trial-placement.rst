Trial netlist placement of both levels
======================================

Commit e63f884, both levels from synthesis to detailed placement with the
flow of 88c3e45, at the slow corner with 5% OCV and the 35 ps setup
uncertainty, ideal clocks and placement parasitics. SRAM timing rests on the
typical-only view, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - registers
     - placed WNS (ps)
     - TNS (ps)
     - utilization
     - SLVT, placed
   * - lock_slice
     - 11,576
     - 4,171
     - +46.0
     - 0
     - 49.4%
     - 1.0%
   * - lock_coordinator
     - 36,301
     - 11,527
     - +73.2
     - 0
     - 73% with the slices
     - 3.6%

Worst paths:

- slice: ``u_wait_queue.candidate0[2]`` to ``candidate0[0]``, a serial chain
  of about 30 AO331 and OA331 cells in the search for a free waiter entry
  (+46.0 ps). The decide stage reaches the row SRAM's pins with +217.5 ps.
- top: ``u_merge.u_commit_table.back[58]`` to ``prepared_keys[170]``
  (+73.2 ps).

With pin swapping turned off in timing repair the top had failed at
-30.6 ps (TNS -607.6 ps) on the header port to lane queue path, and it met
once pin swapping was allowed again. The first placement of the slice, before
the ready free entry of each waiter bank took the 128-bit search off the
decide stage (commit b01dc6e), had +61.8 ps at 42% utilization on the
first-estimate outline of 66 x 134 um. The outline was then set to
63.234 x 134.19 um from the placed area.

The sizing syntheses of the slice at ``GRANT_QUEUE_DEPTH`` 8, 16 and 24 are
in the specification (Grant queue depth).

Not checked in this run: clock tree, hold, routing, the fast corner and the
shift mode.
