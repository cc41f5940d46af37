Measured layer values, and the third whole sign-off of both levels
==================================================================

Commit 838a33c, built from a clean clone with ``make final-lock_slice
views-lock_slice`` and ``make final-lock_coordinator``, and judged by
``signoff run ... -j 8 --record`` at each level, the slice first, which
renewed runs/signoff.csv. Against a8b9304 only the flow's layer values
changed (flow/layer_rc.tcl); the RTL is that of 2cc050a and the bump plan
that of 5e85d21.

Cause and fix
-------------

The layer correlation fitted each layer's capacitance over nets. That fit
moved by up to 8% on M2 over random halves of one slice's nets and by up
to 15% between layouts, so a table fitted on one layout missed on the
next. The correlation now measures each layer's capacitance from the
extracted network itself (correlation record, "Measure from the extracted
network"), which agrees within 4.5% over three earlier layouts, and the
table is that measure on the slice of a8b9304. Against the old table, M3
capacitance fell by 17% and M5 rose by 8%.

Results
-------

The slice built with the new table passes the correlation and its whole
sign-off::

  RC M2 PASS R 29.75 29.75 (+0.0%) C 0.2059 0.2071 (-0.6%)
  RC M3 PASS R 31.29 31.29 (+0.0%) C 0.1487 0.1477 (+0.7%)
  RC M4 PASS R 18.04 18.04 (+0.0%) C 0.1482 0.1489 (-0.5%)
  RC M5 PASS R 18.98 18.97 (+0.0%) C 0.1527 0.1569 (-2.6%)
  RC PASS

  SIGNOFF PASS lock_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top fails on sign-off's drop check alone, which stays open under its
``tool:`` row, and the own drop analysis passes::

  OPEN  ir           0 of 2 items passed, 1262 s
        fail drop/VDD: 4.7761 % (at most 1.5), 33.4 mV at u_slice1 (146.91, 88.696)
        fail drop/VSS: 1.9963 % (at most 1.5), 14 mV at u_slice0 (73.17, 88.693)
  PASS  drc          3 of 3 items passed, 2837 s
  SIGNOFF OPEN lock_coordinator (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

  IR VDD: PASS 1.337% (at most 1.5), 9.4 mV at u_context_store.u_ctx_ram2.u_macro (390.1720, 142.2240)
  IR VSS: PASS 1.295% (at most 1.5), 9.1 mV at u_context_store.u_ctx_ram2.u_macro (390.1720, 141.8400)

(lock and record had nothing to compare in the clone; record then wrote
the figures.) The project's own scripts ran on the same tree, with every
failing case: flat timing in both modes at every corner, the targets, the
scan chain walk and shift (4,696 and 28,811 bits), the drop analysis, and
both correlations. All pass.

.. list-table::
   :header-rows: 1

   * - figure
     - slice, a8b9304
     - slice, 838a33c
     - top, a8b9304
     - top, 838a33c
   * - sign-off verdict
     - PASS
     - PASS
     - OPEN (drop)
     - OPEN (drop)
   * - setup slack, func SS (sign-off)
     - +54.0 ps
     - +34.9 ps
     - +111.1 ps
     - +133.5 ps
   * - hold slack, FF (sign-off)
     - +7.9 ps
     - +8.2 ps
     - +7.0 ps
     - +8.5 ps
   * - flat setup / hold
     - 
     - 
     - +47.0 / +7.3 ps
     - +26.9 / +4.5 ps
   * - insertion SS / TT / FF (flat at the top)
     - 218 / 160 / 129 ps
     - 218 / 160 / 130 ps
     - 465 / 354 / 290 ps
     - 443 / 335 / 276 ps
   * - drop VDD / VSS, sign-off
     - 0.436% / 0.375%
     - 0.436% / 0.372%
     - 4.776% / 1.996%
     - 4.776% / 1.996%
   * - drop VDD / VSS, make ir-spread
     - 
     - 
     - 1.338% / 1.294%
     - 1.337% / 1.295%
   * - SLVT share
     - 1.6%
     - 1.8%
     - 6.1%
     - 7.0%
   * - utilization
     - 50.9%
     - 50.8%
     - 
     - 
   * - hold buffers
     - 836
     - 834
     - 4,598
     - 4,364
   * - routed wire
     - 100.5 mm
     - 100.7 mm
     - 648.0 mm
     - 626.8 mm
   * - cells at synthesis
     - 11,813
     - 11,813
     - 36,224
     - 36,240
   * - slack lost after the tree, within 40 ps
     - 100%
     - 95.2%
     - 96.0%
     - 100%
   * - layer correlation (new measure)
     - M3 +21.1%, M5 -7.1%
     - within 2.6%
     - 
     - 

The new table estimates M3 wires as lighter and M5 as heavier than the
old one. The slice came out of the flow with less setup in hand (+34.9 ps
at sign-off against +54.0 ps), and the slack that its 500 worst endpoints
lost after the clock tree rose to a median of +9.9 ps, with 476 of 500
within the 40 ps margin (95.2%, at the 95% bar). The worst loss is
63.2 ps. The top gained setup (+133.5 ps) and lost less. The top's
synthesis reads the slice's timing views, so its cell count moved by 16.

Clean run
---------

The clone above ran the steps of ``make signoff`` one by one, to record
the figures. A whole ``make signoff`` from another clean clone at
d05de69, which holds the renewed runs/signoff.csv, rebuilt both GDS files
byte for byte, passed the record check at both levels (slice SIGNOFF PASS
with 28 checks, top SIGNOFF OPEN with 28 passing and the drop open), ran
every own script and failing case with the figures above, and exited 0 in
56 minutes. The top's drop figures of a8b9304 in the table are those of
the bump plan of 5e85d21 (top drop record).
