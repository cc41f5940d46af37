Correlation of estimates with extraction and sign-off
=====================================================

Commit 89ba9be with the flow of this change, on the routed slice.

Layer R and C
-------------

``scripts/rcx_extract.tcl`` extracts the routed slice with OpenRCX and the
platform's rules, and ``scripts/rc_correlation.py`` fits each layer's
resistance and capacitance per micron over all 6,308 routed nets (with the
via counts as further terms) and compares them with the values that the
flow estimates with before routing, which are the platform's
``set_layer_rc`` values::

  RC M2 FAIL R 46.23 29.74 (+55.5%) C 0.1845 0.2106 (-12.4%)
  RC M3 FAIL R 36.33 31.31 (+16.0%) C 0.1540 0.1688 (-8.8%)
  RC M4 FAIL R 20.31 18.03 (+12.6%) C 0.1894 0.1489 (+27.2%)
  RC M5 FAIL R 19.30 18.99 (+1.6%) C 0.1716 0.1373 (+25.0%)

No layer is within 5% on both figures. The kit set-up may not change the
platform's values, so the flow now sources ``flow/layer_rc.tcl`` after the
platform's script: the fitted values, written by the same script
(``make layer-rc``) and committed with it.

The resistances are the extraction rules' own and came out the same on
every layout. The capacitances depend on how densely each layer is routed,
so the first table, fitted on the layout above, was off on the next one::

  RC M2 FAIL R 29.73 29.73 (+0.0%) C 0.2093 0.2316 (-9.6%)
  RC M3 FAIL R 31.31 31.30 (+0.0%) C 0.1678 0.1767 (-5.0%)
  RC M4 PASS R 18.04 18.04 (+0.0%) C 0.1469 0.1481 (-0.8%)
  RC M5 PASS R 18.98 18.98 (+0.0%) C 0.1381 0.1425 (-3.1%)

A second table, fitted on that layout, held on the one built with it,
which is the slice of the last whole sign-off run::

  RC M2 PASS R 29.73 29.73 (-0.0%) C 0.2316 0.2297 (+0.8%)
  RC M3 PASS R 31.30 31.29 (+0.0%) C 0.1767 0.1782 (-0.8%)
  RC M4 PASS R 18.04 18.04 (+0.0%) C 0.1481 0.1443 (+2.7%)
  RC M5 PASS R 18.98 18.98 (+0.0%) C 0.1425 0.1375 (+3.6%)

.. list-table::
   :header-rows: 1

   * - layer
     - platform C (fF/um)
     - first table
     - second table
     - extracted, last layout
   * - M2
     - 0.1845
     - 0.2093
     - 0.2316
     - 0.2297
   * - M3
     - 0.1540
     - 0.1678
     - 0.1767
     - 0.1782
   * - M4
     - 0.1894
     - 0.1469
     - 0.1481
     - 0.1443
   * - M5
     - 0.1716
     - 0.1381
     - 0.1425
     - 0.1375

