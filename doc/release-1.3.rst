Release 1.3
===========

Release 1.3 is the commit that last changes this note, on main. It is the
next base of both levels: revision 2 of the block (the CONTEXT_RESERVE
register, interface, Revisions) in the sources, and both levels built
again from them with spare cells for metal-only changes, lockup latches
where they remove hold buffers, a buffer at each scan input pin and the
pins of release 1.2. ``make signoff`` builds it from a clean checkout.
Releases 1.0 (550e83f), 1.1 (80989ff) and 1.2 (7b8c7a2) build from their
own commits (README, Releases).

What changed
------------

- rtl/ and tb/ took ``eco/rtl.patch`` and ``eco/tb.patch`` unchanged at
  f976d0e, and design.json runs the patched bench. The RTL is frozen again
  at that commit. rtl/ and tb/ equal release 1.2's patched sources byte for
  byte; their SHA-256 sums are below. Revision 2's new bench checks still
  fail on release 1.1's RTL, made again by reversing the patch
  (``make revision2-fails``, in CI).
- Spare cells at both levels (specification, Spare cells): islands of 32
  spares (8 scan flip-flops, 10 buffers, 6 inverters and 8 gates) with four
  tie cells, placed by a stage of their own after global placement, M4 kept
  free over their gate rows, every register within 36 um of an island, and
  the spare flip-flops on the scan chains and the clock tree. The hand-off
  lists every spare (``LEVEL_spares.txt``).
- Sign-off's structure check passes the tied spares at both levels with no
  allow entry; the top's configuration lists its lockup latches with their
  reason.
- Lockup latches (DLLx1) at the top on the 62 scan links between leaf nets
  whose hold slack was under the margin after the chain order. The slice
  keeps none, since its trials saved no hold buffer.
- The flow puts a buffer at each scan input pin, legalized there and
  fixed, as release 1.2's ECO did by hand.
- Both levels place their pins from a pin plan written from release 1.2's
  final DEF, so that ports, pin shapes, pin order and outline stay.
- Release 1.2's ECO configuration, its scripts and its pending row left
  the head; its miss stays in its release note and records.
- CI runs the top's floorplan check on its grid stage and the spare
  checks' failing cases, and no longer patches a copy of the sources.

