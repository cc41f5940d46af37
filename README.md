# Lock coordinator

The lock coordinator is the two-phase-locking engine of one pipeline of a database offload switch. It parses lock headers from a 256-bit valid/ready stream, hashes row keys to four lock slices, grants or queues each request, forwards what it does not hold to the host lock server, and returns one response per header to the deparser on a 256-bit stream. It runs at 850 MHz on ASAP7. Each slice is a hard partition, placed four times, with 512 lock rows and 256 waiter entries in six SRAMs. The top holds the ingress, the 512 request contexts in four SRAMs, the merge and the timestamp crossing.

![lock_coordinator](runs/img/lock_coordinator.png)

The top after its clock tree (flow of 3cd3d75), drawn by `flow/picture.tcl` and scaled with ImageMagick: ingress at the west end, the four slices, the context SRAMs and the merge at the east end, and the corridor along the south edge.

This repository holds the RTL and its testbenches, the constraints by mode, the team's own Tcl flow from synthesis to GDS, the sign-off configuration, the documents and the run records. It is **not signed off**: see Status.

## Targets and results

Figures name their commit. The slice figures come from the whole sign-off run recorded in runs/2026-12-25-slice-signoff-2.rst (RTL of 89ba9be, flow of 3cd3d75; the slice's files are unchanged since). Top figures before routing are estimates with ideal or unrouted clocks. Every SRAM figure rests on the SRAM's typical-only timing view and is an estimate.

| target | required | lock_slice | lock_coordinator |
| --- | --- | --- | --- |
| sign-off (`signoff run`) | SIGNOFF PASS | **PASS** (28 checks) | **FAIL**: not routed, every layout check pending |
| setup at SS, 5% OCV, 35 ps uncertainty | slack >= 0 at 1176 ps | +36.9 ps, TNS 0 | +73.2 ps placed, ideal clocks (e63f884); +78.3 ps after the tree, unrouted |
| hold at FF, 8 ps uncertainty | slack >= 0 | +6.4 ps (func and shift) | +5.1 ps after the tree, unrouted |
| insertion delay | slice <= 350 ps; clk to any sink <= 595 ps | 226 / 167 / 135 ps at SS / TT / FF | up to 347 ps to top registers and SRAMs after the tree, unrouted; flat figure not measured |
| header input / response output delay | 530 ps / 470 ps from mean clock arrival | (lane budgets 650 ps and 800 ps kept by the top) | in the SDC; not yet timed on a routed top |
| SLVT share | <= 25% of cells | 0.8% | 0.4% after the tree |
| slice utilization | 53% | 52.8% | |
| channels between slices | <= 12 um | | 10.04 um |
| top aspect | about 2.5:1 | | 2.45:1 (394.9 x 161.5 um) |
| static IR drop | <= 2% per rail (0.5% slice, 1.5% top) | 0.435% | not measured |
| layers | slice M1-M5, top M1-M7, M8-M9 power | M1-M5 (sign-off routing check) | grid on M8-M9; signals not routed |
| throughput, same row | >= 1000 slots per 1000 cycles | 1000 | |
| throughput, workload | >= 796 headers per 1000 cycles | | 1000 |
| throughput, peak | >= 1000 headers per 1000 cycles | | 1000 |
| request-to-grant latency | <= 10 cycles without contention | | exactly 10, asserted on every uncontended acquire |
| pre-route R and C against OpenRCX | within 5% per layer | within 3.6% on M2-M5 | |
| slack lost from clock tree to sign-off, 500 worst endpoints | within the stage margin for >= 95% | 99.8% (40 ps margin) | not measured |
| cells at synthesis | estimate 24,000 per slice, 16,000 at the top | 11,576 (GRANT_QUEUE_DEPTH 24) | 36,301 |

Bench figures are from `signoff run --only lock,design,bench` at 2cc050a. Mutants: slice 30 of 30 and 19 of 20 in control logic, top 26 of 30 and 20 of 20. Coverage (before the last bench change, so not yet a CI figure): top 99.7% of lines and 99.6% of branches, slice 100%.

## Status

Closed:

- The specification, the interface and the review table, with every finding of the plan's review, of a second reading and of a review of the revised specification.
- Two Murphi models (`make model`), the reference model and self-checking benches at both levels, passing in sign-off's simulator with their three figures.
- Full-size RTL of both levels, synthesized and placed on designed floorplans, with scan swapped and stitched (8 chains per slice, 8 core chains and a timestamp chain at the top).
- The slice routed to GDS and signed off (SIGNOFF PASS), with both correlation figures measured on it.

Open:

- **The top is not routed.** Its global route overflows in the corridor under the slices, because every wire into a slice pin reaches it from the south edge (runs/2026-12-25-top-corridor.rst). Every layout-dependent check of the top stands in signoff/pending, with flat timing, the 595 ps insertion limit, the top's IR drop and its slack correlation.
- Both levels are off their cell estimates: the slice is at half of 24,000 with every function in place, and the top at 2.3 times 16,000, mostly flip-flops of the lane queues, commit table and merge FIFOs.
- The locked `cells` limits (48,000 for the slice, 32,000 for the top) are twice the statement of work's estimates, so sign-off's size check is looser than the requirements.
- Not yet written: the scan shift simulation through every chain. Not yet in CI: coverage (from RTL freeze). RTL freeze is not declared.
- The fitted layer capacitance of M2 moved about 10% between two layouts of the slice, so the R and C figure holds on the signed-off layout but is not yet shown to be stable.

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
