Slice sign-off, first whole runs
================================

Commit 89ba9be with the flow of this change, ``signoff run
signoff/lock_slice.toml -j 8`` on the routed slice after the ECO.

The first whole run was stopped after a minute. Every check that reads the
routed netlist in Yosys failed on one name::

  ERROR rtl          0 of 1 items passed, 5 s
        error run: yosys exited with 1: .../layout/final.v:77750: ERROR: Cannot add cell
        `\u_row_store_u_row_ram0_u_macro_clock' because a signal with the same name was already created

The SRAM clock buffers had the names of the nets that they drive. The
buffers now end in ``_buffer``; the routed database was renamed in place
and streamed again, and the run was started anew.

The second whole run took 9.5 minutes::

  FAIL  electrical   12 of 13 items passed, 120 s
        fail port_buffers: 5 ports meet logic with no buffer or pad between: gnt_credit, req_data[18],
        req_data[2], req_data[8], req_valid
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for lock_slice: run once with --record, and commit it
  SIGNOFF FAIL lock_slice (not signed off): 27 passed; failed: electrical, record

Timing, clocks, DRC, LVS, routing, power, drop, equivalence, gate-level
simulation, bench, coverage and mutants passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +33.2 ps
   * - hold slack, func FF
     - +6.2 ps
   * - mean clock arrival, SS / TT / FF
     - 204 / 150 / 119 ps
   * - clock skew at port registers
     - 20.8 ps
   * - clock slew
     - 40.3 ps
   * - IR drop
     - 0.437% (3.06 mV), limit 0.5%
   * - power
     - 56.2 mW, 52.3 mW of it the six SRAMs at 4 mW each (estimate: typical-only SRAM model)
   * - utilization
     - 52.7%
   * - DRC markers beyond stock
     - 0
   * - router markers
     - 0
   * - wire
     - 100,310 um

Fixes for the next run: ``buffer_ports`` at the start of the detailed
placement stage for both levels, and ``insert_buffer`` on ``scan_en`` and
``test_mode``, which case analysis hides from ``buffer_ports``. The record
check needs a run with ``--record``, whose row is committed with the next
sign-off.

The slack on the 500 worst endpoints of the clock tree stage was compared
with this run's (see the correlation record): 67% of them lost at most the
stage's 10 ps.
