# Lock coordinator

The lock coordinator is the two-phase-locking engine of one pipeline of a database offload switch. It parses lock headers from a 256-bit valid/ready stream, hashes row keys to four lock slices, grants or queues each request, forwards what it does not hold to the host lock server, and returns one response per header to the deparser on a 256-bit stream. It runs at 850 MHz on ASAP7. Each slice is a hard partition, placed four times, with 512 lock rows and 256 waiter entries in six SRAMs. The top holds the ingress, the 512 request contexts in four SRAMs, the merge and the timestamp crossing.

![lock_coordinator](runs/img/lock_coordinator_1.4.png)

The routed top of release 1.4, drawn by `flow/picture.tcl` (`make routed_picture-lock_coordinator`): ingress at the west end, the four slices, the merge zone with its two stacks of context SRAMs at the east end, and the clock corridor along the south edge.

This repository holds the RTL and its testbenches, the constraints by mode, the team's own Tcl flow from synthesis to GDS and hand-off views, the sign-off configurations, the documents and the run records. The checkout's head builds release **1.4** (both levels signed off: `signoff run --release` gives SIGNOFF PASS on each), the commit that last changes [doc/release-1.4.rst](doc/release-1.4.rst). It is release 1.3 with one change to the top's RTL: the timestamp unit takes no word from the timestamp domain while the core sees `ts_rst_n` low, so that grants after both resets carry 0 until a sample taken after `ts_rst_n` rises (doc/interface.rst, Resets). The slice does not change; the top was built again by the flow. The figures below come from the build of the flow of 02b0372, whose slice equals release 1.3's byte for byte, unless a row names another run. Later commits change documents and CI, but no stage of the flow.

## Releases

| release | commit | what it is | how to build it |
| --- | --- | --- | --- |
| 1.4 | the commit that last changes doc/release-1.4.rst | the timestamp unit's reset mend, the top built again | `make signoff` |
| 1.3 | 07a2f2e | revision 2 in the sources, both levels rebuilt with spares and latches | `git checkout 07a2f2e`, `make signoff` |
| 1.2 | 7b8c7a2 | release 1.1's top with revision 2 as an ECO (not signed off: its ECO goal on nets routed again was missed), release 1.1's slice | `git clone`, `git checkout 7b8c7a2`, `make signoff` (builds release 1.1, then the ECO) |
| 1.1 | 80989ff | revision 1, the top of the flow of 23380e1, the slice of release 1.0 | `git checkout 80989ff`, `make signoff` |
| 1.0 | 550e83f | revision 1, the first signed-off release | `git checkout 550e83f`, `make signoff` |

Each release builds from a clean clone of its own commit with the tools below; its release note gives its figures. Release 1.2's ECO scripts, configuration and test inputs stand in [eco/release-1.2/](eco/release-1.2/README.rst), outside the build and CI; they run at 7b8c7a2.

## Targets and results

The slice's figures come from its release run and the project's own scripts on this release's build of the slice, whose GDS equals release 1.3's byte for byte and whose figures equal release 1.3's (record 16 of 16); the top's from its record and release runs on the build of 02b0372's flow (runs/2026-12-27-release-1.4.rst), and from the project's own scripts on the same layouts. Every SRAM figure rests on the SRAM's typical-only timing view and is an estimate. Release 1.3's figures are in its release note.

