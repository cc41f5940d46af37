Release 1.2: record and release runs
====================================

The top of release 1.2 is the ECO of runs/2026-12-26-eco-1.2.rst (attempt
10) on release 1.1's top of 23380e1, with release 1.1's slice. Its
configuration, ``signoff/lock_coordinator_eco.toml``, was run first with
``--record``, and runs/signoff.csv took its 22 figures (commit 139aa85).
The release runs of all three configurations followed on this commit's
sources, each with its own folder. Attempt 15 of runs/2026-12-27-eco-1.2.rst
replaced attempt 10 as the top of release 1.2 (runs/2026-12-27-release-1.2.rst).

Runs
----

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
   * - lock_coordinator_eco
     - ``--record``
     - SIGNOFF FAIL: 29 checks passed, goals failed on nets_rerouted (1,577, at most 800)
   * - lock_coordinator_eco
     - ``--release``
     - SIGNOFF FAIL: 30 checks passed; failed: goals (nets_rerouted, 1,577, at most 800); not applicable: antenna, rebuilt, faults; record 24 of 24 within 2%
   * - lock_slice
     - ``--release --out build/signoff/lock_slice_rel12``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - lock_coordinator (release 1.1)
     - ``--release --out build/signoff/lock_coordinator_rel12``
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpts
--------

The ECO's record run::

    PASS  frozen       4 of 4 items passed, 371 s
    PASS  slack        36 of 36 items passed, 430 s
    PASS  mutants      2 of 2 items passed, 944 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1803 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 1577 (at most 800)
    figures: ... setup_slack_ns=0.072995 hold_slack_ns=0.004857 ... power_mw=273.59 cell_area_um2=7754.6
    SIGNOFF FAIL lock_coordinator_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record

The ECO's release run::

    PASS  frozen       4 of 4 items passed, 457 s
    PASS  slack        36 of 36 items passed, 724 s
    PASS  mutants      2 of 2 items passed, 1375 s
    PASS  ir           2 of 2 items passed, 1476 s
    PASS  drc          3 of 3 items passed, 2631 s
    PASS  clocks       16 of 16 items passed, 2659 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 1577 (at most 800)
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF FAIL lock_coordinator_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

Its figures: setup +73.0 ps at SS (into ``u_ingress.fifth_word[67]``, the
read of the new register), hold +4.9 ps at FF (a lane queue's scan link),
shift setup +761.2 ps at SS, 273.59 mW, drop 0.94% on VDD and 1.00% on VSS
at the east context SRAMs, mean arrival of ``clk`` at the registers
321.5 / 239.2 / 193.3 ps at SS / TT / FF. The mutant check counts 26 of 30
at a release, with survivors 4, 13, 14 and 27, as in release 1.1.

The first release run of the ECO's configuration was killed by the kernel
for want of memory while a release run of release 1.1's top and the
clean-clone ``make signoff`` ran beside it; it was run again alone beside
the clean clone.

Reproduction
------------

``make signoff`` ran from a clean clone at 139aa85 with an empty HOME, in
128 min 30 s, beside the ECO's release run:

- all three GDS files (the slice, release 1.1's top and release 1.2's top)
  came out byte for byte equal to those of the release runs;
- the slice and release 1.1's top gave SIGNOFF PASS (28 and 29 checks; the
  lock check has nothing to compare in a clone), and the ECO's configuration
  29 checks passed and goals failed on nets_rerouted;
- every own check passed, ``make eco-checks`` among them (flat timing,
  chain walk and shift of 28,963 bits, hold buffers, port clocks, targets,
  the spliced links), but ``make eco-correlation-slack`` at 56.6%;
- make exited 2.

The ECO's row in signoff/pending had the key ``goals:nets_rerouted`` at
139aa85, which sign-off takes as the project's own key, so the miss read
SIGNOFF FAIL there rather than SIGNOFF OPEN. The row now has the key
``lock_coordinator_eco:goals:nets_rerouted``. The clean clone was not run
again after that change.

``make handoff`` wrote the views of release 1.2 (the ECO's top and the
slice, in both modes) and the manifest, whose slice lines did not change;
``make handoff-check`` and ``make handoff-check-fails`` passed. CI passed at
4b2bd1e in 13 min 41 s and at ebba94b in 21 min 54 s (beside two sign-off
runs), from clean clones with an empty HOME.
