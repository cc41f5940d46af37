# Lock coordinator

The lock coordinator is the two-phase-locking engine of one pipeline of a database offload switch. It parses lock headers from a 256-bit valid/ready stream, hashes row keys to four lock slices, grants or queues each request, forwards what it does not hold to the host lock server, and returns one response per header to the deparser on a 256-bit stream. It runs at 850 MHz on ASAP7. Each slice is a hard partition, placed four times, with 512 lock rows and 256 waiter entries in six SRAMs. The top holds the ingress, the 512 request contexts in four SRAMs, the merge and the timestamp crossing.

![lock_coordinator](runs/img/lock_coordinator.png)

This repository holds the RTL and its testbenches, the constraints by mode, the team's own Tcl flow from synthesis to GDS, the sign-off configuration, the documents and the run records. It is **not signed off**: see Status.

## Targets and results

FIGURES

## Status

STATUS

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
