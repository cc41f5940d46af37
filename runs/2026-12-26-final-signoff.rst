Final layouts: record and release runs of both levels
=====================================================

The final layouts are the flow of 26d35d7, RTL frozen at 2cc050a. Since
838a33c they take the 53% outlines (647a777, 857b66d), the slices' supply
pins in pieces (647a777), the scan order along the tree and the repair of
failing hold ends only (merged at 9f174e4), a 5% slew margin in every
repair (3a010d2), a timer that sees the routed extraction (5e1847d) and
the layer values measured on the routed slice of 3a010d2 (26d35d7).

Two changes came from the runs on the way:

- The hand-off views' check found the slice's timing views 125 ps off flat
  timing at ``gnt_data[29]``: the router's extraction reached the timer
  only by ``write_spef`` and ``read_spef`` or with ``-for_timing``, so the
  views were written without wires (LPN-0014 in every routed stage's log).
  ``extract_routed`` now passes ``-for_timing``. The slow view's
  clock-to-output at ``gnt_data[29]`` went from 227.5 to 322.6 ps.
- The whole run of the top at 857b66d failed electrical on one pin
  (``load_slew21288/A``, 0.3212 ns against 0.32 ns at the slow corner),
  which the flow had met on its own extraction. Every repair now keeps 5%
  of each slew limit in hand.

Runs
----

Sign-off refuses ``--release`` together with ``--record``, so the figures
were recorded first in runs of their own (``--only`` of the checks that
give them, with ``--record``), and the release runs compared with them.
The top's first record run read the slice's partial report, whose run had
no whole verdict, and gave the top's power without the slices (49.0 mW);
its power was recorded again once the slice's whole run stood in
build/signoff/lock_slice (273.76 mW). The slice's release run wrote to a
folder of its own while the top's record run read the slice's report,
and was moved into build/signoff/lock_slice before the top's release run.

Slice, ``signoff run signoff/lock_slice.toml --release``::

  PASS  ir           2 of 2 items passed, 787 s
        note: static, with ideal supplies: VDD over its 144 pin shapes on M5; VSS over its 138 pin shapes on M5
  PASS  mutants      2 of 2 items passed, 1061 s
        note: survivor 108 (control): rtl/lock_row_pipeline.v:231: u_pipeline.read_valid stuck at 1 ...
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS lock_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/lock_coordinator.toml --release`` (63 min
at ``-j 8`` beside other runs)::

  PASS  electrical   13 of 13 items passed, 523 s
  PASS  ir           2 of 2 items passed, 1523 s
  PASS  mutants      2 of 2 items passed, 3417 s
        note: survivor 4 (all): rtl/lock_clock_gate.v:10: ... clk inverted at pin CLK of u_slice3.u_grant_queue.g_entry[12].u_entry_gate.u_icg
        note: survivor 13 (all): rtl/lock_top_registers.v:34: u_top_registers.responses[19] stuck at 0 ...
        note: survivor 14 (all): rtl/lock_row_store.v:59: 'read_row[1:0] == 2'd1' stuck at 1 ...
        note: survivor 27 (all): rtl/lock_lane_queue.v:202: u_ingress.g_lane[1].u_queue.credits_full stuck at 1
  PASS  drc          3 of 3 items passed, 3564 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lock_coordinator: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release sign-off counts the design's own bench alone, so top
mutants 4, 13 and 14, which the RTL-only bench kills, survive there
(26 of 30, against a bar of 85%).

.. list-table::
   :header-rows: 1

   * - figure
     - slice, 838a33c
     - slice, 26d35d7
     - top, 838a33c
     - top, 26d35d7
   * - verdict
     - PASS
     - PASS (release)
     - OPEN (drop)
     - PASS (release)
   * - setup / hold, sign-off (ps)
     - +34.9 / +8.2
     - +45.2 / +9.7
     - +133.5 / +8.5
     - +82.3 / +2.2
   * - setup / hold, flat (ps)
     - 
     - 
     - +26.9 / +4.5
     - +36.6 / +0.5
   * - insertion, SS / TT / FF (ps)
     - 218 / 160 / 130
     - 221 / 165 / 134
     - 443 / 335 / 276
     - 392 / 294 / 242
   * - static drop, VDD / VSS
     - 0.436% / 0.372%
     - 0.433%
     - 4.776% / 1.996%
     - 0.94% / 1.00%
   * - die (um2), utilization
     - 8,485.4, 50.8%
     - 8,143.9, 52.5%
     - 63,761, 68.6%
     - 62,184.6, 67.7%
   * - hold buffers
     - 834
     - 273
     - 4,364
     - 2,456
   * - power (mW)
     - 56.17
     - 56.19
     - 274.1
     - 273.76
   * - mutants, all / control
     - 30/30, 19/20
     - 30/30, 19/20
     - 26/30, 20/20
     - 26/30, 20/20 at release

Flat timing across the hierarchy (``make flat-lock_coordinator``), worst
paths:

- setup, func, slow: +36.6 ps, ``u_slice0/u_wait_queue.candidate0[1]`` to
  ``candidate0[0]``, inside a slice;
- hold, func and shift, fast: +0.5 ps, ``hdr_data[243]`` to
  ``u_header_port.skid_data[243]``. The input budget counts from
  ``u_merge.u_fifth_fifo.store[0][110]``, clocked at 174.3 ps, and the
  header register is clocked at 225.7 ps; three hold buffers carry the
  difference;
- hold, func, slow: +28.1 ps, inside ``u_slice2/u_stats``.

The own scripts on the same build: layer correlation PASS (C within 1.8%,
R within 0.1% on M2 to M5), slack lost from the tree to sign-off PASS
(slice 100%, top 99.0% within 40 ps), targets PASS at both levels
(slice 52.5% within one point of 53%, SLVT 2.7% and 5.0%, channels
10.10 um, aspect 2.55:1), the floorplan and scan check PASS (34 and 35
checks), the chain walk and scan shift PASS (28,811 bits at the top,
0 errors). ``make ir-spread`` on the release run's power report reads 0.944% and 1.000% at the same context SRAMs, and ``make ir-spread-fails`` fails with the grid fed from the west end alone (29.3% and 30.6%). The hand-off views were made from this build (``make handoff``) and ``make handoff-check`` passes: the top's Liberty agrees with flat timing within 1.1 ps at the header inputs and the response outputs at every corner (tolerance 5 ps).

.. image:: img/lock_coordinator.png

.. image:: img/lock_slice_routed.png

The routed top and slice of 26d35d7 (``make routed_picture-LEVEL``, scaled
with ImageMagick); the top's VDD drop map is in the pin pieces' record.

Clean clone
-----------

``make signoff`` from a clean clone at 71cb0a5, empty HOME: exit 0 in
55 min 1 s. Both GDS files equal those above byte for byte; slice SIGNOFF
PASS (28 checks) and top SIGNOFF PASS (29 checks), the lock check having no
lock to compare in the clone. With the RTL-only bench the top's mutant
check caught 29 of 30 (survivor 27), 26 of 30 by the design's own bench.
The own checks gave the figures above. ``make handoff`` in that clone,
pulled to c939944, gave a manifest equal to the committed one.

Not run
-------

The release runs were made in the working build, not in the clean clone.
``make handoff-check`` ran in the working build only.
