# Lock coordinator

The lock coordinator is the two-phase-locking engine of one pipeline of a database offload switch. It parses lock headers from a 256-bit valid/ready stream, hashes row keys to four lock slices, grants or queues each request, forwards what it does not hold to the host lock server, and returns one response per header to the deparser on a 256-bit stream. It runs at 850 MHz on ASAP7. Each slice is a hard partition, placed four times, with 512 lock rows and 256 waiter entries in six SRAMs. The top holds the ingress, the 512 request contexts in four SRAMs, the merge and the timestamp crossing.

![lock_coordinator](runs/img/lock_coordinator_1.2.png)

The routed top of release 1.2, drawn by `flow/picture.tcl` (`make eco-picture`): ingress at the west end, the four slices, the merge zone with its two stacks of context SRAMs at the east end, and the clock corridor along the south edge.

This repository holds the RTL and its testbenches, the constraints by mode, the team's own Tcl flow from synthesis to GDS and hand-off views, the ECO scripts, the sign-off configurations, the documents and the run records. The current release is **1.2**, the commit that last changes [doc/release-1.2.rst](doc/release-1.2.rst). It is revision 2 of the block, which adds the CONTEXT_RESERVE register (doc/interface.rst, Revisions), made as an ECO on release 1.1's routed top (`eco/`, `make eco`); the slice is release 1.1's. The slice is **signed off** (`signoff run --release` gives SIGNOFF PASS on the sources of 139aa85, which later commits leave unchanged for the slice). Release 1.2's top is **not signed off**: its release run (`signoff/lock_coordinator_eco.toml`) passes 30 checks and fails one, the ECO's own goal on nets routed again (1,764 against at most 800), which stands in signoff/pending with its cause and attempts. Release 1.1's top, the ECO's start, still gives SIGNOFF PASS (30 checks) on the sources of 139aa85, likewise unchanged for it.

Release 1.1 ([doc/release-1.1.rst](doc/release-1.1.rst)) is the ECO's start and builds from this same checkout: its RTL frozen at 2cc050a, its top built by the flow of 23380e1, its slice that of release 1.0 rebuilt byte for byte, and the locked testbench of release 1.0. Release 1.0 (550e83f, [doc/release-1.0.rst](doc/release-1.0.rst)) builds from its own checkout.

## Targets and results

