# Lock coordinator

The lock coordinator is the two-phase-locking engine of one pipeline of a database offload switch. It parses lock headers from a 256-bit valid/ready stream, hashes row keys to four lock slices, grants or queues each request, forwards what it does not hold to the host lock server, and returns one response per header to the deparser on a 256-bit stream. It runs at 850 MHz on ASAP7. Each slice is a hard partition, placed four times, with 512 lock rows and 256 waiter entries in six SRAMs. The top holds the ingress, the 512 request contexts in four SRAMs, the merge and the timestamp crossing.

![lock_coordinator](runs/img/lock_coordinator_1.1.png)

The routed top of 23380e1, drawn by `flow/picture.tcl`: ingress at the west end, the four slices, the merge zone with its two stacks of context SRAMs at the east end, and the clock corridor along the south edge.

This repository holds the RTL and its testbenches, the constraints by mode, the team's own Tcl flow from synthesis to GDS and hand-off views, the sign-off configuration, the documents and the run records. The current release is **1.1**, the commit that last changes [doc/release-1.1.rst](doc/release-1.1.rst). Both levels are **signed off**: `signoff run --release` gives SIGNOFF PASS for the slice and for the top on the layouts of release 1.1 (the top of 23380e1; the slice is that of release 1.0, rebuilt byte for byte), and signoff/pending holds no row of a sign-off check. It lists, under the project's own keys, the mutants that still survive, and what remains open is listed under Status. Release 1.0 (550e83f, [doc/release-1.0.rst](doc/release-1.0.rst)) builds from its own checkout with `make signoff`: a clean clone at 71cb0a5, whose flow it shares, rebuilt both of its GDS files byte for byte.

## Targets and results

