Release 1.4
===========

Release 1.4 is the commit that last changes this note, on main. It is
release 1.3 with one change to the top's RTL: the timestamp unit takes no
word from the timestamp domain while the core sees ``ts_rst_n`` low, so
that grants after both resets carry 0 until a sample taken after
``ts_rst_n`` rises (interface, Resets; specification, Timestamp unit). The
slice does not change. The top was built again by the flow from synthesis.
``make signoff`` builds it from a clean checkout. Release 1.3 (07a2f2e,
the commit that last changed its note) and the earlier releases build from
their own commits (README, Releases).

What changed
------------

- ``rtl/lock_timestamp.v`` (e0f97e2): ``ts_rst_n`` also enters a two-flop
  synchronizer on ``clk`` (``u_timestamp.u_ts_reset_core_sync``). While its
  output is low, the core starts no capture of the held word and loads
  nothing into the timestamp copy. The RTL is frozen as of that commit
  (specification, RTL freeze).
- tb/ takes the bench of the locked limits: the run ``reset_both`` and the
  timestamp checker's rule for both resets.
- The constraints' existing bounds on ``ts_rst_n`` (one core period, no
  hold) cover the new synchronizer; their comments and sign-off's crossing
  entry name both synchronizers.
- The interface states thirteen points that a reader had to guess
  (CFG_DATA status of a REMOVE, unused fields, reserved opcodes, counter
  read timing, CONTEXTS_FREE, the holding rule, dequeue latency, statistic
  reads, the waiter-entry race and the sample after a core reset), and the
  resets' rows as they now behave. These are documents only.
- Flow, at the top only; the slice builds byte for byte as in release 1.3:

  - The spare stage moves an island that has no room at its centre to the
    nearest offset with room in any direction.
  - The global route stage aims the header port's clock branch again on
    its global routes, so that the branch lands within the specification's
    20 to 30 ps before the mean whatever layers the router gives its clock
    wire; the chain may take up to seven delay buffers.
  - The global route stage repairs the scan enable and test mode trees
    once more with their case analysis lifted, which hid their slew from
    repair.
  - The ECO stage keeps 10 ps of hold on extracted wires.

- Release 1.2's ECO scripts, configuration and test inputs are back in the
  tree under ``eco/release-1.2/``, outside the build and CI; they run at
  7b8c7a2.
- ``make revision2-fails`` makes release 1.1's RTL by reversing
  ``eco/timestamp.patch`` and then ``eco/rtl.patch``.

Sources
-------

Every other file of rtl/ and tb/ is as in release 1.3 (its note lists
them).

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``rtl/lock_timestamp.v``
     - ``814690763a517946fa944894d2e0fe168290aca2ca335e59d990ac572da1d95b``
   * - ``tb/lock_coordinator_tb.sv``
     - ``09cce7a39a29ef15b49631417c21a06e51653ef3080ad6780c9014340ce025da``
   * - ``tb/lock_model.sv``
     - ``aeb91bbbc31a44d676416fe0bdeec8d873aae7383be72e1794adf4347cbf610b``

Verdicts
--------

The top was run with ``--record`` first, which renewed its rows of
runs/signoff.csv, and then with ``--release`` on the same build; the slice,
whose GDS equals release 1.3's build of the same flow byte for byte, with
``--release`` (runs/2026-12-27-release-1.4.rst).

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff run --release``
   * - lock_slice
     - SIGNOFF PASS, 29 checks passed (record 16 of 16); not applicable: frozen, antenna, rebuilt, levels, faults
   * - lock_coordinator
     - SIGNOFF PASS, 30 checks passed (record 24 of 24); not applicable: frozen, antenna, rebuilt, faults

Figures against release 1.3
---------------------------

