Both levels from a clean clone, and the second whole sign-off of the top
========================================================================

Commit a8b9304, built from a clean clone with ``make final-LEVEL
views-lock_slice`` and judged by ``signoff run ... -j 8`` at each level,
the slice first. Against the first whole run of the top (580b1cd), the
flow now regroups each scan chain by leaf clock net after the tree, the
layer values are fitted again on the side-pin slice, and the grid's via
stacks and SRAM landings keep to the deck. The RTL is that of 2cc050a.

Results
-------

The slice passes::

  SIGNOFF PASS lock_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... cell_area_um2=2485.6 wire_length_um=1.0055e+05 power_mw=56.164 setup_slack_ns=0.053967 hold_slack_ns=0.007876

(that run was made with ``--record``, which wrote the slice's figures into
runs/signoff.csv). The top fails on its drop alone. The deck is clean, and
the FAIL below comes from the pending row of the deck, which no longer
failed::

  PASS  slack        36 of 36 items passed
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 4.9513 % (at most 1.5), 34.7 mV at u_slice2 (220.242, 88.696)
        fail drop/VSS: 2.162 % (at most 1.5), 15.1 mV at u_context_store.u_ctx_ram2.u_macro (390.172, 141.84)
  PASS  drc          (0 markers beyond stock; "nothing fails under the pending row lock_coordinator:drc")
  PASS  levels       1 of 1 items passed
  OPEN  record       runs/signoff.csv has no row for lock_coordinator
  SIGNOFF FAIL lock_coordinator (not signed off): 27 passed; failed: drc; open: ir, record

The project's own scripts on the same tree all pass: flat timing in both
modes at every corner, the targets, the scan chain walk and shift, the
slack correlation at both levels, and every failing case. The layer
correlation misses (see the correlation record).

.. list-table::
   :header-rows: 1

   * - figure
     - top, 580b1cd
     - top, a8b9304
     - slice, 580b1cd
     - slice, a8b9304
   * - setup slack, func SS
     - +107.3 ps
     - +111.1 ps
     - +53.3 ps
     - +54.0 ps
   * - hold slack, FF
     - +2.2 ps
     - +7.0 ps
     - +5.6 ps
     - +7.9 ps
   * - hold buffers
     - 15,618
     - 4,598
     - 2,742
     - 836
   * - cell area (sign-off)
     - 9,101 um2
     - 8,118 um2
     - 2,618 um2
     - 2,486 um2
   * - routed wire
     - 750 mm
     - 648 mm
     - 98.6 mm
     - 100.6 mm
   * - IR drop VDD / VSS
     - 4.28% / 1.88%
     - 4.95% / 2.16%
     - 0.438%
     - 0.436% / 0.375%
   * - deck markers beyond stock
     - 100,557
     - 0
     - 0
     - 0

Flat timing
-----------

``make flat-lock_coordinator`` reads both netlists and each slice's
parasitics under its instance path::

  FLAT func slow setup worst slack 47.0 ps
  FLAT func slow insertion 465.2 ps at u_slice2/u_wait_queue.free_map1[33]$_SDFFE_PP1P_/CLK, limit 595
  FLAT func typical insertion 353.6 ps at u_slice2/u_wait_queue.free_map1[33]$_SDFFE_PP1P_/CLK, limit 595
  FLAT func fast hold worst slack 7.3 ps
  FLAT func fast insertion 290.3 ps at u_slice2/u_wait_queue.free_map1[33]$_SDFFE_PP1P_/CLK, limit 595
  FLAT shift fast hold worst slack 7.3 ps

The worst setup path is inside a slice
(``u_slice2/u_wait_queue.candidate0[0]`` to itself), the worst hold path
a scan link inside a slice (``u_slice0/u_grant_queue.g_entry[12].entry[33]``
to ``entry[28]``, 7.8 ps), and the worst top-level hold path the timestamp
input (``ts_value[10]`` to ``u_timestamp.held_data[10]``). The slice's own
insertion is 218.3, 160.3 and 128.7 ps at SS, TT and FF, against 350.

Scan
----

The chain walk finds every scan flop on one chain: slice chains of 521 or
522 flops, top core chains of 3,515 or 3,520 and the timestamp chain of
66, with 28,201 scan flops and 10 synchronizer flops at the top. The shift
checks 4,696 bits at the slice and 28,811 at the top with no error.
Regrouping the chains by leaf did not change any chain's flops.

Drop
----

The drop got worse with the stacks that the deck accepts: eight rows of
cuts a layer instead of up to 24. Sign-off counts each slice as one load,
injected at the middle of each of its twelve M5 supply pins, about 7 mA a
pin. The currents that sign-off writes show it: each pin carries 3.5 mA
each way from the slice's mid-height along 0.216 um of M5 (2.1 ohm/um) to
the nearest stacks up to M8. On VDD those are 1.9 and 2.2 um away, on VSS
0.25 um, which is why VDD reads three times the drop of VSS at the slices.

A run of the drop alone on the 580b1cd layout with feed points on every
M9 strap every 6 um, an upper bound for any bump plan, still read 2.59%
(18.2 mV) on VDD at the slices and 1.03% on VSS. So the feed points alone
cannot bring the slices under 1.5%. A stack of 24 cuts a layer costs
1.2 ohm, 8 mV at 7 mA, before any metal. The M6 landing may be at most
0.64 um across, and the 0.216 um pins take three columns of cuts, so the
stack cannot grow. The VSS figure of the top is set by the context SRAMs
at the east edge, 30 um beyond the last VSS bump column.

Not run
-------

The top's figures were not recorded in runs/signoff.csv by this run. A
second whole run of the top with ``--record`` follows, with the deck's
pending row removed.

make signoff from a clean clone
-------------------------------

After the top's figures were recorded (df15db9, whose flow inputs are
those of a8b9304), ``make signoff`` ran once from a clean clone in 50 min.
Both GDS files came out byte for byte the same as those above, and both
record checks passed against runs/signoff.csv::

  PASS  record       16 of 16 items passed
  SIGNOFF PASS lock_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  SIGNOFF OPEN lock_coordinator (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in that clone's folder, and passed
in the runs above. Flat timing, the targets, the scan walk and shift and
every failing case passed. The layer correlation failed (M2 +16.2%, M5
+5.3%), and make then stopped before the slack correlations on the same
line, which were run by hand on that tree (slice 100%, top 96.0% within
40 ps). The target now runs those scripts with -k (c0496ee).
