# Lock coordinator

The lock coordinator is the two-phase-locking engine of one pipeline of a database offload switch. It parses lock headers from a 256-bit valid/ready stream, hashes row keys to four lock slices, grants or queues each request, forwards what it does not hold to the host lock server, and returns one response per header to the deparser on a 256-bit stream. It runs at 850 MHz on ASAP7. Each slice is a hard partition, placed four times, with 512 lock rows and 256 waiter entries in six SRAMs. The top holds the ingress, the 512 request contexts in four SRAMs, the merge and the timestamp crossing.

![lock_coordinator](runs/img/lock_coordinator.png)

The routed top (flow of 580b1cd), drawn by `flow/picture.tcl` and scaled with ImageMagick: ingress at the west end, the four slices, the merge zone with its two stacks of context SRAMs at the east end, and the clock corridor along the south edge.

This repository holds the RTL and its testbenches, the constraints by mode, the team's own Tcl flow from synthesis to GDS, the sign-off configuration, the documents and the run records. It is **not signed off**: see Status.

## Targets and results

Figures name their commit. The slice figures come from its whole sign-off run on the layout of 580b1cd (slice pins on its side edges); the top's from the route of 580b1cd with `signoff --only slack,electrical` and the project's own scripts, because no whole sign-off run of the top has been made yet (runs/2026-12-25-top-corridor.rst). Every SRAM figure rests on the SRAM's typical-only timing view and is an estimate.

| target | required | lock_slice | lock_coordinator |
| --- | --- | --- | --- |
| sign-off (`signoff run`) | SIGNOFF PASS | **PASS** (28 checks, 580b1cd layout) | not run whole; every layout check pending |
| setup at SS, 5% OCV, 35 ps uncertainty | slack >= 0 at 1176 ps | +53.3 ps, TNS 0 | +107.3 ps (sign-off slack check); flat across the hierarchy +46.1 ps |
| hold at FF, 8 ps uncertainty | slack >= 0 | +5.6 ps (func and shift) | +2.2 ps (sign-off slack check); flat +5.1 ps |
| insertion delay | slice <= 350 ps; clk to any sink <= 595 ps | 226 / 167 / 135 ps at SS / TT / FF (south-pin slice, 3cd3d75) | at most 413 ps, flat, every corner |
| header input / response output delay | 530 ps / 470 ps from mean clock arrival | (lane budgets of 650 ps and 800 ps kept by the top) | in the SDC; met in the slack check above |
| SLVT share | <= 25% of cells | 0.8% (3cd3d75) | 5.3% |
| slice utilization | 53% | 52.5% | |
| channels between slices | <= 12 um | | 10.10 um |
| top aspect | about 2.5:1 | | 2.45:1 (394.9 x 161.5 um) |
| static IR drop | <= 2% per rail (0.5% slice, 1.5% top) | 0.438% | not measured |
| layers | slice M1-M5, top M1-M7, M8-M9 power | M1-M5 (sign-off routing check) | M1-M7 signals, M8-M9 grid; routing check not yet run |
| router markers after detailed route | 0 | 0 | 0 |
| throughput, same row | >= 1000 slots per 1000 cycles | 1000 | |
| throughput, workload | >= 796 headers per 1000 cycles | | 1000 |
| throughput, peak | >= 1000 headers per 1000 cycles | | 1000 |
| request-to-grant latency | <= 10 cycles without contention | | exactly 10, asserted on every uncontended acquire |
| pre-route R and C against OpenRCX | within 5% per layer | **missed**: C +23.2% on M2, +7.2% on M5 on the side-pin slice (within 3.6% on the south-pin slice of 3cd3d75) | |
| slack lost from clock tree to sign-off, 500 worst endpoints | within the stage margin for >= 95% | 99.8% (40 ps margin, 3cd3d75) | 100% (worst 15.5 ps of 40) |
| cells at synthesis | estimate 24,000 per slice, 16,000 at the top | 11,813 (GRANT_QUEUE_DEPTH 24) | 36,301 |

Bench figures are from `signoff run --only lock,design,bench` at fd9a619. Mutants: slice 30 of 30 and 19 of 20 in control logic, top 26 of 30 and 20 of 20. The slice's coverage passed in its whole sign-off run. The top's was 99.7% of lines and 99.6% of branches in one run before the last bench change, and coverage is not yet part of CI.

## Status

Closed:

- The specification, the interface and the review table, with every finding of the plan's review, of a second reading, of a review of the revised specification and of the protocol models.
- Two Murphi models (`make model`), the reference model and self-checking benches at both levels, passing in sign-off's simulator with their three figures.
- Full-size RTL of both levels, synthesized and placed on designed floorplans, with scan swapped and stitched (8 chains per slice, 8 core chains and a timestamp chain at the top).
- Both levels routed to GDS with no router marker. The top routes since its slices' lane pins moved to their side edges and its nets at the slices are no longer buffered against crosstalk.

Open:

- **The design is not signed off.** The slice passes its whole sign-off on the layout of 580b1cd (its only open item is the layer capacitance correlation, an own target). The top has had no whole sign-off run, and every layout-dependent check of the top stands in signoff/pending.
- The pre-route layer capacitance misses OpenRCX on the slice with its new pins (M2 +23.2%, M5 +7.2%), because the fitted values were not fitted again. M2 capacitance has moved 10 to 23% between layouts, so a fitted table alone does not hold it.
- Both levels are off their cell estimates: the slice is at half of 24,000 with every function in place, and the top at 2.3 times 16,000, mostly flip-flops of the lane queues, commit table and merge FIFOs. The top has 15,618 hold buffers, mostly on scan inputs of those flip-flops.
- The locked `cells` limits (48,000 for the slice, 32,000 for the top) are twice the statement of work's estimates, so sign-off's size check is looser than the requirements (own pending row `limits_cells`).
- Not yet written: the scan shift simulation through every chain. Not yet in CI: coverage (from RTL freeze). RTL freeze is not declared.

## Documents

- [doc/specification.rst](doc/specification.rst): the block's specification, with its floorplan, clocking and the derivation of sizes and margins.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and ordering rules, enough to verify from.
- [doc/design_review.rst](doc/design_review.rst): the review findings with their fixes and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [tb/README.rst](tb/README.rst): the test plan. [model/README.rst](model/README.rst): the protocol and pipeline models.
- [runs/runs.rst](runs/runs.rst): the table of runs, with a record of each run that decided something.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Every command line of those tools stands in `tools/`. `make model` also needs Debian's `rumur`.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: benches and mutants of both levels, the slice through global placement with its equivalence proof and early sign-off of both levels, the floorplan and scan check, and the four-state check |
| `make flow` | both levels through detailed placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own scripts |
| `make model` | the two Murphi models (outside CI) |

CI runs `.ci/run`, which calls `make ci`.
