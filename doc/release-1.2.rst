Release 1.2
===========

Release 1.2 is the commit that last changes this note, on main. It is
revision 2 of the block: release 1.1's top with the CONTEXT_RESERVE
register added by an ECO on release 1.1's final top database, and release
1.1's slice unchanged. Release 1.1 builds from the same checkout as the
ECO's start (RTL frozen at 2cc050a, the top's flow of 23380e1, the slice
of release 1.0 rebuilt byte for byte, and the locked testbench of release
1.0). ``make signoff`` builds release 1.1, then the ECO, and runs sign-off
on all three. The hand-off views are listed with their SHA-256 in
handoff/manifest.sha256.

What changed
------------

- The top register CONTEXT_RESERVE at ``0x0007`` sets how many contexts
  ACQUIRE may not take, from 1 to 512, 16 after reset (revision 1's
  constant). A write outside the range is refused with CFG_DATA status 6
  (BAD_VALUE) and leaves the register as it was. The ID reads revision 2.
  The interface's Revisions section lists what revision 1 does instead,
  and the specification's Context reserve section derives the range: 1 for
  liveness (the protocol model's counterexample T9 at 0), with the header
  rate at small reserves (333, 666 and 1000 headers per 1000 cycles at 1, 2
  and 3 while acquires are refused), and 512 as a drain of the block.
- The interface now states the header port's room rule as the RTL has it,
  when a header counts as taken, and that a core reset sets the reserve to
  16 (review of revision 2, H1 to H4).
- The RTL change is ``eco/rtl.patch``, and the testbench and reference
  model change is ``eco/tb.patch``; both are applied to a copy of the
  frozen sources in ``build/eco/src``. The locked testbench is not
  touched.
- The ECO (``make eco``, runs/2026-12-26-eco-1.2.rst and
  runs/2026-12-27-eco-1.2.rst) has the routed top take on the patched
  netlist with release 1.1's scan, places the 24 new flops at the allocator
  on its clock leaf, splices them into chain 3, routes only the changed
  nets and repairs only ends under the flow's margins. A second repair then
  changes only the ECO's own cells, with release 1.1's cells locked and
  under dont_touch, until the ends behind the new gates keep release 1.1's
  tree-stage slack within 40 ps. Each scan input gets a buffer at its pin.
  The layout of the release is attempt 15; the first layout of release 1.2
  (attempt 10, commit 1efd99f) did without the second repair.
- The hand-off adds shift-mode timing views of both levels,
  ``LEVEL_shift_CORNER.lib``, checked against flat timing in shift mode as
  the functional views are (review row G3).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff run --release``
   * - lock_slice (release 1.1's slice)
     - SIGNOFF PASS, 29 checks passed, on the sources of 139aa85, whose slice is unchanged here
   * - lock_coordinator_eco (release 1.2's top)
     - SIGNOFF FAIL: 30 checks passed; failed: goals (nets_rerouted, 1,764 against at most 800); not applicable: antenna, rebuilt, faults
   * - lock_coordinator (release 1.1's top)
     - SIGNOFF PASS, 30 checks passed, on the sources of 139aa85 (the layout of 23380e1), unchanged here

The ECO's own goal on nets routed again is missed: 1,764 against at most
800, set before the first ECO run from the first patch's trial update. It
stands in signoff/pending with its fifteen attempts. Every other check of the
ECO's configuration passes, among them frozen (ports, pins, pin order and
outline held), equiv against the patched netlist, gatesim, DRC, LVS, the
drop and the slack in both modes at every corner.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS, sign-off / flat
     - +134.8 / +36.6 ps
     - +137.3 / +36.6 ps
   * - hold at FF, sign-off / flat (func and shift)
     - +5.0 / +6.2 ps
     - +5.0 / +6.2 ps
   * - insertion of ``clk``, flat, SS / TT / FF
     - 399.4 / 308.6 / 258.4 ps
     - 401.9 / 310.7 / 258.6 ps
   * - insertion of ``ts_clk``, flat, SS / TT / FF
     - 73.8 / 52.8 / 41.1 ps
     - 73.8 / 52.8 / 41.1 ps
   * - static drop VDD / VSS, sign-off
     - 0.94% / 1.00%
     - 0.94% / 1.00%
   * - SLVT share at the top
     - 3.4%
     - 3.9%
   * - router / deck markers
     - 0 / 0
     - 0 / 0
   * - top power, sign-off
     - 273.49 mW
     - 273.61 mW
   * - top cell area, sign-off
     - 7,726.2 um2
     - 7,768.1 um2
   * - hold buffers, all / on functional ports
     - 709 / 44
     - 711 / 44
   * - placed instances, top / block
     - 49,421 / 108,289
     - 49,800 / 108,668
   * - scan flops, chain 3
     - 28,201, 3,515 flops
     - 28,225, 3,539 flops
   * - slack kept from the tree stage to sign-off, 500 worst ends
     - 100%
     - 100%

The ECO's changes, counted by sign-off's frozen check against release
1.1's final DEF: 431 cells added, 52 removed, 26 resized, 10 moved and
1,764 nets routed again.

Slack kept from the tree stage
------------------------------

``make eco-correlation-slack`` compares the 500 worst ends of release
1.1's tree stage with the ECO's sign-off: all 500 lost at most the stage's
40 ps (median -16.7 ps, worst +30.1 ps; record run of attempt 15). On
attempt 10, before the repair of the new cells, 217 of them, all behind
the new gates on the take path and the register writes, had lost 61 to 153
ps, and the share was 56.6%.

Tests
-----

The patched testbench keeps the twelve runs of design.json and adds its
checks to config, contexts and reset (tb/README.rst, Revision 2). Each new
check fails on release 1.1's RTL with its own message (``make
eco-bench-fails``). The workload and peak figures stay at 1000 and 1000
headers per 1000 cycles. Coverage is 99.7% of lines and 99.6% of branches,
and the mutants stand at 26 of 30 by the design's own bench (86.7%, bar
85%) and 20 of 20 in control logic, with the same survivors as release
1.1 and no new one.

Reproduction
------------

``make signoff`` from a clean clone of 886c43f with an empty HOME rebuilt
all three GDS files byte for byte: the slice, release 1.1's top and
attempt 15's top. The run was disturbed. An earlier start in the same
folder, without the flow's environment, left a sign-off of the slice
writing into the clone's sign-off folder. The slice's sign-off in ``make
signoff`` then refused that folder, and the top's sign-off failed on levels
and record for want of it. The run was stopped at the ECO, the stray folder
removed, and the remaining steps of ``make signoff`` run by hand in the
same clone:

- slice: SIGNOFF PASS, 28 checks;
- release 1.1's top: SIGNOFF PASS, 29 checks;
- the ECO: SIGNOFF OPEN, 29 checks passed, goals open on nets_rerouted;
- every own check of release 1.1 and of the ECO passed, ``make
  eco-correlation-slack`` at 100% among them.

The lock check has nothing to compare in a clone. No single uninterrupted
run, and so no total time, stands for this commit; the last one was at
139aa85 (128 min 30 s, attempt 10's scripts). ``make handoff``, ``make
handoff-check`` and ``make handoff-check-fails`` pass on release 1.2's
views of attempt 15. CI passed from a clean clone of 886c43f with an empty
HOME in 18 min 32 s, beside the ``make signoff`` run, and from a clean
clone of c7634de in 14 min 45 s; the commit after it changes documents
only.

Known limits
------------

- The ECO's goal on nets routed again is missed, as above.
- Top mutants 4, 13 and 14 are still killed only by the RTL-only bench
  (review row G2).
- The top's sign-off in shift mode reads the slice's functional views, so
  the slice's scan pins are timed at the top by flat timing alone.
- The SRAM model has a typical timing view only, and a power figure of
  4 mW from the limits. Every figure that touches an SRAM is an estimate.
- Lockup latches were not tried; 197 hold buffers sit on scan links
  between leaf groups. The top's floorplan check is not in CI.
