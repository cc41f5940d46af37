# Lock coordinator

The lock coordinator is the two-phase-locking engine of one pipeline of a database offload switch. It parses lock headers from a 256-bit valid/ready stream, hashes row keys to four lock slices, grants or queues each request, forwards what it does not hold to the host lock server, and returns one response per header to the deparser on a 256-bit stream. It runs at 850 MHz on ASAP7. Each slice is a hard partition, placed four times, with 512 lock rows and 256 waiter entries in six SRAMs. The top holds the ingress, the 512 request contexts in four SRAMs, the merge and the timestamp crossing.

![lock_coordinator](runs/img/lock_coordinator.png)

The routed top of 838a33c, drawn by `flow/picture.tcl` and scaled with ImageMagick: ingress at the west end, the four slices, the merge zone with its two stacks of context SRAMs at the east end, and the clock corridor along the south edge.

This repository holds the RTL and its testbenches, the constraints by mode, the team's own Tcl flow from synthesis to GDS, the sign-off configuration, the documents and the run records. It is **not signed off**: the slice passes its whole sign-off, and the top's only open check is its static IR drop, whose figure is set by how sign-off models the slices' current rather than by the grid (see Status).

## Targets and results

The figures come from the layout of 838a33c (RTL frozen at 2cc050a), built from a clean clone and judged by both whole sign-off runs, made with `--record`, and by the project's own scripts on the same tree (runs/2026-12-26-layer-values.rst). The bump plan is that of 5e85d21 (runs/2026-12-26-top-drop.rst). A whole `make signoff` from a clean clone at d05de69 then rebuilt both GDS files byte for byte, gave the same verdicts (slice SIGNOFF PASS with 28 checks, top SIGNOFF OPEN with 28 checks passing and the drop open), passed every own script and failing case, and exited 0 (56 min). Every SRAM figure rests on the SRAM's typical-only timing view and is an estimate.

| target | required | lock_slice | lock_coordinator |
| --- | --- | --- | --- |
| sign-off (`signoff run`) | SIGNOFF PASS | **PASS** (28 checks) | **OPEN**: 28 checks pass, the drop is open (`tool:` row) |
| setup at SS, 5% OCV, 35 ps uncertainty | slack >= 0 at 1176 ps | +34.9 ps, TNS 0 | +133.5 ps, TNS 0; flat across the hierarchy +26.9 ps (a path inside a slice) |
| hold at FF, 8 ps uncertainty | slack >= 0 | +8.2 ps (func and shift) | +8.5 ps; flat +4.5 ps |
| insertion delay | slice <= 350 ps; clk to any sink <= 595 ps | 218 / 160 / 130 ps at SS / TT / FF | at most 443 / 335 / 276 ps, flat, at SS / TT / FF |
| header input / response output delay | 530 ps / 470 ps from mean clock arrival | (lane budgets of 650 ps and 800 ps kept by the top) | in the SDC; met in the slack check |
| SLVT share | <= 25% of cells | 1.8% | 7.0% |
| slice utilization | 53% | 50.8% (target 53% within 3 points) | |
| channels between slices | <= 12 um | | 10.10 um |
| top aspect | about 2.5:1 | | 2.45:1 (394.9 x 161.5 um) |
| static IR drop | <= 2% per rail (0.5% slice, 1.5% top) | 0.436% VDD, 0.372% VSS | 1.34% VDD, 1.30% VSS with the slices' current along their pins (own check); sign-off's model, with it at each pin's middle, **misses**: 4.78% VDD, 2.00% VSS at the slices |
| layers | slice M1-M5, top M1-M7, M8-M9 power | M1-M5 (sign-off routing check) | M1-M7 signals, M8-M9 grid (sign-off routing check) |
| router markers after detailed route | 0 | 0 | 0 |
| throughput, same row | >= 1000 slots per 1000 cycles | 1000 | |
| throughput, workload | >= 796 headers per 1000 cycles | | 1000 |
| throughput, peak | >= 1000 headers per 1000 cycles | | 1000 |
| request-to-grant latency | <= 10 cycles without contention | | exactly 10, asserted on every uncontended acquire |
| pre-route R and C against OpenRCX | within 5% per layer | C within 2.6% and R within 0.1% on M2 to M5, measured from the extracted network | |
| slack lost from clock tree to sign-off, 500 worst endpoints | within the stage margin for >= 95% | 95.2% (40 ps margin) | 100% (40 ps margin) |
| cells at synthesis | estimate 24,000 per slice, 16,000 at the top | 11,813 (GRANT_QUEUE_DEPTH 24) | 36,240 |