Sources
-------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``rtl/lock_bypass_fifo.v``
     - ``c8a809750ca35d53b55bedb2d19a1c99bd49aa1bf39cfa62bab577f8c5a1c7f0``
   * - ``rtl/lock_clock_gate.v``
     - ``cdbb626b16d6800227e885bdc7b22db559f20c053c70975336c2f8c4209be342``
   * - ``rtl/lock_commit_table.v``
     - ``4a6c477c2302aece093e01c64b6eca2cc169118640a9c0d388d1b0db32f23320``
   * - ``rtl/lock_context_alloc.v``
     - ``291cc7fda36645ac9d9fae647b382601e5ac4952c406d89a0e5ff0e4d465c9bb``
   * - ``rtl/lock_context_store.v``
     - ``d4ef49e7cde9d6dc30557cc33ad78147dd8942547d62d9fd95572d21e673acf3``
   * - ``rtl/lock_coordinator.v``
     - ``dfa1284bd7065719354780bed3d4e2857043ac64b90a1acb9ac2e6795036ce16``
   * - ``rtl/lock_dequeue_engine.v``
     - ``f79240082664bc0adfb2d2fb5630611e06271f60e5b1a52b925c0399532a5de2``
   * - ``rtl/lock_grant_queue.v``
     - ``15f3581c0dcfea78bf81f68afe84174604f42f4273ee7220ec153f04edf62bed``
   * - ``rtl/lock_header_port.v``
     - ``d5f50a057dccc66ade35c6ef4be51db4de1df7c2e72c17f26bfdc7ac5db44fdd``
   * - ``rtl/lock_ingress.v``
     - ``0eda3fda25239eb212d22661a17c3fa868afb7cf8753633ee9e40ea05f0c15f2``
   * - ``rtl/lock_lane_queue.v``
     - ``feb6a7f6cf52e16b68641a1b1e20fc3f11ca1f5ab4f0a2dab9e7b095f397045d``
   * - ``rtl/lock_merge.v``
     - ``e9d5d8919279db92928832e5616cb7a33a37aa2698e75111946adf32b6570b56``
   * - ``rtl/lock_response_port.v``
     - ``1943db81f8eb8d0bb320d4d2c56b588298f761dade6c4a43b7b6a58b99cebd9e``
   * - ``rtl/lock_round_robin.v``
     - ``a4c881b4f49f9550bfd0cdf1debff545239529ad27b8139d258f15891515e5c7``
   * - ``rtl/lock_row_pipeline.v``
     - ``a93bc59fa92a9d8f9ce1e1c8db73a02fff6a807abd9e08cdcd12de3349b2c3fe``
   * - ``rtl/lock_row_store.v``
     - ``8cbd7eac9509e4afddc3587501c67a0ebcb5586e0330c1c90a74c947e1850ab0``
   * - ``rtl/lock_slice.v``
     - ``a5ed1dddaef62775057259590d5ee4e51ff6638ef58ee26f908016842f18312f``
   * - ``rtl/lock_slice_input.v``
     - ``f10b8a4e49442e9028c32630ca3f901c4a0ea7e75aa42206b6b38a0689487d5f``
   * - ``rtl/lock_slice_stats.v``
     - ``cd89058da721ca20f9ebc8ec1959843546085433d6d776e3c18a1f31027f1614``
   * - ``rtl/lock_sram_128x64.v``
     - ``71994c28a362ec0086279d63065b67d7564c3826569db6d3a81812b6e8fa016e``
   * - ``rtl/lock_sync.v``
     - ``ed31996323e067a595a45f8a3b949fbb3a0482d217906baf264a680c86d2a343``
   * - ``rtl/lock_timestamp.v``
     - ``ee0f01bd75337240ff441e5e84960a2a71e1e66b4b4fa1de8a64157f3e27a663``
   * - ``rtl/lock_top_registers.v``
     - ``e51fc716f1c18e6b17018301edaad6e0072ee511dbecc09ec2963ff1eaa4a7ed``
   * - ``rtl/lock_wait_queue.v``
     - ``2bcdefe8b707db552501e6a863021eb97e0757cb40862457c61b0f813c9c5913``
   * - ``tb/lock_checks.sv``
     - ``62e4e024544b182b2f3a13ffa8aab5b1df6313d61fe4190ac3804631c7dc020b``
   * - ``tb/lock_coordinator_tb.sv``
     - ``fb0e538e55222c75deceb85b922b1e0ab9913d64dd0368f99ddf749c46e05cbb``
   * - ``tb/lock_model.sv``
     - ``7af84b085c0f8d5a0b22cc22df3d9fd7417d347a7a2692e789f60b6df30fe0e7``
   * - ``tb/lock_slice_tb.sv``
     - ``1cc06cf4ee5cd3ed5e1523ad253067fb83d5066c242a5042f79856154b735dfd``
   * - ``tb/scan_shift.sv``
     - ``7698029fd1bd3d6e8504bc0d21905031b801a71f1c7a5edb075149d90cb746df``
   * - ``tb/xcheck.sv``
     - ``f2377ce8581eb55758fdee91cd1101140c784403c6f9187cdf615087ef7c2cce``

Verdicts
--------

Both levels were run with ``--record`` first, which renewed
runs/signoff.csv, and then with ``--release`` on the same build
(runs/2026-12-27-base-1.3.rst).

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff run --release``
   * - lock_slice
     - SIGNOFF PASS, 29 checks passed (record 16 of 16); not applicable: frozen, antenna, rebuilt, levels, faults
   * - lock_coordinator
     - SIGNOFF PASS, 30 checks passed (record 24 of 24); not applicable: frozen, antenna, rebuilt, faults

Figures against release 1.2
---------------------------

