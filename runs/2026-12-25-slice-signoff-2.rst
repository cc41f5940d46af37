Slice sign-off with port buffers and fitted layer values
========================================================

Commit 89ba9be with the flow of this change. The detailed placement stage
now puts a buffer on every port (``buffer_ports``, and ``insert_buffer`` on
``scan_en``, which case analysis hides from it), and the clock tree stage
keeps 40 ps of setup in hand. Every whole run used ``signoff run
signoff/lock_slice.toml -j 8 --record --out build/signoff/lock_slice_full``,
since another run held the default folder.

The first of them, on the platform's layer values, passed::

  SIGNOFF PASS lock_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow then took the layer values fitted to OpenRCX (see the correlation
record), and the slice was built again from synthesis with ``make
final-lock_slice views-lock_slice``. The route left three markers at the
east column's SRAM pins, which the ECO stage cleared as before. The second
whole run passed too. The flow's files were then tidied (the router's own
commands moved behind ``tools/pnr_hooks.tcl``) and the slice built again
from synthesis: its DEF and GDS came out byte for byte the same
(``0e77cf91...`` and ``1f7ff597...``), and a third whole run on them gave
the same figures. That run is the slice's sign-off::

  PASS  electrical   13 of 13 items passed
  SIGNOFF PASS lock_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off (FAIL)
     - platform layer values (PASS)
     - fitted layer values (PASS)
   * - setup slack, func SS
     - +33.2 ps
     - +36.7 ps
     - +36.9 ps
   * - hold slack, FF, both modes
     - +6.2 ps
     - +5.9 ps
     - +6.4 ps
   * - mean clock arrival SS / TT / FF
     - 204 / 150 / 119 ps
     - 203 / n/a / 118 ps
     - 188 / 138 / 111 ps
   * - clock skew / port skew
     - 20.8 / 12.0 ps
     - 25.3 / 12.7 ps
     - 21.0 / 6.1 ps
   * - clock slew
     - 40.3 ps
     - 40.8 ps
     - 42.9 ps
   * - IR drop (limit 0.5%)
     - 0.437%
     - 0.436%
     - 0.435% (3.05 mV)
   * - power (SRAMs at 4 mW each, an estimate)
     - 56.2 mW
     - 56.2 mW
     - 56.2 mW
   * - cell area
     - 2,639 um2
     - 2,636 um2
     - 2,647 um2
   * - utilization
     - 52.7%
     - 52.7%
     - 52.8%
   * - router markers / drc beyond stock
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - failing checks
     - electrical, record
     - none
     - none

The project's own checks on the signed-off slice:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - insertion delay, func (limit 350 ps)
     - 226.4 ps SS, 167.1 ps TT, 134.7 ps FF
   * - worst setup and hold, func and shift, three corners
     - setup +29.5 ps (func SS), hold +6.7 ps (FF), all positive
   * - SLVT share (at most 25%)
     - 133 of 15,956 cells, 0.8%
   * - utilization (53% within 3 points)
     - 52.8%
   * - layer R and C against OpenRCX (5%)
     - all within 3.6%
   * - setup slack lost after the tree (95% within 40 ps)
     - 499 of 500 (99.8%), median -1.3 ps, worst +41.5 ps

The flat timing above is the slice alone, from its own netlist and SPEF;
the slice's timing against the top's registers is not measured, since the
top has no routed layout. The SDC sets no clock-path slew limit, so the
clock-tree slew is left to sign-off's clocks check (42.9 ps at TT, limit
60).

The routed slice:

.. image:: img/lock_slice_routed.png