Sign-off figures are those of the record and release runs, flat figures
those of ``make flat-lock_coordinator`` on the same layout. The slice's
figures are release 1.3's and are not repeated.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup at SS, top, sign-off
     - +120.7 ps
     - +113.3 ps
   * - setup at SS, flat across the hierarchy
     - +31.0 ps (inside a slice)
     - +31.0 ps (inside a slice)
   * - hold at FF, top, sign-off, func and shift
     - +4.8 ps
     - +7.7 ps
   * - hold, flat, func and shift
     - +6.1 ps
     - +4.8 ps at SS, +8.0 ps at FF
   * - insertion of clk, flat, SS / TT / FF
     - 428.7 / 334.0 / 279.3 ps
     - 431.1 / 331.3 / 274.5 ps
   * - insertion of ts_clk, flat, SS / TT / FF
     - 70.1 / 49.9 / 38.7 ps
     - 70.7 / 50.2 / 38.8 ps
   * - header branch before the mean, flat, FF / SS
     - 21.6 / 21.1 ps
     - 22.2 / 21.2 ps
   * - SLVT share, top
     - 2.0%
     - 5.4%
   * - static drop, top VDD / VSS
     - 0.940% / 1.004%
     - 0.939% / 1.003%
   * - power, top (typical, sign-off)
     - 274.23 mW
     - 274.27 mW
   * - cell area, top (sign-off)
     - 7,831.1 um2
     - 7,855.5 um2
   * - cells at synthesis, top
     - 36,383
     - 36,518
   * - placed instances without fill, top / block
     - 49,837 / 110,205
     - 50,140 / 110,508
   * - spare islands and spares, top
     - 32, 1,024 (256 flops)
     - 31, 992 (248 flops)
   * - lockup latches, top
     - 62
     - 84
   * - hold buffers, top
     - 256
     - 427 (148 of them from the ECO stage's 10 ps margin)
   * - synchronizer flops, top
     - 10
     - 12
   * - slack kept from the tree to sign-off, top
     - 100%
     - 100% (median -28.7 ps)
   * - router markers, deck markers
     - 0, 0
     - 0, 0
   * - ports, pin shapes, pin order, outline
     - release 1.2's
     - release 1.3's (equal to release 1.2's)

Reproduction and hand-off
-------------------------

``make signoff`` from a clean clone of b79c829 with an empty HOME and eight
threads ended with exit 0 in 27 min 33 s. It rebuilt both GDS files byte
for byte, both sign-offs said SIGNOFF PASS (28 and 29 checks; the lock
check has nothing to compare in a clone), and every own check and failing
case passed with the figures above. CI passed from a clean clone of
1e2a6eb with an empty HOME in 5 min 19 s. The commits after b79c829 change
documents only.

``make handoff`` wrote both levels' views in both modes, the spare lists and the scan descriptions, listed with their SHA-256 in handoff/manifest.sha256, and ``make handoff-check``, ``make handoff-check-fails`` and ``make handoff-spares-fails`` pass on them. The integration notes give what changed for chip integration (Integration notes, What changed from release 1.3).

What is open
------------

- The spares were not used: the top was built again rather than changed
  in metal, so their access test (review item I5) is still not run, and
  the review's items I1, I2, I3 and I7 stay open.
- Hold: sign-off's extraction read one path into a gated commit-table
  entry 8.4 ps worse than the flow's. The ECO stage's 10 ps margin covers
  it at the cost of 148 hold buffers, many on ends that sign-off would have
  passed (62 at ``ts_value``); the cause of the difference was not traced.
- The commit table's gated leaves stand later on this placement than on
  release 1.3's, so paths from the header port into the commit table take
  more hold buffers; the tree's balance of gated branches was not changed.
- Mutants: slice 108 and top 27 survive as equivalent, and top mutants 4,
  13 and 14 are caught only by the RTL-only bench, so the top reads 26 of
  30 at a release (review row G2).
- The top's sign-off in shift mode reads the slice's functional views.
- SRAM figures are estimates (typical-only timing view, 4 mW a macro).
