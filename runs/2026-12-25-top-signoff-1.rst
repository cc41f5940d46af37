First whole sign-off of the top
===============================

The routed top and slice of the 580b1cd flow (slice lane pins on the side
edges), judged by ``signoff run signoff/lock_coordinator.toml`` with the
slice's own whole run (PASS) in place. The run took 34 min 42 s. Every
check of the top that the pending list held open passed, apart from the
drop, the deck and the record::

  OPEN  ir           0 of 2 items passed, 1329 s
        fail drop/VDD: 4.278 % (at most 1.5), 29.9 mV at u_slice2 (220.242, 88.696)
        fail drop/VSS: 1.8781 % (at most 1.5), 13.1 mV at u_context_store.u_ctx_ram2.u_macro (390.172, 141.84)
  OPEN  drc          3 of 6 items passed, 2018 s
        fail rule/M4.W.3: 246 of 'M4 vertical width may not be an even integer multiple of its minimum width'
        fail rule/M6.W.2: 921 of 'Max. vertical width of M6 : 640nm'
        fail rule/V6.S.1-2-3: 99390 of 'Min. spacing between V6 : 45nm'
  OPEN  record       0 of 1 items passed
  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  figures: ... cell_area_um2=9101.1 wire_length_um=7.496e+05 power_mw=274.21 setup_slack_ns=0.10727 hold_slack_ns=0.002228 ...

Bench, coverage, mutants, gate-level simulation (synthesized and final),
equivalence, the RTL proof, structure, crossings, placement, macros, grid,
routing, power, LVS (traced to pins), corners, parasitics, clocks, SDC,
constrained endpoints, exceptions and levels all passed.

Drop
----

The 2% per rail was split as 0.5% in a slice and 1.5% at the top. The
slice alone drops 0.44%, but at the top the drop lies at the slices
themselves: all four read 28.7 to 29.9 mV on VDD and 9.1 to 11.1 mV on VSS,
against at most 2.2 mV in the ingress zone and the channels and 7.9 mV in
the merge zone. Sign-off counts each slice as one load of 56.15 mW (80 mA)
at the slice. The feed points repeat every 40 um for each net, VDD from
20 um and VSS from 40 um, so every slice has one column of VDD bumps over
its middle and two columns of VSS bumps. The worst VSS point is the
east column of context SRAMs, 25 um east of the last VSS column.

Deck
----

The three rules come from the top's grid and are outside the slice's own
windows:

- V6.S.1-2-3: the via stacks from the slices' M5 pins and the zones' M5
  straps up to M8 have V6 cuts at a 66 nm pitch, 34 nm apart. The deck
  wants 45 nm.
- M6.W.2: the same stacks leave an M6 landing of 0.19 x 1.57 um at each
  crossing with an M8 strap, and M6 may be at most 0.64 um wide across
  its direction.
- M4.W.3: the M4 landings, 0.096 um high, of the stacks from the SRAMs'
  M4 supply pins to M5, inside the slices (7.2 to 7.6 um and 61.2 um from
  the slice's west edge) and at the context SRAMs.

The slice's own run read 36 of its 98 windows and found no M4.W.3, so its
SRAM stacks carry the same fault in windows that run did not read.

Next
----

The top's grid is revised for the deck (wider cut pitch, shorter M6
landings) and for the drop (feed points placed on the slice pitch), and
the M4 landings of the SRAM stacks are changed at both levels. The top is
then built and judged again.