Release 1.2's slice is release 1.1's, and its top is the ECO of release
1.2 (attempt 15). Sign-off figures are those of the record and release
runs, flat figures those of ``make flat-LEVEL`` on the same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS, slice, sign-off
     - +45.2 ps
     - +38.7 ps (flat +31.0 ps)
   * - setup at SS, top, sign-off
     - +137.3 ps
     - +120.7 ps
   * - setup at SS, flat across the hierarchy
     - +36.6 ps
     - +31.0 ps (inside a slice)
   * - hold at FF, slice, sign-off
     - +9.7 ps
     - +9.8 ps
   * - hold at FF, top, sign-off, func and shift
     - +5.0 ps
     - +4.8 ps
   * - hold at FF, flat, func and shift
     - +6.2 ps
     - +6.1 ps
   * - insertion of clk, flat, SS / TT / FF, func and shift
     - 401.9 / 310.7 / 258.6 ps
     - 428.7 / 334.0 / 279.3 ps
   * - insertion of ts_clk, flat, SS / TT / FF
     - 74 / 53 / 41 ps
     - 70.1 / 49.9 / 38.7 ps
   * - insertion inside the slice, SS / TT / FF
     - 221 / 165 / 134 ps
     - 220.0 / 161.7 / 130.5 ps
   * - SLVT share, slice / top
     - 2.7% / 3.9%
     - 2.0% / 2.0%
   * - static drop, slice VDD / VSS
     - 0.433%
     - 0.449% / 0.380%
   * - static drop, top VDD / VSS
     - 0.942% / 1.000%
     - 0.940% / 1.004%
   * - slice utilization
     - 52.5%
     - 53.2% (with 46 um2 of spares)
   * - die area, slice / top
     - 8,143.9 / 62,184.6 um2
     - 8,143.9 / 62,184.6 um2
   * - channels between slices
     - 10.10 um
     - 10.10 um
   * - router markers, deck markers
     - 0, 0
     - 0, 0
   * - power, slice / top (typical, sign-off)
     - 56.27 / 273.61 mW
     - 56.30 / 274.23 mW
   * - cell area, slice / top (sign-off)
     - 2,475.6 / 7,768.1 um2
     - 2,499.4 / 7,831.1 um2
   * - cells at synthesis, slice / top
     - 11,813 / 36,441
     - 11,813 / 36,383
   * - placed instances without fill, slice / top / block
     - 14,717 / 49,800 / 108,668
     - 15,092 / 49,837 / 110,205
   * - spare islands, slice / top
     - none
     - 9 / 32 (288 / 1,024 spares)
   * - lockup latches, top
     - none
     - 62
   * - hold buffers, top, all / scan links between leaf groups / functional ports / internal
     - 711 / 197 / 44 / 459
     - 256 / 31 / 87 / 134
   * - hold buffers, slice
     - not given in release 1.2's note
     - 294 (52 between leaf groups, 25 at scan ports, 134 functional ports, 83 SRAM inputs)
   * - slack kept from the tree to sign-off, slice / top
     - 100% / 100%
     - 98.0% / 100%
   * - top shift views against flat timing at the scan inputs
     - within 1.0 ps (with the ECO's buffers)
     - within 0.8 ps at every corner

Reproduction and hand-off
-------------------------

``make signoff`` from a clean clone of f0abc59 with an empty HOME and
eight threads ended with exit 0 in 89 min 52 s. It rebuilt both GDS files
byte for byte, both sign-offs said SIGNOFF PASS, and every own check and
failing case passed with the figures above. The commits after f0abc59
change checks, documents and CI, but no stage of the flow.

``make handoff`` wrote both levels' views in both modes, the spare lists
(``LEVEL_spares.txt``) and the scan descriptions, listed with their SHA-256
in handoff/manifest.sha256, and ``make handoff-check`` and
``make handoff-check-fails`` pass on them. The integration notes give what
changed for chip integration (Integration notes, What changed from release
1.2).

What is open
------------

- The review of the spare plan leaves open the sizing by place (I1), the
  complex gates by place (I2), the enabled-register kit (I3), the longest
  spare scan link (I7) and the access test, which was not run (I5).
- Why routing moved the top's header branch behind the tree stage's
  estimate on this release was not traced; the aim allows for it.
- Mutants: slice 108 and top 27 survive as equivalent, and top mutants 4,
  13 and 14 are caught only by the RTL-only bench, so the top reads 26 of
  30 at a release (review row G2).
- The top's sign-off in shift mode reads the slice's functional views.
- SRAM figures are estimates (typical-only timing view, 4 mW a macro).
