Release 1.1: record and release runs
====================================

The layouts of release 1.1 are the flow of 23380e1, RTL frozen at
2cc050a. The slice's flow changed only in code that the slice does not
take (the header branch, the slices' clock buffers, the ECO's and the
global route stage's repair options are set at the top alone), and its
rebuild gave GDS, DEF and timing views byte for byte those of 26d35d7. The
top's clock tree is that of runs/2026-12-26-port-clocks.rst.

Runs
----

Sign-off refuses ``--release`` together with ``--record``, so the
figures were recorded first in runs of their own and the release runs
compared with them.

- The slice's record run (``--only`` of the checks that give figures)
  gave release 1.0's figures again, and its release run passed.
- The top's record run on 1febb15 gave setup +78.7 ps, hold +4.2 ps and
  273.48 mW, and its timing showed the slack lost from the tree to
  sign-off at 87.0% (see the port clocks record). Its release run was
  stopped.
- On 23380e1 the top's figures were recorded again by a run of the
  checks whose figures the layout moves (size, placement, routing, power,
  slack): setup +134.8 ps, hold +5.0 ps, 273.49 mW, 7,726.2 um2 of cells,
  654,150 um of wire. The figures of the bench, the SDC and the
  exceptions (timed endpoints, exceptions) are those of the 1febb15 run,
  which the layout does not move.

Slice, ``signoff run signoff/lock_slice.toml --release`` (11 min 45 s)::

  PASS  routing      6 of 6 items passed, 291 s
  SIGNOFF PASS lock_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/lock_coordinator.toml --release``::

  PASS  slack        36 of 36 items passed, 472 s
  PASS  power        4 of 4 items passed, 687 s
  PASS  mutants      2 of 2 items passed, 807 s
        note: survivor 27 (all): rtl/lock_lane_queue.v:202: u_ingress.g_lane[1].u_queue.credits_full stuck at 1
  PASS  ir           2 of 2 items passed, 995 s
  PASS  drc          3 of 3 items passed, 1635 s
  PASS  clocks       16 of 16 items passed, 1671 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lock_coordinator: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The run took 28 min at ``-j 8`` with nothing beside it. Its clocks check
reads the header port's registers at most 30.3 ps (SS), 28.0 ps (TT) and
27.1 ps (FF) from the mean, against 58.8 ps; the drop check 0.942% on VDD
and 1.000% on VSS at the east context SRAMs. The mutant check lists the
same four survivors as release 1.0's (4, 13, 14 and 27; three of them
shown above are cut here), 26 of 30 at a release.

.. image:: img/lock_coordinator_1.1.png

.. list-table::
   :header-rows: 1

   * - figure
     - top, 26d35d7 (release 1.0)
     - top, 23380e1 (release 1.1)
   * - verdict
     - PASS (release)
     - PASS (release)
   * - setup / hold, sign-off (ps)
     - +82.3 / +2.2
     - +134.8 / +5.0
   * - setup / hold, flat (ps)
     - +36.6 / +0.5
     - +36.6 / +6.2
   * - insertion at SS / TT / FF, flat (ps)
     - 391.7 / 294.1 / 242.4
     - 399.4 / 308.6 / 258.4
   * - drop VDD / VSS
     - 0.94% / 1.00%
     - 0.94% / 1.00%
   * - power (mW)
     - 273.76
     - 273.49
   * - cell area, sign-off (um2)
     - 7,888.3
     - 7,726.2
   * - hold buffers, all / on functional ports
     - 2,456 / 1,839
     - 709 / 44
   * - slack lost from the tree within 40 ps, 500 worst ends
     - 99.0%
     - 100% (median -22.7 ps, worst +5.5 ps)

Hold buffers by class, ``make hold-buffers-lock_coordinator`` on the
record run's timing of 23380e1 (every buffer is needed in both modes):

.. list-table::
   :header-rows: 1

   * - class
     - 26d35d7
     - 23380e1
   * - scan link between leaf groups
     - 313
     - 197
   * - scan link into or out of a slice
     - 10
     - 2
   * - timestamp inputs ``ts_value``
     - 47
     - 3
   * - other functional inputs and outputs
     - 1,839
     - 44
   * - SRAM inputs
     - 11
     - 6
   * - internal functional paths
     - 236
     - 457
   * - total
     - 2,456
     - 709

The internal paths gain 221 buffers: the header port's registers launch
23 ps earlier into the ingress lane queues and the commit table, whose
registers stand at the mean.

Reproduction
------------

``make signoff`` ran from a clean clone at 54140ff, with an empty HOME,
and exited 0 in 58 min 40 s:

- both GDS files were rebuilt byte for byte equal to those of the release
  runs;
- the slice gave SIGNOFF PASS with 28 checks and the top SIGNOFF PASS with
  29, the lock check having nothing to compare in the clone, and both record
  checks passed against runs/signoff.csv (16 and 20 figures);
- flat timing, the port arrivals, the hold buffer classes (709, 44 on
  functional ports), the targets, the scan walk and shift, the drop
  cross-check, the kit check, both correlations and every failing case
  passed, with the figures of the README.

``make handoff`` and ``make handoff-check`` on the working build of
23380e1 wrote the views listed in handoff/manifest.sha256 and passed
(Liberty within 1.0 ps of flat timing at ``hdr_*`` and ``rsp_*``), and
``make handoff-check-fails`` saw each damaged view fail. In the clean clone,
``make handoff`` (3 min 9 s) then wrote a manifest equal to the committed
one.

CI (``.ci/run``) passed from clean clones with an empty HOME at dd7f061
in 18 min 37 s and at 54140ff in 16 min 53 s, each beside a sign-off run.
The commits after 54140ff change documents only.