The figures come from the layouts of release 1.1 (RTL frozen at 2cc050a; the top's flow of 23380e1), judged by the release runs of both levels (`signoff run --release`), whose figures were recorded first in runs of their own (runs/2026-12-26-release-1.1.rst), and by the project's own scripts on the same build. Every SRAM figure rests on the SRAM's typical-only timing view and is an estimate.

| target | required | lock_slice | lock_coordinator |
| --- | --- | --- | --- |
| sign-off (`signoff run --release`) | SIGNOFF PASS | **PASS** (29 checks) | **PASS** (30 checks) |
| setup at SS, 5% OCV, 35 ps uncertainty | slack >= 0 at 1176 ps | +45.2 ps, TNS 0 | +134.8 ps, TNS 0; flat across the hierarchy +36.6 ps (a path inside a slice) |
| hold at FF, 8 ps uncertainty | slack >= 0 | +9.7 ps (func and shift) | +5.0 ps; flat +6.2 ps in func and shift |
| insertion delay | slice <= 350 ps; clk to any sink <= 595 ps | 221 / 165 / 134 ps at SS / TT / FF, func and shift | at most 399 / 309 / 258 ps, flat, at SS / TT / FF, func and shift; `ts_clk` 74 / 53 / 41 ps |
| header input / response output delay | 530 ps / 470 ps from mean clock arrival | (lane budgets of 650 ps and 800 ps kept by the top) | in the SDC; met in the slack check |
| SLVT share | <= 25% of cells | 2.7% | 3.4% |
| slice utilization | 53% (within one point) | 52.5% of a 7,937.7 um2 core | |
| die area (limits' goals) | slice 7,990 to 8,290 um2; top <= 62,200 um2 | 8,143.9 um2 (63.234 x 128.79 um) | 62,184.6 um2 (398.466 x 156.06 um) |
| channels between slices | <= 12 um | | 10.10 um |
| top aspect | about 2.5:1 | | 2.55:1 |
| static IR drop | <= 2% per rail (0.5% slice, 1.5% top) | 0.433% (sign-off) | 0.94% VDD, 1.00% VSS, at the east context SRAMs (sign-off); `make ir-spread` agrees |
| layers | slice M1-M5, top M1-M7, M8-M9 power | M1-M5 (sign-off routing check) | M1-M7 signals, M8-M9 grid (sign-off routing check) |
| router markers after detailed route | 0 | 0 | 0 |
| throughput, same row | >= 1000 slots per 1000 cycles | 1000 | |
| throughput, workload | >= 796 headers per 1000 cycles | | 1000 |
| throughput, peak | >= 1000 headers per 1000 cycles | | 1000 |
| request-to-grant latency | <= 10 cycles without contention | | exactly 10, asserted on every uncontended acquire |
| pre-route R and C against OpenRCX | within 5% per layer | C within 1.8% and R within 0.1% on M2 to M5, measured from the extracted network | |
| slack lost from clock tree to sign-off, 500 worst endpoints | within the stage margin for >= 95% | 100% (40 ps margin) | 100% (40 ps margin) |
| cells at synthesis | estimate 24,000 per slice, 16,000 at the top | 11,813 (GRANT_QUEUE_DEPTH 24) | 36,312 |
| placed instances, without fill | about 112,000 with four slices, and 28 SRAMs | 14,717 | 49,421; 108,289 for the block |

Release 1.1's own targets, at the top (runs/2026-12-26-port-clocks.rst):

| figure | release 1.0 (26d35d7) | target | release 1.1 (23380e1) |
| --- | --- | --- | --- |
| hold buffers on functional ports | 1,839 | at most 150 | 44 |
| hold buffers in all | 2,456 | at most 1,000 | 709 |
| flat hold at FF, func and shift | +0.5 ps | at least +5 ps | +6.2 ps |
| setup at SS, sign-off / flat | +82.3 / +36.6 ps | at least 0 | +134.8 / +36.6 ps |
| header input setup at SS / hold at FF, flat | 163.1 / 0.5 ps | (given) | 202.1 / 8.6 ps |
| header registers against the budgets' reference, flat, FF / SS | +21.1 / +17.4 ps | (the tree's 30 ps skew bound) | -23.2 / -27.7 ps |
| top cell area, sign-off | 7,888.3 um2 | | 7,726.2 um2 |
| top power, sign-off | 273.76 mW | | 273.49 mW |

Hold buffers are counted by `make hold-buffers-lock_coordinator` on sign-off's timing. Mutants: slice 30 of 30 and 19 of 20 in control logic, top 29 of 30 and 20 of 20 with the RTL-only bench (26 of 30 at a release, which counts the design's own bench alone). Coverage: slice 100% of lines and branches, top 99.7% of lines and 99.6% of branches.

## Status

Closed:

- The specification, the interface and the review table, with every finding of the plan's review, of a second reading, of a review of the revised specification, of the protocol models, of the first full pass (F1 to F6) and of the reading of release 1.0 (G1, G4 and G5 fixed; G2 and G3 open).
- Two Murphi models (`make model`), the reference model and self-checking benches at both levels, passing in sign-off's simulator with their three figures.
- Full-size RTL of both levels. **RTL freeze** is declared at 2cc050a, the last change to rtl/. After freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. The outlines were set once more on the frozen netlist, so that the slice meets 53%: they hold from 647a777 (the slice) and 857b66d (the top's width), and are in the specification (RTL freeze).
- The header port's clocking (release 1.1): its registers take a branch of their own from the root buffer, aimed before the mean that the port budgets count from, each slice's clock pin has one buffer so that the slices' registers stand at the top's mean, the ECO pads only failing hold ends, and the global route stage sizes only a few cells at a time. The top's hold buffers went from 2,456 to 709, and flat hold from +0.5 ps to +6.2 ps (runs/2026-12-26-port-clocks.rst).
- The top's static drop: the slice's M5 supply pins come in pieces of 10.8 um, each centred on one of the top's M8 straps of its net, so sign-off's model takes each piece's current in where the top lands on it (runs/2026-12-26-pin-pieces.rst). `make ir-spread` remains as a cross-check.
- Scan: 8 chains per slice, 8 core chains and a timestamp chain at the top, no chain ending on a synchronizer. Chains visit their leaf groups in a walk down the clock tree, and hold repair pads only failing ends (runs/2026-12-26-hold-buffers.rst). The chain walk and the scan shift simulation (`make scan-shift-LEVEL`) pass on both routed levels.
- Both levels routed to GDS with no router marker and no deck marker beyond stock; flat timing, with insertion of both clocks in both modes, every target script and the floorplan check pass. `make signoff` runs the whole chain from a clean checkout and fails where a check fails: from a clean clone at 54140ff with an empty HOME it exited 0 in 58 min 40 s, both levels SIGNOFF PASS (28 and 29 checks, the lock check having nothing to compare in the clone), both GDS files byte for byte those of the release runs, with the figures above, and `make handoff` there gave the committed manifest.
- The layer values and the slack lost from the tree to sign-off meet their bars on the layouts of release 1.1.
- The hand-off views (`make handoff`), their manifest and the integrator's check (`make handoff-check`); the kit set-up check (`make kit-check`); the flow note (doc/flow.rst); the planned size (`make instances`, specification, Planned size).
- CI runs benches, coverage and mutants of both levels, the slice's flow with its equivalence proof and the proof's failing case (`make equivalence-fails`), early sign-off of both levels, the kit check, the floorplan and scan check and the four-state check (16 min 53 s from a clean clone at 54140ff with an empty HOME, beside a sign-off run).

Open:

- Two mutants survive and are listed as equivalent, since they change no port and no register that is used: slice 108 and top 27 (tb/README.rst, Surviving mutants). Top mutants 4, 13 and 14 are killed only by the RTL-only bench, which sign-off does not count at a release, so the top reads 26 of 30 there, one from the bar (review row G2).
- The hand-off Liberty covers the functional mode only, so scan timing at the chip has no model (review row G3).
- Both levels are off the plan's cell estimates (slice 49%, top 2.3 times); the specification records the planned size instead (Planned size).
- The top's floorplan check runs in `make check-floorplan` but not in CI. Lockup latches were not tried; 197 hold buffers sit on scan links between leaf groups.
- Every SRAM figure is an estimate (typical-only timing view, 4 mW a macro).

## Documents

- [doc/specification.rst](doc/specification.rst): the block's specification, with its floorplan, clocking and the derivation of sizes and margins.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and ordering rules, enough to verify from.
- [doc/design_review.rst](doc/design_review.rst): the review findings with their fixes and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/flow.rst](doc/flow.rst): the flow, its stages, settings and own checks, and its two measured results.
- [doc/release-1.1.rst](doc/release-1.1.rst): release 1.1, what changed from 1.0, its figures before and after, and what is open. [doc/release-1.0.rst](doc/release-1.0.rst): release 1.0.
- [tb/README.rst](tb/README.rst): the test plan. [model/README.rst](model/README.rst): the protocol and pipeline models.
- [runs/runs.rst](runs/runs.rst): the table of runs, with a record of each run that decided something.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS signs a level off), and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Every command line of those tools stands in `tools/`. `make model` also needs Debian's `rumur`.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: benches, coverage and mutants of both levels, the slice through global placement with its equivalence proof and early sign-off of both levels, the floorplan and scan check, and the four-state check |
| `make flow` | both levels through detailed placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own scripts |
| `make ir-spread` | the top's static drop with each slice's current taken in along its supply pins, from sign-off's power report (a cross-check of sign-off's figure) |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in build/handoff with their manifest, and the integrator's check of them |
| `make feed-points`, `make feed-points-check` | the top's feed points written into its sign-off configuration from its grid, and the check that they are current |
| `make kit-check`, `make instances`, `make hold-buffers-LEVEL` | the kit set-up against the installed platform; cells and instances of each level; hold buffers by path class |
| `make port-arrivals`, `make flat-LEVEL` | the top's port registers' clock arrival against the port budgets' reference; flat timing and insertion of both clocks in both modes |
| `make equivalence-lock_slice`, `make equivalence-fails` | the placed slice proved equal to the RTL, and the same proof on a copy with one gate changed, which must fail |
| `make model` | the two Murphi models (outside CI) |

CI runs `.ci/run`, which calls `make ci`.