| target | required | lock_slice | lock_coordinator |
| --- | --- | --- | --- |
| sign-off (`signoff run --release`) | SIGNOFF PASS | **PASS** (29 checks) | **PASS** (30 checks) |
| setup at SS, 5% OCV, 35 ps uncertainty | slack >= 0 at 1176 ps | +38.7 ps, TNS 0; flat +31.0 ps | +113.3 ps, TNS 0; flat across the hierarchy +31.0 ps (a path inside a slice) |
| hold at FF, 8 ps uncertainty | slack >= 0 | +9.8 ps (func and shift); flat +10.9 ps | +7.7 ps (func and shift, commit table into the merge's staging register); flat +8.0 ps at FF and +4.8 ps at SS (header inputs), func and shift |
| insertion delay | slice <= 350 ps; clk to any sink <= 595 ps | 220 / 162 / 131 ps at SS / TT / FF, func and shift | at most 431 / 331 / 275 ps, flat, at SS / TT / FF, func and shift; `ts_clk` 71 / 50 / 39 ps |
| header input / response output delay | 530 ps / 470 ps from mean clock arrival | (lane budgets of 650 ps and 800 ps kept by the top) | in the SDC; met in the slack check |
| SLVT share | <= 25% of cells | 2.0% | 5.4% |
| slice utilization | 53% (within one point) | 53.2% of a 7,937.7 um2 core (cells, taps, SRAMs and spares) | |
| die area (limits' goals) | slice 7,990 to 8,290 um2; top <= 62,200 um2 | 8,143.9 um2 (63.234 x 128.79 um) | 62,184.6 um2 (398.466 x 156.06 um) |
| channels between slices | <= 12 um | | 10.10 um |
| top aspect | about 2.5:1 | | 2.55:1 |
| static IR drop | <= 2% per rail (0.5% slice, 1.5% top) | 0.449% VDD, 0.380% VSS (sign-off) | 0.94% VDD, 1.00% VSS, at the east context SRAMs (sign-off; `make ir-spread` 0.939% and 1.003%) |
| layers | slice M1-M5, top M1-M7, M8-M9 power | M1-M5 (sign-off routing check) | M1-M7 signals, M8-M9 grid (sign-off routing check) |
| router markers after detailed route | 0 | 0 | 0 |
| throughput, same row | >= 1000 slots per 1000 cycles | 1000 | |
| throughput, workload | >= 796 headers per 1000 cycles | | 1000 |
| throughput, peak | >= 1000 headers per 1000 cycles | | 1000 |
| request-to-grant latency | <= 10 cycles without contention | | exactly 10, asserted on every uncontended acquire |
| pre-route R and C against OpenRCX | within 5% per layer | C within 1.8% and R within 0.1% on M2 to M5 | |
| slack lost from clock tree to sign-off, 500 worst endpoints | within the stage margin for >= 95% | 98.0% (40 ps margin; median -4.1 ps, worst +52.4 ps) | 100% (40 ps margin; median -28.7 ps, worst +19.1 ps) |
| cells at synthesis | estimate 24,000 per slice, 16,000 at the top | 11,813 (GRANT_QUEUE_DEPTH 24) | 36,518 |
| placed instances, without fill | about 112,000 with four slices, and 28 SRAMs | 15,092 | 50,140; 110,508 for the block |
| power and cell area | (reported) | 56.30 mW, 2,499.4 um2 | 274.27 mW, 7,855.5 um2 |

Spares, latches and hold buffers (the slice: runs/2026-12-27-base-1.3.rst; the top: runs/2026-12-27-release-1.4.rst):

| figure | lock_slice | lock_coordinator |
| --- | --- | --- |
| spare islands (plan's least) | 9 (4) | 31 (14) |
| spare cells, of which flip-flops | 288, 72 | 992, 248 |
| islands within 36 um of a register | 1 to 6 | 1 to 7 |
| spare flip-flops within the bound of the context allocator | | 40 (at least 24) |
| lockup latches | none (no hold buffer saved in the trials) | 84 (18.4 um2) |
| hold buffers by class | 294: 52 on scan links between leaf groups, 25 at scan_in or scan_out, 134 at functional ports, 83 at SRAM inputs | 427: 106 on scan links between leaf groups, 3 on scan links into or out of a slice, 62 at `ts_value`, 41 at other functional ports, 210 on internal paths, 5 at SRAM inputs; 148 of them from the ECO stage's 10 ps margin; 256 on release 1.3 |
| scan chains, flops, inversion | 8 chains of 529 to 531, each inversion stated | 8 chains of 3,582 to 3,592 flops and 7 to 19 latches, and the timestamp chain of 66 |
| ports, pin shapes, pin order, outline | the slice's GDS equals release 1.3's byte for byte | equal to release 1.3's top built again at f024704 (`make pins-compare-lock_coordinator`), and so to release 1.2's |

## Status

Closed:

- Both resets together at their minimum lengths: grants now carry 0 until a sample taken after `ts_rst_n` rises. The timestamp unit has a second synchronizer of `ts_rst_n`, on `clk`, and takes no word while it reads low (rtl/lock_timestamp.v, e0f97e2; specification, Timestamp unit). The bench's run `reset_both` fails on release 1.3's RTL (6,695 failures) and passes on release 1.4's, as do `ts_reset`, `reset`, `latency`, `make random-start`, `make xcheck` and `make xcheck-fails`. The existing bounds on `ts_rst_n` cover the new crossing, and sign-off's crossing check passes (7 of 7). The RTL is frozen as of e0f97e2.
- The interface states what a reader of the ports had to guess in thirteen places (doc/interface.rst), and the resets' rows as they now behave.
- The interface states the one count of free contexts that ingress's reserve test, a CONTEXTS_FREE read and `hdr_ready` use (a take counts at once, a freed context one cycle after the holding rule frees it), and that an acquire meets a dequeue when the dequeue's GRANT has not left the slice as the acquire reaches it (doc/interface.rst, Contexts and Order; c5bb95e, documents only). The count was read from the RTL (rtl/lock_context_alloc.v and rtl/lock_header_port.v); no new simulation was run for it.
- The top was built again by the flow, with three changes to the top's flow found on the way: the spare stage finds room for an island in any direction, the header port's clock branch is aimed again on global routes (22.2 ps and 21.2 ps before the mean, inside the specification's 20 to 30 ps), and the scan enable and test mode trees are repaired once more with their case analysis lifted. The ECO stage keeps 10 ps of hold at the top. Why routing moves the header branch against the tree stage's estimate, open at release 1.3, is traced in runs/2026-12-27-release-1.4.rst: the branch's corridor hops run faster or slower by the layers that the router gives them, which the estimate takes as M5. The slice builds byte for byte as in release 1.3.
- Both levels signed off: the slice's release run SIGNOFF PASS with 29 checks (record 16 of 16, its figures equal to release 1.3's); the top's record run SIGNOFF PASS with 29 checks (runs/signoff.csv renewed for the top) and its release run SIGNOFF PASS with 30 checks (record 24 of 24). Every own check of `make signoff` passed on the same build, and `make handoff-check` passes on its hand-off.
- `make signoff` from a clean clone of b79c829 with an empty HOME and eight threads: exit 0 in 27 min 33 s (1,653 s). It rebuilt both GDS files byte for byte, both sign-offs said SIGNOFF PASS (28 and 29 checks; the lock check has nothing to compare in a clone), and every own check and failing case passed with the figures above. The later commits change documents only.
- CI passed from a clean clone of 1e2a6eb with an empty HOME in 5 min 19 s, again from a clean clone of 800424a in 5 min 36 s, and from a clean clone of a04f988 in 4 min 41 s (benches, coverage and mutants of both levels, revision 2's failing checks on release 1.1's RTL, the slice's flow with its equivalence proof and failing case, early sign-off of both levels, the floorplan and spare checks and their failing cases, and the four-state check). The later commits change documents only.
- Revision 2's new bench checks still fail on release 1.1's RTL, made by reversing eco/timestamp.patch and eco/rtl.patch (`make revision2-fails`, run by CI).
- Release 1.3's work stands: spare cells at both levels (specification, Spare cells), held to the plan by the floorplan check, which fails on a slice with an island removed (`make check-spares-fails`); lockup latches at the top; the scan input buffers; the pins of release 1.2; the review of the spare and latch plan (doc/design_review.rst, I1 to I10).

Open:

- The spares were not used for this change, since the top was built again: their access test was not run (review item I5), and the review's sizing by place (I1), mix by place (I2), enabled-register kit (I3) and longest spare scan link (I7) stay open. The spare islands' access on M4 is argued, not measured.
- Hold correlation: sign-off's extraction read one path into a gated commit-table entry 8.4 ps worse than the flow's. The ECO stage's 10 ps margin covers it at the cost of 148 hold buffers, many on ends that sign-off would pass (62 at `ts_value`). The cause of the difference was not traced.
- The top takes 427 hold buffers against release 1.3's 256: on this placement the commit table's gated leaves stand up to 21 ps after the mean at FF, so paths from the header port into it need more padding. The tree's balance of gated branches was not changed.
- Two mutants survive and are listed as equivalent, since they change no port and no register that is used: slice 108 and top 27 (tb/README.rst, Surviving mutants). Top mutants 4, 13 and 14 are killed only by the RTL-only bench, which sign-off does not count at a release, so the top reads 26 of 30 there, one from the bar (review row G2).
- The top's sign-off in shift mode reads the slice's functional views, so the slice's scan pins are timed at the top by flat timing alone.
- Both levels are off the plan's cell estimates; the specification records the planned size instead (Planned size).
- Every SRAM figure is an estimate (typical-only timing view, 4 mW a macro).

## Documents

- [doc/specification.rst](doc/specification.rst): the block's specification, with its floorplan, clocking, spare cells and the derivation of sizes and margins.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and ordering rules, enough to verify from.
- [doc/design_review.rst](doc/design_review.rst): the review findings with their fixes and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/flow.rst](doc/flow.rst): the flow, its stages, settings and own checks, and its two measured results.
- [doc/release-1.4.rst](doc/release-1.4.rst): release 1.4. [doc/release-1.3.rst](doc/release-1.3.rst), [doc/release-1.2.rst](doc/release-1.2.rst), [doc/release-1.1.rst](doc/release-1.1.rst) and [doc/release-1.0.rst](doc/release-1.0.rst): the earlier releases.
- [tb/README.rst](tb/README.rst): the test plan. [model/README.rst](model/README.rst): the protocol and pipeline models.
- [runs/runs.rst](runs/runs.rst): the table of runs, with a record of each run that decided something.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS signs a level off), and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Every command line of those tools stands in `tools/`. `make model` also needs Debian's `rumur`, and CI installs Debian's `patch`.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: benches, coverage and mutants of both levels, revision 2's checks failing on release 1.1's RTL, the slice's flow with its equivalence proof and its failing case, early sign-off of both levels, the floorplan and scan check of the slice and of the top's floorplan, the spare checks' failing cases, and the four-state check |
| `make flow` | both levels through detailed placement |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on both and the project's own checks, the top's placed floorplan and scan check among them |
| `make spares-LEVEL`, `make check-floorplan-LEVEL`, `make check-spares-fails` | the spare stage; the floorplan, scan and spare checks of the placed level; the same on a damaged slice, each of which must fail |
| `make revision2-fails`, `make timestamp-patch` | revision 2's new bench checks on release 1.1's RTL, each of which must fail; the timestamp unit's change written from the history into eco/timestamp.patch |
| `make random-start`, `make xcheck` | the both-resets run from random start states (outside CI); the four-state check |
| `make pins-compare-LEVEL PINS_FROM=DEF`, `make pin-plan-LEVEL PINS_FROM=DEF` | the final layout's ports, pin shapes, pin order and outline against a DEF of release 1.2; the pin plan written from such a DEF |
| `make ir-spread` | the top's static drop with each slice's current taken in along its supply pins, from sign-off's power report (a cross-check of sign-off's figure) |
| `make handoff`, `make handoff-check` | the hand-off views of both levels, in both modes, with the spare lists and scan descriptions, in build/handoff with their manifest, and the integrator's check of them |
| `make feed-points`, `make feed-points-check` | the top's feed points written into its sign-off configuration from its grid, and the check that they are current |
| `make kit-check`, `make instances`, `make hold-buffers-LEVEL` | the kit set-up against the installed platform; cells and instances of each level; hold buffers by path class |
| `make port-arrivals`, `make flat-LEVEL` | the top's port registers' clock arrival against the port budgets' reference; flat timing and insertion of both clocks in both modes |
| `make equivalence-lock_slice`, `make equivalence-fails` | the placed slice proved equal to the RTL, and the same proof on a copy with one gate changed, which must fail |
| `make model` | the two Murphi models (outside CI) |

CI runs `.ci/run`, which calls `make ci`.
