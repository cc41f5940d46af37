Release 1.2: record and release runs of attempt 15
==================================================

The top of release 1.2 is now attempt 15 of runs/2026-12-27-eco-1.2.rst
on release 1.1's top of 23380e1, with release 1.1's slice. It replaces
attempt 10 (runs/2026-12-26-release-1.2.rst). Its configuration,
``signoff/lock_coordinator_eco.toml``, was run first with ``--record``,
and runs/signoff.csv took its 22 figures (commit 126f86a); the release run
followed on the same build. The ECO was built with ``make eco`` and eight
threads; the build matched a trial build of the same script in another
folder byte for byte (DEF and GDS).

Runs
----

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
   * - lock_coordinator_eco
     - ``--record``
     - SIGNOFF OPEN: 29 checks passed; goals open on nets_rerouted (1,764, at most 800), which signoff/pending lists
   * - lock_coordinator_eco
     - ``--release``
     - SIGNOFF FAIL: 30 checks passed; failed: goals (nets_rerouted, 1,764, at most 800); not applicable: antenna, rebuilt, faults; record 24 of 24 within 2%

The slice's and release 1.1's top's configurations and layouts did not
change with attempt 15; their release runs of 139aa85 stand
(runs/2026-12-26-release-1.2.rst) and were not made again on this build.

Excerpts
--------

The ECO's record run::

    PASS  frozen       4 of 4 items passed, 364 s
    PASS  slack        36 of 36 items passed, 394 s
    PASS  mutants      2 of 2 items passed, 918 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1865 s
    figures: ... cells_added=431 cells_removed=52 cells_resized=26 cells_moved=10 nets_rerouted=1764
             setup_slack_ns=0.137296 hold_slack_ns=0.005017 power_mw=273.61 cell_area_um2=7768.1
    SIGNOFF OPEN lock_coordinator_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The ECO's release run::

    PASS  frozen       4 of 4 items passed, 334 s
    PASS  slack        36 of 36 items passed, 399 s
    PASS  mutants      2 of 2 items passed, 762 s
    PASS  ir           2 of 2 items passed, 1080 s
    PASS  clocks       16 of 16 items passed, 1573 s
    PASS  drc          3 of 3 items passed, 1638 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 1764 (at most 800)
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF FAIL lock_coordinator_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

The release run read signoff/pending as it stood before this record was
written, so its open note quotes attempt 10's figure; the row now gives
attempt 15's.

Own checks on the same build (``make eco-checks``)::

    SLACK 500 of 500 endpoints lost at most 40.0 ps (100.0%); median -16.7 ps, worst +30.1 ps
    FLAT func slow setup worst slack 36.6 ps
    FLAT func fast hold worst slack 6.2 ps
    FLAT shift fast hold worst slack 6.2 ps
    scan shift of lock_coordinator: 9 chains, 28963 bits checked, 0 errors
    SPLICE PASS: 25 spliced scan inputs
    TARGET PASS: lock_coordinator

Worst ends at sign-off: setup +137.3 ps at SS on
``u_top_registers.errors[31]`` (the error counter), hold +5.0 ps at FF on
the write enable of ``u_context_store.u_ctx_ram0`` from the allocator.

Clean clone
-----------

``make signoff`` was started from a clean clone of 886c43f with an empty
HOME. An earlier start in the same folder had lacked the flow's
environment (FLOW_HOME); it was stopped, but a sign-off of the slice that
it had begun went on and wrote into the new clone's
``build/signoff/lock_slice``. The slice's sign-off of ``make signoff``
then ended with SIGNOFF ERROR ("holds files that signoff did not write"),
and the top's sign-off after it failed on levels (no run had judged the
slice's GDS) and record (the slices' power missing: 48.7 mW). The run was
stopped during ``make eco``; the stray folder and ``build/eco`` were
removed, and the steps of ``make signoff`` from the slice's sign-off on were
run by hand in the same clone, in this order:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - builds of the slice and release 1.1's top (in ``make signoff``)
     - both GDS byte for byte with the release build
   * - ``signoff run signoff/lock_slice.toml``
     - SIGNOFF PASS: 28 passed (lock not applicable in a clone), 7 min 57 s
   * - ``make eco``
     - DEF and GDS byte for byte with the release build
   * - ``signoff run signoff/lock_coordinator_eco.toml``
     - SIGNOFF OPEN: 29 passed; open: goals (nets_rerouted), 27 min 45 s
   * - ``signoff run signoff/lock_coordinator.toml``
     - SIGNOFF PASS: 29 passed, 27 min 40 s
   * - own checks of ``make signoff`` (flat, targets, scan shift, hold buffers, port arrivals, drop spread, kit, correlation, instances and every failing case)
     - all passed
   * - ``make eco-checks``
     - all passed; slack kept from release 1.1's tree stage 100%

The lines above stand in for one run; its total time was not measured.