The slice's figures come from release 1.1's slice, judged by its release run on the sources of 139aa85. The top's figures come from release 1.2's layout (attempt 15 of runs/2026-12-27-eco-1.2.rst on release 1.1's top of 23380e1, built by the scripts of 126f86a), judged by the release run of its configuration `signoff/lock_coordinator_eco.toml`, whose figures were recorded first in a run of its own (runs/2026-12-27-release-1.2.rst), and by the project's own scripts on the same build (`make eco-checks`). Every SRAM figure rests on the SRAM's typical-only timing view and is an estimate.

| target | required | lock_slice | lock_coordinator (release 1.2) |
| --- | --- | --- | --- |
| sign-off (`signoff run --release`) | SIGNOFF PASS | **PASS** (29 checks) | **FAIL** on the ECO's goal nets_rerouted alone (30 checks passed); release 1.1's top **PASS** (30 checks) |
| setup at SS, 5% OCV, 35 ps uncertainty | slack >= 0 at 1176 ps | +45.2 ps, TNS 0 | +137.3 ps, TNS 0; flat across the hierarchy +36.6 ps (a path inside a slice) |
| hold at FF, 8 ps uncertainty | slack >= 0 | +9.7 ps (func and shift) | +5.0 ps; flat +6.2 ps in func and shift |
| insertion delay | slice <= 350 ps; clk to any sink <= 595 ps | 221 / 165 / 134 ps at SS / TT / FF, func and shift | at most 402 / 311 / 259 ps, flat, at SS / TT / FF, func and shift; `ts_clk` 74 / 53 / 41 ps |
| header input / response output delay | 530 ps / 470 ps from mean clock arrival | (lane budgets of 650 ps and 800 ps kept by the top) | in the SDC; met in the slack check |
| SLVT share | <= 25% of cells | 2.7% | 3.9% |
| slice utilization | 53% (within one point) | 52.5% of a 7,937.7 um2 core | |
| die area (limits' goals) | slice 7,990 to 8,290 um2; top <= 62,200 um2 | 8,143.9 um2 (63.234 x 128.79 um) | 62,184.6 um2 (398.466 x 156.06 um) |
| channels between slices | <= 12 um | | 10.10 um |
| top aspect | about 2.5:1 | | 2.55:1 |
| static IR drop | <= 2% per rail (0.5% slice, 1.5% top) | 0.433% (sign-off) | 0.94% VDD, 1.00% VSS, at the east context SRAMs (sign-off) |
| layers | slice M1-M5, top M1-M7, M8-M9 power | M1-M5 (sign-off routing check) | M1-M7 signals, M8-M9 grid (sign-off routing check) |
| router markers after detailed route | 0 | 0 | 0 |
| throughput, same row | >= 1000 slots per 1000 cycles | 1000 | |
| throughput, workload | >= 796 headers per 1000 cycles | | 1000 |
| throughput, peak | >= 1000 headers per 1000 cycles | | 1000 |
| request-to-grant latency | <= 10 cycles without contention | | exactly 10, asserted on every uncontended acquire |
| pre-route R and C against OpenRCX | within 5% per layer | C within 1.8% and R within 0.1% on M2 to M5, measured from the extracted network | |
| slack lost from clock tree to sign-off, 500 worst endpoints | within the stage margin for >= 95% | 100% (40 ps margin) | 100% (40 ps margin, against release 1.1's tree stage; median -16.7 ps, worst +30.1 ps) |
| cells at synthesis | estimate 24,000 per slice, 16,000 at the top | 11,813 (GRANT_QUEUE_DEPTH 24) | 36,441 |
| placed instances, without fill | about 112,000 with four slices, and 28 SRAMs | 14,717 | 49,800; 108,668 for the block |

Release 1.2's ECO against its own goals, from sign-off's frozen check against release 1.1's final DEF (runs/2026-12-27-eco-1.2.rst):

| figure | ECO goal | release 1.2 |
| --- | --- | --- |
| cells added / removed | at most 600 / 400 | 431 / 52 |
| cells resized / moved | at most 50 / 25 | 26 / 10 |
| nets routed again | at most 800 | 1,764 (missed) |
| ports, pin shapes, pin order, outline | unchanged | unchanged (frozen check) |

Release 1.1's figures at the top, which the ECO started from: setup +134.8 ps (sign-off) and +36.6 ps (flat), hold +5.0 ps and +6.2 ps, 273.49 mW, 7,726.2 um2 of cells, drop 0.94% and 1.00%, 709 hold buffers of which 44 on functional ports (711 and 44 on release 1.2). Hold buffers are counted by `make eco-hold-buffers` on sign-off's timing. Mutants of release 1.2's patched RTL: top 29 of 30 and 20 of 20 in control logic with the RTL-only bench, 26 of 30 at a release, which counts the design's own bench alone; slice 30 of 30 and 19 of 20. Coverage: slice 100% of lines and branches, top 99.7% of lines and 99.6% of branches.

## Status

Closed:

- Revision 2 (release 1.2): the CONTEXT_RESERVE register, specified first (interface, Revisions; specification, Context reserve), reviewed (review table, H1 to H4), tested by a patched testbench whose new checks each fail on release 1.1's RTL (`make eco-bench-fails`), and built as an ECO on release 1.1's routed top that keeps its ports, pins, pin order and outline. The ECO's layout passes sign-off's every check but its own goal on nets routed again (below), and every own check of release 1.1 (`make eco-checks`).
- The slack kept from release 1.1's tree stage to the ECO's sign-off: all 500 of the worst ends within the 40 ps margin (`make eco-correlation-slack`), after a second repair that changes only the ECO's own cells (56.6% on the first layout of release 1.2, attempt 10). Sign-off's setup slack at the top is +137.3 ps, against +134.8 ps on release 1.1.
- Shift-mode timing views of both levels in the hand-off, checked against flat timing in shift mode (review row G3).
- The specification, the interface and the review table, with every finding of the plan's review, of a second reading, of a review of the revised specification, of the protocol models, of the first full pass (F1 to F6), of the reading of release 1.0 (G1, G3, G4 and G5 fixed; G2 open) and of the review of revision 2.
- Two Murphi models (`make model`), the reference model and self-checking benches at both levels, passing in sign-off's simulator with their three figures.
- Full-size RTL of both levels. **RTL freeze** is declared at 2cc050a, the last change to rtl/; revision 2 is a patch of it in `eco/rtl.patch`, whose reason is the change request and whose review stands in the review table.
- Release 1.1: the header port's clocking, the top's static drop, scan with chains walked down the clock tree, both levels routed to GDS, layer values and slack correlation, the hand-off views, the kit check and the flow note, as its release note gives them.
- CI runs benches, coverage and mutants of both levels and of release 1.2's patched top, side by side, the patched bench's failing cases on release 1.1's RTL, the slice's flow with its equivalence proof and its failing case, early sign-off of both levels, the kit check, the floorplan and scan check and the four-state check (14 min 45 s from a clean clone at c7634de with an empty HOME; 18 min 32 s at 886c43f beside a `make signoff` run).

Open:

- The ECO's own goal on nets routed again is missed: 1,764 against at most 800, which was set from the first patch's trial update before the patch grew to meet timing and counted no neighbouring wire that the router moves. Fifteen attempts are recorded; routing the changed nets among release 1.1's held wires still moved 843 to 883 nets, since the new cells stand under release 1.1's M2 wires, and lost 70 ps of setup. It stands in signoff/pending, so the top's release run cannot say SIGNOFF PASS (runs/2026-12-26-eco-1.2.rst, runs/2026-12-27-eco-1.2.rst).
- `make signoff` runs release 1.1, the ECO and all sign-offs and own checks from a clean checkout. Its ECO sign-off ends OPEN on the missed goal, which `signoff run` counts as exit 0; only the release run fails on it. From a clean clone of 886c43f with an empty HOME, `make signoff` rebuilt all three GDS files byte for byte (the slice, release 1.1's top and attempt 15's top). The run was disturbed: an earlier start in the same folder, without the flow's environment, left a sign-off of the slice writing into the clone's sign-off folder. The slice's sign-off in `make signoff` then refused that folder, and the top's sign-off failed on levels and record for want of it. So the run was stopped at the ECO, the stray folder removed, and the remaining steps of `make signoff` run by hand in the same clone. Results: slice SIGNOFF PASS (28 checks); release 1.1's top SIGNOFF PASS (29 checks); the ECO SIGNOFF OPEN (29 checks passed, goals open); every own check of release 1.1 and of the ECO passed, `make eco-correlation-slack` at 100% among them. No single uninterrupted run, and so no total time, stands for this commit.
- Two mutants survive and are listed as equivalent, since they change no port and no register that is used: slice 108 and top 27 (tb/README.rst, Surviving mutants). Top mutants 4, 13 and 14 are killed only by the RTL-only bench, which sign-off does not count at a release, so the top reads 26 of 30 there, one from the bar (review row G2).
- The top's sign-off in shift mode reads the slice's functional views, so the slice's scan pins are timed at the top by flat timing alone.
- Both levels are off the plan's cell estimates (slice 49%, top 2.3 times); the specification records the planned size instead (Planned size).
- The top's floorplan check runs in `make check-floorplan` but not in CI. Lockup latches were not tried; 197 hold buffers sit on scan links between leaf groups.
- Every SRAM figure is an estimate (typical-only timing view, 4 mW a macro).

## Documents

- [doc/specification.rst](doc/specification.rst): the block's specification, with its floorplan, clocking and the derivation of sizes and margins.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and ordering rules, enough to verify from.
- [doc/design_review.rst](doc/design_review.rst): the review findings with their fixes and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/flow.rst](doc/flow.rst): the flow, its stages, settings and own checks, and its two measured results.
- [doc/release-1.2.rst](doc/release-1.2.rst): release 1.2, the ECO of revision 2, its figures before and after, and what is open. [doc/release-1.1.rst](doc/release-1.1.rst) and [doc/release-1.0.rst](doc/release-1.0.rst): the earlier releases.
- [tb/README.rst](tb/README.rst): the test plan. [model/README.rst](model/README.rst): the protocol and pipeline models.
- [runs/runs.rst](runs/runs.rst): the table of runs, with a record of each run that decided something.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS signs a level off), and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Every command line of those tools stands in `tools/`. `make model` also needs Debian's `rumur`.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: benches, coverage and mutants of both levels and of release 1.2's patched top, the patched bench's checks failing on release 1.1's RTL, the slice through global placement with its equivalence proof and early sign-off of both levels, the floorplan and scan check, and the four-state check |
| `make flow` | both levels through detailed placement |
| `make signoff` | every level of release 1.1 from a clean checkout to GDS, then the ECO of release 1.2, `signoff` on all three and the project's own scripts |
| `make eco-sources`, `make eco`, `make eco-checks` | release 1.2's patched RTL and bench in build/eco/src; the ECO on release 1.1's top in build/eco; the project's own checks on the ECO's layout |
| `make eco-bench-fails`, `make eco-splice` | the patched bench's new checks on release 1.1's RTL, each of which must fail; the spliced scan links' shift hold at FF |
| `make ir-spread` | the top's static drop with each slice's current taken in along its supply pins, from sign-off's power report (a cross-check of sign-off's figure) |
| `make handoff`, `make handoff-check` | the hand-off views of release 1.2 (the ECO's top, the slice), in both modes, in build/handoff with their manifest, and the integrator's check of them |
| `make feed-points`, `make feed-points-check` | the top's feed points written into its sign-off configuration from its grid, and the check that they are current |
| `make kit-check`, `make instances`, `make hold-buffers-LEVEL` | the kit set-up against the installed platform; cells and instances of each level; hold buffers by path class |
| `make port-arrivals`, `make flat-LEVEL` | the top's port registers' clock arrival against the port budgets' reference; flat timing and insertion of both clocks in both modes |
| `make equivalence-lock_slice`, `make equivalence-fails` | the placed slice proved equal to the RTL, and the same proof on a copy with one gate changed, which must fail |
| `make model` | the two Murphi models (outside CI) |

CI runs `.ci/run`, which calls `make ci`.
