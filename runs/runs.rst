Runs
====

Each row is one run of the flow or of sign-off, with the commit it ran
on. A commit marked + ran with the flow of the working tree that landed
with its record.

WNS and TNS are setup at the slow corner, hold is the worst hold slack at
the fast corner, overflow is the global route's last count of tracks over
capacity, DRC counts the router's markers (and sign-off's drc markers
beyond the stock ones where sign-off ran), area is the flow's design area
(cells, taps and SRAMs, with the slices at the top) or, for sign-off rows,
sign-off's cell area. "not kept" marks a figure whose report was
overwritten by the next run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - placed, before the tree
     - 89ba9be+
     - slice
     - detailed placement
     - +48.6
     - 0
     - n/a (ideal clocks)
     - n/a
     - n/a
     - 4,086
     -
   * - tree with SRAMs on leaf nets
     - 89ba9be+
     - slice
     - clock tree
     - +30.2
     - 0
     - +6.7
     - n/a
     - n/a
     - not kept
     - 2026-12-25-slice-clock-tree
   * - tree with a buffer for each SRAM
     - 89ba9be+
     - slice
     - clock tree
     - +31.6
     - 0
     - +5.9
     - n/a
     - n/a
     - 4,333
     - 2026-12-25-slice-clock-tree
   * - SRAMs on the row grid
     - 89ba9be+
     - slice
     - detailed route, stopped (DRT-0073)
     - n/a
     - n/a
     - n/a
     - 1
     - 740 pins without access
     - 4,361
     - 2026-12-25-slice-sram-pin-access
   * - SRAM stacks on 2.16 um
     - 89ba9be+
     - slice
     - detailed route
     - n/a
     - n/a
     - n/a
     - 4
     - 17
     - not kept
     - 2026-12-25-slice-sram-pin-access
   * - mirrored pin edge on 0.036 um, ECO
     - 89ba9be+
     - slice
     - GDS
     - +22.5
     - 0
     - +6.1
     - 1
     - 0
     - not kept
     - 2026-12-25-slice-sram-pin-access
   * - sign-off 1 of the routed slice
     - 89ba9be+
     - slice
     - sign-off: FAIL (electrical, record)
     - +33.2
     - 0
     - +6.2
     - 1
     - 0 router, 0 drc
     - 2,639 cells
     - 2026-12-25-slice-signoff-1
   * - top, 10.26 um corridor
     - 89ba9be+
     - top
     - global route, stopped (GRT-0116)
     - +90.4
     - 0
     - +5.3
     - 16,596
     - n/a
     - 43,419 with the slices
     - 2026-12-25-top-corridor
   * - top, 16.2 um corridor
     - 89ba9be+
     - top
     - global route, stopped (GRT-0116)
     - +55.3
     - 0
     - +5.6
     - 17,993
     - n/a
     - n/a
     - 2026-12-25-top-corridor
   * - top, 16.2 um corridor held to 35% cells
     - 89ba9be+
     - top
     - global route, stopped (GRT-0116)
     - +89.5
     - 0
     - -3.6
     - 1,554
     - n/a
     - n/a
     - 2026-12-25-top-corridor
   * - sign-off 2 of the routed slice, port buffers
     - 89ba9be+
     - slice
     - sign-off: PASS
     - +36.7
     - 0
     - +5.9
     - 0
     - 0 router, 0 drc
     - 2,636 cells
     - 2026-12-25-slice-signoff-2
   * - top, 21.6 um corridor held to 35% cells
     - 89ba9be+
     - top
     - global route, stopped (GRT-0232)
     - +106.8
     - 0
     - +5.6
     - 1,686, then 56,542 after repair
     - n/a
     - not kept
     - 2026-12-25-top-corridor
   * - slice with the first fitted layer table
     - 89ba9be+
     - slice
     - GDS
     - +43.7
     - 0
     - +5.8
     - 0
     - 0
     - not kept
     - 2026-12-25-correlation
   * - slice with the second fitted layer table
     - 89ba9be+
     - slice
     - GDS
     - +29.5
     - 0
     - +6.7
     - 0
     - 0
     - 4,370
     - 2026-12-25-slice-signoff-2
   * - sign-off 3 and 4 of the routed slice, fitted layer values (same DEF and GDS)
     - 89ba9be+
     - slice
     - sign-off: PASS
     - +36.9
     - 0
     - +6.4
     - 0
     - 0 router, 0 drc
     - 2,647 cells
     - 2026-12-25-slice-signoff-2
   * - slice with its pins on the channels (not kept)
     - 89ba9be+
     - slice
     - GDS
     - +39.1
     - 0
     - +6.6
     - 0
     - 0
     - not kept
     - 2026-12-25-top-corridor
   * - top with the slices' pins on the channels
     - 89ba9be+
     - top
     - detailed route, stopped (DRT-0073, 680 slice pins off track)
     - -95.5
     - -2,352
     - +6.3
     - 1,242
     - n/a
     - not kept
     - 2026-12-25-top-corridor
   * - top, slices on the track grid
     - 89ba9be+
     - top
     - global route, stopped (GRT-0232)
     - +78.3 (after the tree)
     - 0
     - +5.1
     - 1,330, then 31,126 after repair
     - n/a
     - not kept
     - 2026-12-25-top-corridor
   * - top with the signed-off slice's views, commit 2cc050a
     - 2cc050a+
     - top
     - global route, stopped (GRT-0232)
     - +78.9 (after the tree)
     - 0
     - +5.9
     - 1,252, then 24,391 after repair
     - n/a
     - not kept
     - 2026-12-25-top-corridor
   * - slice with its pins on its sides
     - 4a8ec2a+
     - slice
     - GDS and views
     - +46.1
     - 0
     - +6.4
     - 0
     - 0
     - not kept
     - 2026-12-25-top-corridor
   * - top with side pins, header region, no noise repair
     - 4a8ec2a+
     - top
     - global route, stopped (GRT-0116)
     - +77.4 (after the tree)
     - 0
     - +6.1
     - 2,007
     - n/a
     - n/a
     - 2026-12-25-top-corridor
   * - top with the context SRAMs in two stacks and an empty corridor
     - 4a8ec2a+
     - top
     - GDS
     - +100.0
     - 0
     - +5.1
     - 0 (184 over the adjusted capacity, within the free tracks)
     - 0
     - 44,285 with the slices
     - 2026-12-25-top-corridor
   * - sign-off of the routed top, slack and electrical only
     - 4a8ec2a+
     - top
     - sign-off: PARTIAL, slack and electrical PASS
     - +107.3
     - 0
     - +2.2
     - n/a
     - n/a
     - n/a
     - 2026-12-25-top-corridor
   * - top sign-off without a routed layout
     - 89ba9be+
     - top
     - sign-off: FAIL (see signoff/pending)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2026-12-25-top-corridor
   * - sign-off of the slice with side-edge pins
     - 580b1cd
     - slice
     - sign-off: PASS (after a --record run; the first failed record only)
     - +53.3
     - 0
     - +5.6
     - 0
     - 0 router, 0 drc
     - 2,618 cells
     - 2026-12-25-top-corridor
   * - whole sign-off of the top
     - 580b1cd
     - top
     - sign-off: FAIL (drop and deck open, every other check PASS)
     - +107.3
     - 0
     - +2.2
     - 0
     - 0 router, 100,557 drc (3 rules)
     - 9,101 cells
     - 2026-12-25-top-signoff-1
   * - drop alone, feed points on every M9 strap
     - 580b1cd
     - top
     - sign-off --only ir: VDD 2.59%, VSS 1.03%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2026-12-25-top-signoff-2
   * - chains regrouped by leaf, layer values fitted again
     - c6ad493
     - slice
     - GDS
     - +28.6
     - 0
     - +5.6
     - 0
     - 0
     - not kept
     - 2026-12-25-correlation
   * - slice built with the fourth layer table
     - 7bb5a05
     - slice
     - GDS
     - +29.6
     - 0
     - +8.2
     - 0
     - 0
     - not kept
     - 2026-12-25-correlation
   * - SRAM landings patched in M4
     - d8e317a
     - slice
     - detailed route, stopped (1,478 router markers at the SRAM pins)
     - n/a
     - n/a
     - n/a
     - 0
     - 1,478
     - n/a
     - 2026-12-25-top-signoff-2
   * - clean build and whole sign-off of the slice
     - a8b9304
     - slice
     - sign-off: PASS (with --record)
     - +54.0
     - 0
     - +7.9
     - 0
     - 0 router, 0 drc
     - 2,486 cells
     - 2026-12-25-top-signoff-2
   * - clean build and whole sign-off of the top
     - a8b9304
     - top
     - sign-off: drop open, every other check PASS
     - +111.1
     - 0
     - +7.0
     - 0 (12 over the adjusted capacity, within the free tracks)
     - 0 router, 0 drc
     - 8,118 cells
     - 2026-12-25-top-signoff-2
   * - whole sign-off of the top with the bump plan of 5e85d21 (layout of a8b9304)
     - 5e85d21
     - top
     - sign-off: drop open (sign-off's model), every other check PASS; own drop check PASS
     - +111.1
     - 0
     - +7.0
     - n/a (layout unchanged)
     - 0 drc
     - 8,118 cells
     - 2026-12-26-top-drop
   * - clean build with the measured layer values, whole sign-off of the slice
     - 838a33c
     - slice
     - sign-off: PASS (with --record)
     - +34.9
     - 0
     - +8.2
     - 0
     - 0 router, 0 drc
     - 2,483 cells
     - 2026-12-26-layer-values
   * - clean build with the measured layer values, whole sign-off of the top
     - 838a33c
     - top
     - sign-off: drop open (sign-off's model), every other check PASS; own drop check PASS
     - +133.5
     - 0
     - +8.5
     - 0
     - 0 router, 0 drc
     - 8,111 cells
     - 2026-12-26-layer-values
   * - whole sign-off of the slice, pins in pieces, 53% outline
     - 647a777
     - slice
     - sign-off: every check PASS but record (outline moved)
     - +50.8
     - 0
     - +7.7
     - not kept
     - 0 router, 0 drc
     - 2,490 cells
     - 2026-12-26-outline-53
   * - top at 394.902 um width on the 128.79 um slice, flow only
     - 647a777
     - top
     - routed; trunk in the strip above the slices (stopped)
     - +92.0 (flow)
     - 0
     - +5.6 (flow)
     - not kept
     - 0 router
     - 41,390 (placed)
     - 2026-12-26-outline-53
   * - whole sign-off of the top, wider die and empty strip
     - 857b66d
     - top
     - sign-off: FAIL on electrical (one slew 1.2 ps over), levels and record; ir PASS (0.94% / 1.00%)
     - +84.8
     - 0
     - +6.9
     - not kept
     - 0 router, 0 drc
     - 8,345.7 cells
     - 2026-12-26-pin-pieces
   * - final layout: record runs, then release run of the slice
     - 26d35d7
     - slice
     - sign-off --release: PASS (29 checks)
     - +45.2
     - 0
     - +9.7
     - not kept
     - 0 router, 0 drc
     - 2,448 cells
     - 2026-12-26-final-signoff
   * - final layout: record runs, then release run of the top
     - 26d35d7
     - top
     - sign-off --release: PASS (30 checks); drop 0.94% / 1.00%
     - +82.3
     - 0
     - +2.2
     - not kept
     - 0 router, 0 drc
     - 7,888 cells
     - 2026-12-26-final-signoff
   * - make signoff from a clean clone
     - 71cb0a5
     - both
     - exit 0; SIGNOFF PASS at both levels; GDS byte for byte
     - +45.2 / +82.3
     - 0
     - +9.7 / +2.2
     - not kept
     - 0 router, 0 drc
     - 2,448 / 7,888 cells
     - 2026-12-26-final-signoff
   * - header port branch, scratch builds from the placement of 26d35d7 (three attempts and nine variants)
     - 550e83f+ (scratch)
     - top
     - final layout, flat timing
     - +36.6 (flat)
     - 0
     - +1.2 to +6.2 (flat)
     - not kept
     - 0 router
     - not kept
     - 2026-12-26-port-clocks
   * - header port branch: record runs, release run stopped
     - 1febb15
     - top
     - sign-off --record: PASS; slack lost from the tree 87.0% within 40 ps, under the 95% bar
     - +78.7
     - 0
     - +4.2
     - not kept
     - 0 router
     - 7,726 cells
     - 2026-12-26-port-clocks
   * - slice rebuilt byte for byte: record run, then release run
     - 1febb15
     - slice
     - sign-off --release: PASS (29 checks)
     - +45.2
     - 0
     - +9.7
     - not kept
     - 0 router, 0 drc
     - 2,448 cells
     - 2026-12-26-release-1.1
   * - global route stage a few cells at a time: record run, then release run of the top
     - 23380e1
     - top
     - sign-off --release: PASS (30 checks); drop 0.94% / 1.00%
     - +134.8
     - 0
     - +5.0
     - not kept
     - 0 router, 0 drc
     - 7,726 cells
     - 2026-12-26-release-1.1
   * - make signoff from a clean clone
     - 54140ff
     - both
     - exit 0 in 58 min 40 s; SIGNOFF PASS at both levels; GDS byte for byte
     - +45.2 / +134.8
     - 0
     - +9.7 / +5.0
     - not kept
     - 0 router, 0 drc
     - 2,448 / 7,726 cells
     - 2026-12-26-release-1.1
   * - release 1.2 ECO on the top of 23380e1, twelve attempts (four forms of the RTL patch, placement of the new cells, locking, repair margin)
     - a45cc05+ to f5015b9
     - top
     - ECO stage and final; sign-off in parts on attempts 4, 8 and 10
     - -867.4 to +59.6
     - down to 0
     - +0.2 to +6.2
     - 17 to 448 edges after the edits
     - 0 router
     - not kept
     - 2026-12-26-eco-1.2
   * - release 1.2 ECO: record run of ``lock_coordinator_eco``
     - 8e3ac25
     - top
     - sign-off --record: FAIL on the goal nets_rerouted (1,577, at most 800), 29 checks passed
     - +73.0
     - 0
     - +4.9
     - 17 edges after the edits
     - 0 router, 0 drc
     - 7,755 cells
     - 2026-12-26-eco-1.2
   * - release runs on the sources of release 1.2: slice and release 1.1's top
     - 139aa85
     - both
     - sign-off --release: PASS (slice 29 checks, top 30 checks)
     - +45.2 / +134.8
     - 0
     - +9.7 / +5.0
     - not kept
     - 0 router, 0 drc
     - 2,448 / 7,726 cells
     - 2026-12-26-release-1.2
   * - release 1.2 ECO: release run of ``lock_coordinator_eco``
     - 139aa85
     - top
     - sign-off --release: FAIL on the goal nets_rerouted alone, 30 checks passed; drop 0.94% / 1.00%
     - +73.0
     - 0
     - +4.9
     - 17 edges after the edits
     - 0 router, 0 drc
     - 7,755 cells
     - 2026-12-26-release-1.2
   * - make signoff from a clean clone, release 1.1 and the ECO
     - 139aa85
     - all three
     - exit 2 in 128 min 30 s: slice and release 1.1's top SIGNOFF PASS; the ECO SIGNOFF FAIL on its goal alone (29 checks passed); eco-correlation-slack 56.6%; all three GDS byte for byte
     - +45.2 / +134.8 / +73.0
     - 0
     - +9.7 / +5.0 / +4.9
     - not kept
     - 0 router, 0 drc
     - 2,448 / 7,726 / 7,755 cells
     - 2026-12-26-release-1.2
   * - release 1.2 ECO on the top of 23380e1, attempts 13 to 15 (changed nets routed among held wires; repair of the new cells alone)
     - 14bb6fc+ to 126f86a
     - top
     - ECO stage and final; sign-off's frozen check alone on a trial layout of attempt 13
     - +23.7 to +130.9
     - 0
     - +2.4 to +6.2
     - 17 edges after the edits
     - 0 router
     - not kept
     - 2026-12-27-eco-1.2
   * - release 1.2 ECO, attempt 15: record run of ``lock_coordinator_eco``
     - 126f86a
     - top
     - sign-off --record: OPEN, 29 checks passed, goals open on nets_rerouted (1,764, at most 800); eco-correlation-slack 100%
     - +137.3
     - 0
     - +5.0
     - 17 edges after the edits
     - 0 router, 0 drc
     - 7,768 cells
     - 2026-12-27-eco-1.2
   * - release 1.2 ECO, attempt 15: release run of ``lock_coordinator_eco``
     - 126f86a
     - top
     - sign-off --release: FAIL on the goal nets_rerouted alone (1,764, at most 800), 30 checks passed; record 24 of 24
     - +137.3
     - 0
     - +5.0
     - 17 edges after the edits
     - 0 router, 0 drc
     - 7,768 cells
     - 2026-12-27-release-1.2
   * - make signoff from a clean clone of 886c43f, disturbed and finished by hand in the same clone
     - 886c43f
     - all three
     - all three GDS byte for byte; slice and release 1.1's top SIGNOFF PASS (28, 29 checks); the ECO SIGNOFF OPEN (29 passed, goals open); every own check passed
     - +45.2 / +134.8 / +137.3
     - 0
     - +9.7 / +5.0 / +5.0
     - not kept
     - 0 router, 0 drc
     - 2,448 / 7,726 / 7,768 cells
     - 2026-12-27-release-1.2
   * - release 1.3 base, build 8: both levels rebuilt from the sources with revision 2, spares, latches and the pin plan (builds 1 to 7 stopped on the way)
     - 6c35ee2
     - both
     - final; router markers 0
     - +31.1 / +109.4 (flow, ECO stage)
     - 0
     - +10.9 / +6.2
     - 1 / 3 tracks
     - 0 router
     - not kept
     - 2026-12-27-base-1.3
   * - release 1.3, build 8: record and release runs of ``lock_slice`` and ``lock_coordinator``
     - 6c35ee2
     - both
     - sign-off --record and --release: slice SIGNOFF PASS (28, 29 checks), top SIGNOFF PASS (29, 30 checks); the top's header inputs took 456 hold buffers
     - +38.7 / +121.2
     - 0
     - +9.8 / +5.6
     - 1 / 3 tracks
     - 0 router, 0 drc
     - 2,499 / 7,862 cells
     - 2026-12-27-base-1.3
   * - release 1.3, build 9: the top with its header branch aimed at 32 and 34 ps before the mean; record and release runs
     - f0abc59
     - top
     - final; sign-off --record SIGNOFF PASS (29 checks); --release SIGNOFF PASS (30 checks, record 24 of 24)
     - +120.7
     - 0
     - +4.8
     - not kept
     - 0 router, 0 drc
     - 7,831 cells
     - 2026-12-27-base-1.3
   * - make signoff from a clean clone of f0abc59, empty HOME
     - f0abc59
     - both
     - exit 0 in 89 min 52 s; both GDS byte for byte; slice and top SIGNOFF PASS (28, 29 checks); every own check and failing case passed
     - +38.7 / +120.7
     - 0
     - +9.8 / +4.8
     - not kept
     - 0 router, 0 drc
     - 2,499 / 7,831 cells
     - 2026-12-27-base-1.3
   * - release 1.4, build 1: the top on the mended timestamp unit
     - e0f97e2
     - top
     - spare stage: "no room for an island near (329.4, 99.4)"
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not kept
     - 2026-12-27-release-1.4
   * - release 1.4, build 3: islands placed nearest first
     - d1a16a2
     - top
     - final; header branch 37.6 ps (FF) and 48.6 ps (SS) before the mean in flat timing; 462 hold buffers
     - +113.0 (flow)
     - 0
     - +6.0 (flow)
     - not kept
     - 0 router
     - not kept
     - 2026-12-27-release-1.4
   * - release 1.4, build 6: header branch aimed again on global routes
     - b82b690
     - top
     - final; sign-off --record SIGNOFF FAIL (28 checks passed; electrical: 13 SE pins at up to 0.363 ns against 0.32 ns)
     - +113.3
     - 0
     - not kept
     - not kept
     - 0 router, 0 drc
     - not kept
     - 2026-12-27-release-1.4
   * - release 1.4, build 7: held inputs repaired with their case analysis lifted
     - 02b0372 without the ECO margin
     - top
     - final; sign-off --only electrical,slack: electrical PASS, slack FAIL (hold -0.47 ps at one end)
     - +113.3
     - 0
     - -0.5
     - not kept
     - 0 router
     - not kept
     - 2026-12-27-release-1.4
   * - release 1.4, build 8: the ECO stage keeps 10 ps of hold; record and release runs
     - 02b0372
     - top
     - final; sign-off --record SIGNOFF PASS (29 checks); --release SIGNOFF PASS (30 checks, record 24 of 24)
     - +113.3
     - 0
     - +7.7
     - not kept
     - 0 router, 0 drc
     - 7,856 cells
     - 2026-12-27-release-1.4
   * - release 1.4: the slice, the same GDS as release 1.3's build of its flow
     - e0f97e2
     - slice
     - final; sign-off --release SIGNOFF PASS (29 checks, record 16 of 16)
     - +38.7
     - 0
     - +9.8
     - not kept
     - 0 router, 0 drc
     - 2,499 cells
     - 2026-12-27-release-1.4
   * - CI (.ci/run) from a clean clone, empty HOME
     - 1e2a6eb
     - both
     - exit 0 in 5 min 19 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 
   * - make signoff from a clean clone, empty HOME
     - b79c829
     - both
     - exit 0 in 27 min 33 s; both GDS byte for byte; slice and top SIGNOFF PASS (28, 29 checks); every own check and failing case passed
     - +38.7 / +113.3
     - 0
     - +9.8 / +7.7
     - not kept
     - 0 router, 0 drc
     - 2,499 / 7,856 cells
     - 2026-12-27-release-1.4
   * - CI (.ci/run) from a clean clone, empty HOME
     - 800424a
     - both
     - exit 0 in 5 min 36 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 
   * - CI (.ci/run) from a clean clone, empty HOME
     - a04f988
     - both
     - exit 0 in 4 min 41 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 