The M2 capacitance moved by 10% between the first two layouts, more than
the limit, so the figure is held only while the slice's routing stays
alike; it is measured again on every ``make signoff``. A slice with its
pins moved to the channels (see the top's corridor record) showed it::

  RC M2 FAIL R 29.73 29.72 (+0.0%) C 0.2316 0.2081 (+11.3%)
  RC M4 FAIL R 18.04 18.03 (+0.0%) C 0.1481 0.1586 (-6.6%)

A fit over nets that lie on one layer alone, or over several layouts, is
the next step for a table that holds across floorplans. The top's M6 and M7
keep the platform's values, since the slice has no wire there to fit them
on.

Refits after the side-edge pins
-------------------------------

On the slice with its lane pins on the side edges (580b1cd) the second
table missed by +23.2% on M2, -5.5% on M3 and +7.2% on M5. A third table
was fitted there (4b4619c). The slice built with it and with the scan
chains regrouped by leaf (c6ad493) missed only on M5::

  RC M2 PASS R 29.72 29.75 (-0.1%) C 0.1879 0.1965 (-4.4%)
  RC M5 FAIL R 18.97 18.97 (-0.0%) C 0.1329 0.1418 (-6.3%)

A fourth table, fitted on that layout (7bb5a05), held on the slice built
with it::

  RC M2 PASS R 29.75 29.73 (+0.1%) C 0.1965 0.1918 (+2.4%)
  RC M3 PASS R 31.28 31.29 (-0.0%) C 0.1801 0.1893 (-4.8%)
  RC M4 PASS R 18.04 18.04 (-0.0%) C 0.1537 0.1488 (+3.3%)
  RC M5 PASS R 18.97 18.97 (+0.0%) C 0.1418 0.1368 (+3.7%)

The SRAM supply landings then changed (a8b9304), and the slice built with
them, which is the signed-off one, moved again::

  RC M2 FAIL R 29.75 29.75 (-0.0%) C 0.1965 0.1692 (+16.2%)
  RC M3 PASS R 31.28 31.29 (-0.0%) C 0.1801 0.1741 (+3.5%)
  RC M4 PASS R 18.04 18.04 (-0.0%) C 0.1537 0.1562 (-1.6%)
  RC M5 FAIL R 18.97 18.98 (-0.0%) C 0.1418 0.1347 (+5.3%)

The fit's standard error is under 2% on every layer, so the spread is in
the layouts, not in the fit: the fitted M2 capacitance has been 0.169 to
0.232 fF/um over seven layouts of the same slice, and M5 0.133 to 0.156.
A table fitted on one layout holds only on layouts routed alike. The
target stays open with these figures in signoff/pending.

Fit over halves of the nets
---------------------------

The standard error above comes from the least-squares formula, which
takes the scatter of every net to be alike. It is not: short nets in
dense pin areas couple more per um than long ones. Since 23ca6bb the
script also fits eight random halves of the nets. On the signed-off
slice of a8b9304 (run on 2026-12-26 with the same layout and extraction)::

  RC M2 C over 8 halves 0.1637 to 0.1828 (-3.2% to +8.1% of the whole fit)
  RC M3 C over 8 halves 0.1681 to 0.1810 (-3.4% to +4.0% of the whole fit)
  RC M4 C over 8 halves 0.1520 to 0.1647 (-2.7% to +5.5% of the whole fit)
  RC M5 C over 8 halves 0.1290 to 0.1416 (-4.2% to +5.1% of the whole fit)

So the fit itself moves by about as much as the 5% that the target
allows, and part of the spread between layouts is the fit's. A scratch
fit weighted by each net's length gave values up to 20% away from the
plain fit (M3 0.145 against 0.174 fF/um), which says that a net's
capacitance is not the sum of one value per layer times its length. A
measure of each layer's capacitance from the extracted network itself,
rather than from a fit over nets, is what this target still needs.

Measure from the extracted network
----------------------------------

Since c67f327 the extraction is written with each node's place, and each
node's capacitance (to ground and to other nets) is shared among the
routed segments of its net that touch it, in proportion to their length.
A layer's value is its share over its routed length. Resistance keeps the
fit, which is exact. The measure on three layouts of the slice (the
signed-off one of a8b9304 and two earlier ones kept in scratch folders)
with the old table:

.. list-table::
   :header-rows: 1

   * - layer
     - old table
     - a8b9304
     - earlier layout 1
     - earlier layout 2
   * - M2 C (fF/um)
     - 0.1965
     - 0.2059
     - 0.2151
     - 0.2087
   * - M3 C
     - 0.1801
     - 0.1487
     - 0.1491
     - 0.1488
   * - M4 C
     - 0.1537
     - 0.1482
     - 0.1463
     - 0.1493
   * - M5 C
     - 0.1418
     - 0.1527
     - 0.1552
     - 0.1510

Over random halves of the nets of a8b9304 it moves by at most 1.6%::

  RC M2 C over 8 halves 0.2026 to 0.2088 (-1.6% to +1.4% of the whole)
  RC M3 C over 8 halves 0.1478 to 0.1500 (-0.6% to +0.9% of the whole)
  RC M4 C over 8 halves 0.1471 to 0.1500 (-0.7% to +1.2% of the whole)
  RC M5 C over 8 halves 0.1508 to 0.1549 (-1.3% to +1.4% of the whole)

The old table missed this measure by +21.1% on M3 and -7.1% on M5. The
table now in flow/layer_rc.tcl is the measure on a8b9304 (838a33c), and
the platform's values alone fail it by up to 27.8% (make
correlation-rc-fails).

The slice built with that table (838a33c, layer values record)::

  RC M2 PASS R 29.75 29.75 (+0.0%) C 0.2059 0.2071 (-0.6%)
  RC M3 PASS R 31.29 31.29 (+0.0%) C 0.1487 0.1477 (+0.7%)
  RC M4 PASS R 18.04 18.04 (+0.0%) C 0.1482 0.1489 (-0.5%)
  RC M5 PASS R 18.98 18.97 (+0.0%) C 0.1527 0.1569 (-2.6%)
  RC PASS

and the slack lost after the tree on that slice, and on the top built
on it::

  SLACK 476 of 500 endpoints lost at most 40.0 ps (95.2%); median +9.9 ps, worst +63.2 ps
  SLACK 500 of 500 endpoints lost at most 40.0 ps (100.0%); median -23.0 ps, worst +39.1 ps

Slack lost after the clock tree
-------------------------------

``scripts/slack_correlation.py`` takes the 500 worst setup endpoints of the
clock tree stage (slow corner, estimated wires) and their slack in
sign-off's func SS table::

  SLACK 335 of 500 endpoints lost at most 10.0 ps (67.0%); median +3.7 ps, worst +50.1 ps

.. list-table::
   :header-rows: 1

   * - share of the 500
     - 50%
     - 80%
     - 90%
     - 95%
     - 99%
   * - slack lost (ps)
     - 3.7
     - 15.9
     - 29.6
     - 36.0
     - 39.6

The stage kept 10 ps, which does not cover what routing takes. The largest
losses are on the statistics counters and the grant queue's entries, whose
slack stays over 80 ps. The clock tree stage now keeps 40 ps of setup in
hand at both levels, and the later stages 10 ps. On the next whole run
(second sign-off of the slice, still with the platform's layer values)::

  SLACK 500 of 500 endpoints lost at most 40.0 ps (100.0%); median -15.1 ps, worst +37.8 ps

On the signed-off slice, with the fitted layer values::

  SLACK 499 of 500 endpoints lost at most 40.0 ps (99.8%); median -1.3 ps, worst +41.5 ps


On the slice of a8b9304, signed off with its regrouped chains::

  SLACK 500 of 500 endpoints lost at most 40.0 ps (100.0%); median -9.9 ps, worst +12.0 ps

The top's figure on its own layout is in the top's second sign-off record.
