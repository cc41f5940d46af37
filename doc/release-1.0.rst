Release 1.0
===========

Release 1.0 is the commit that last changes this note, on main. Its layouts are those of
the flow of 26d35d7, with the RTL frozen at 2cc050a, and its hand-off
views are listed with their SHA-256 in handoff/manifest.sha256. It
delivers the block (RTL, constraints, layouts and hand-off views of
``lock_slice`` and ``lock_coordinator``) and the flow that builds it
(doc/flow.rst).

Verdicts
--------

Both release runs were made on the final layouts in the working build,
after the figures had been recorded in runs of their own
(runs/2026-12-26-final-signoff.rst).

.. list-table::
   :header-rows: 1

   * - level
     - ``signoff run --release``
   * - lock_slice
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - lock_coordinator
     - SIGNOFF PASS, 30 checks passed; not applicable: frozen, antenna, rebuilt, faults

signoff/pending holds no row of a sign-off check; the release runs were made with it empty. Under the project's own keys it now lists the mutants that survive: slice 108 and top 27, which no test can catch, and top 4, 13 and 14, which the RTL-only bench catches but a release does not count.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - required
     - lock_slice
     - lock_coordinator
   * - setup at SS, 5% OCV
     - slack >= 0 at 1176 ps
     - +45.2 ps
     - +82.3 ps (flat +36.6 ps)
   * - hold at FF
     - slack >= 0
     - +9.7 ps
     - +2.2 ps (flat +0.5 ps)
   * - insertion delay
     - slice <= 350 ps, any sink <= 595 ps
     - 221 ps at SS
     - 392 ps at SS, flat
   * - static IR drop
     - 0.5% slice, 1.5% top
     - 0.433%
     - 0.94% VDD, 1.00% VSS
   * - slice utilization
     - 53% within one point
     - 52.5%
     -
   * - die area
     - 7,990 to 8,290 um2; at most 62,200 um2
     - 8,143.9 um2
     - 62,184.6 um2
   * - channels, aspect
     - at most 12 um, about 2.5:1
     -
     - 10.10 um, 2.55:1
   * - SLVT share
     - at most 25%
     - 2.7%
     - 5.0%
   * - layer R and C against OpenRCX
     - within 5%
     - C within 1.8%, R within 0.1%
     -
   * - slack lost from the tree to sign-off
     - within the stage margin for 95%
     - 100%
     - 99.0%
   * - throughput, latency
     - 1000 per 1000 cycles same row; 796 workload; 1000 peak; 10 cycles
     - 1000
     - 1000, 1000, exactly 10

Timing and power figures are sign-off's release runs; flat timing and
insertion are ``make flat-LEVEL``; the rest are the project's own
scripts on the same build. Figures that touch the SRAMs rest on their
typical-only timing view and the 4 mW a macro of the limits, and are
estimates.

Reproduction
------------

``make signoff`` ran from a clean clone at 71cb0a5 (the flow of 26d35d7
with the own drop check's new failing case), with an empty HOME, and
exited 0 in 55 min 1 s, 10.3 GB at most:

- both GDS files were rebuilt byte for byte equal to those of the release
  runs;
- the slice gave SIGNOFF PASS with 28 checks and the top SIGNOFF PASS with
  29, the lock check having nothing to compare in the clone, and both
  record checks passed against runs/signoff.csv;
- flat timing, the targets, the scan walk and shift, the drop cross-check,
  the kit check, both correlations and every failing case passed, with the
  figures of the README;
- in that clone, pulled to c939944, ``make handoff`` (2 min 33 s) wrote
  views whose manifest equals handoff/manifest.sha256.

CI (``.ci/run``) passed from a clean clone at c99f183 with an empty HOME
in 18 min 52 s, beside that sign-off run, and again at 1134289, with the
surviving mutants in signoff/pending, in 13 min 29 s. The commits after
it change documents only.

Known limits
------------

- The SRAM model has a typical timing view only, derated at the slow and
  fast corners, and a power figure of 4 mW from the limits; every figure
  that touches an SRAM is an estimate.
- Two mutants change no port and no register that is used, and survive:
  slice 108 (``length_minus1`` loaded in idle cycles) and top 27 (lane 1's
  ``credits_full`` stuck at 1). Three more (top 4, 13 and 14) are killed
  only by the RTL-only bench, which sign-off does not count at a release;
  there the top's mutant figure is 26 of 30 against a bar of 85%.
- Flat hold at ``hdr_data`` is +0.5 ps at the fast corner: the header
  port's registers are clocked about 51 ps after the register that the
  port budget counts from, and 1,839 of the top's 2,456 hold buffers sit
  on the functional inputs and outputs.
- The hand-off SPEF is one extraction, since the kit has one rule set;
  the Liberty models are of the functional mode only.
- The flat timing reports insertion in the functional mode only, and not
  that of ``ts_clk``.
- The top's floorplan check is not in CI, and the slice's equivalence
  proof in CI has no failing case of its own.