Bench figures are from the same whole runs. Mutants: slice 30 of 30 and 19 of 20 in control logic, top 26 of 30 and 20 of 20. Coverage: slice 100% of lines and branches, top 99.7% of lines and 99.6% of branches.

## Status

Closed:

- The specification, the interface and the review table, with every finding of the plan's review, of a second reading, of a review of the revised specification and of the protocol models.
- Two Murphi models (`make model`), the reference model and self-checking benches at both levels, passing in sign-off's simulator with their three figures.
- Full-size RTL of both levels. **RTL freeze** is declared at 2cc050a, the last change to rtl/; the outlines that go with it are in the specification (RTL freeze). After freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit.
- Scan: 8 chains per slice, 8 core chains and a timestamp chain at the top, no chain ending on a synchronizer. The chain walk and the scan shift simulation (`make scan-shift-LEVEL`) pass on both routed levels. Chains are regrouped by leaf clock net after the tree, which took the top from 15,618 hold buffers to 4,598 (4,364 on the layout of 838a33c).
- Both levels routed to GDS from a clean clone with no router marker and no deck marker beyond stock, flat timing and every target script passing. `make signoff` runs the whole chain from a clean checkout and fails where a check fails.
- The slice is signed off: SIGNOFF PASS on the layout of 838a33c, as on a8b9304 before it.
- The pre-route layer values agree with OpenRCX on the signed-off slice within 2.6% (C) and 0.1% (R) on every layer. Each layer's capacitance is measured from the extracted network, node by node, since a fit over nets moved by up to 8% with the sample alone (runs/2026-12-25-correlation.rst).
- CI runs benches, coverage and mutants of both levels, the slice's flow with its equivalence proof, early sign-off of both levels, the floorplan and scan check and the four-state check (12 min 35 s from a clean clone at ccf880f, with an empty HOME).

Open:

- **The design is not signed off.** Sign-off's drop check of the top reads 4.78% on VDD and 2.00% on VSS at the slices, against 1.5% (pending row `lock_coordinator:ir`, with a reason that starts with `tool:`). It takes each slice's 80 mA in at the middle of each of its M5 supply pins, where the slice draws it along the whole pin, and the 0.216 um pin and the one stack that the deck allows there cost 3.4% even with feed points on every M9 strap. `make ir-spread`, an OpenROAD analysis of the routed top that takes the current in along the pins in 5.4 um segments, stands in for it and passes: 1.34% on VDD and 1.30% on VSS, at the east context SRAMs (runs/2026-12-26-top-drop.rst, runs/2026-12-26-layer-values.rst). With each pin left whole it gives sign-off's figures, and fails. Every other check of the top passes.
- Five mutants survive the benches (one control mutant of the slice, four of the top), although sign-off's mutant check passes at both levels. They are listed in the test plan (tb/README.rst, Surviving mutants) and still need tests.
- Both levels are off their cell estimates: the slice is at half of 24,000 with every function in place, and the top at 2.3 times 16,000, mostly flip-flops of the lane queues, commit table and merge FIFOs.
- The locked `cells` limits are ceilings at twice the specification's estimates, as their comments now say. The estimates themselves are off (above), and the specification must still give the corrected planned size.

## Documents

- [doc/specification.rst](doc/specification.rst): the block's specification, with its floorplan, clocking and the derivation of sizes and margins.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and ordering rules, enough to verify from.
- [doc/design_review.rst](doc/design_review.rst): the review findings with their fixes and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [tb/README.rst](tb/README.rst): the test plan. [model/README.rst](model/README.rst): the protocol and pipeline models.
- [runs/runs.rst](runs/runs.rst): the table of runs, with a record of each run that decided something.

## Tools

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS signs a level off; where its drop check can't judge the top, `make ir-spread` stands in, as Status says), and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Every command line of those tools stands in `tools/`. `make model` also needs Debian's `rumur`.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: benches, coverage and mutants of both levels, the slice through global placement with its equivalence proof and early sign-off of both levels, the floorplan and scan check, and the four-state check |
| `make flow` | both levels through detailed placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own scripts |
| `make ir-spread` | the top's static drop with each slice's current taken in along its supply pins, from sign-off's power report |
| `make model` | the two Murphi models (outside CI) |

CI runs `.ci/run`, which calls `make ci`.
