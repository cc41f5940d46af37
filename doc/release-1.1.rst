Release 1.1
===========

Release 1.1 is the commit that last changes this note, on main. Its top
is the layout of the flow of 23380e1, and its slice is that of release
1.0, rebuilt byte for byte (GDS, DEF and timing views) by the same flow.
The RTL stays frozen at 2cc050a and the testbench at release 1.0's. The
hand-off views are listed with their SHA-256 in handoff/manifest.sha256.
Release 1.0 (550e83f) builds from its own checkout with ``make signoff``:
a clean clone at 71cb0a5, whose flow it shares, rebuilt both of its GDS
files byte for byte.

What changed
------------

Release 1.0 padded the header inputs with 1,839 of the top's 2,456 hold
buffers and left +0.5 ps of flat hold at ``hdr_data[243]``, because the
header port's registers were clocked after the register that the port
budgets count from. Release 1.1 fixes that in the top's clock tree
(runs/2026-12-26-port-clocks.rst):

- The header port's 515 registers, found by query as the ends of paths
  from ``hdr_valid`` and ``hdr_data``, take a branch of their own from the
  root buffer, through a chain of delay buffers chosen for aims at FF and
  SS. Flat timing reads them 23 ps (FF) and 28 ps (SS) before the mean, so
  that their input paths need almost no padding.
- Each slice's clock pin has one BUFx12f ahead of it. The slices'
  registers had stood 14 ps (FF) and 18 ps (SS) before the top's in
  release 1.0, pulling the mean below the registers that the flow sees.
  They now stand within about 1 ps.
- The ECO's hold repair pads only the ends under the margin, and the top
  repairs hold to 6 ps.
- The global route stage's setup repair changes a few cells at a time at
  the top. Sizing every cell for slack and area there had taken back what
  the tree stage sized, and on the first build of this release (1febb15)
  65 of the 500 worst ends lost more than the tree stage's 40 ps on the
  way to sign-off (87.0% within, against the 95% that the statement of
  work asks). On 23380e1 all 500 stay within it.
- The slice's views carry its mean register latency at each corner, which
  the top's tree stage reads.

The minimum port delays stay the specification's, and the sign-off
constraints are unchanged. Two smaller items came with the release:

- Flat timing reports the insertion of ``clk`` and ``ts_clk`` in both
  modes at every corner.
- ``make equivalence-fails`` runs the CI's equivalence proof on the placed
  slice with one gate changed, and must see it fail. CI runs it.

Targets of this release
-----------------------

Hold buffers are counted by ``make hold-buffers-lock_coordinator`` with
the timing of sign-off's record runs, flat timing by
``make flat-lock_coordinator``.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.0 (26d35d7)
     - release 1.1 (23380e1)
   * - hold buffers on functional ports
     - at most 150
     - 1,839
     - 44
   * - hold buffers in all
     - at most 1,000
     - 2,456
     - 709
   * - flat hold at FF, func and shift
     - at least +5 ps
     - +0.5 ps
     - +6.2 ps
   * - setup at SS, sign-off and flat
     - at least 0
     - +82.3 / +36.6 ps
     - +134.8 / +36.6 ps
   * - setup at SS of the header inputs, flat
     - (given)
     - 163.1 ps
     - 202.1 ps
   * - hold at FF of the header inputs, flat
     - (given)
     - 0.5 ps
     - 8.6 ps

Sign-off's own hold figure at the top, which times the slices by their
views, is +5.0 ps at FF (+2.2 ps in release 1.0), into the write enable of
a context SRAM.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - top cell area, sign-off
     - 7,888.3 um2
     - 7,726.2 um2
   * - top placed instances, without fill
     - 51,393
     - 49,421
   * - block placed instances
     - 110,261
     - 108,289
   * - top power, sign-off, typical
     - 273.76 mW
     - 273.49 mW
   * - top wire length, sign-off
     - 656,007 um
     - 654,150 um
   * - insertion, flat, SS / TT / FF
     - 391.7 / 294.1 / 242.4 ps
     - 399.4 / 308.6 / 258.4 ps
   * - SLVT share at the top
     - 5.0%
     - 3.4%

The power falls by 0.27 mW (0.1%), although the top has 1,747 fewer hold
buffers. Of its 273.49 mW, 224.76 mW are the four slices at their own
run's 56.19 mW, which this release does not change, and the four context
SRAMs 34.9 mW (18.9 mW from Liberty and 16 mW assumed). The top's own
cells take the remaining 13.8 mW (14.1 mW in release 1.0), of which the
buffers were a small part.

Verdicts
--------

The slice's release run was made on its rebuilt layout, whose GDS, DEF and
timing views are byte for byte release 1.0's. The top's figures were
recorded first in runs of their own (``--record``), and its release run
compared with them (runs/2026-12-26-release-1.1.rst).

.. list-table::
   :header-rows: 1

   * - level
     - ``signoff run --release``
   * - lock_slice
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - lock_coordinator
     - SIGNOFF PASS, 30 checks passed; not applicable: frozen, antenna, rebuilt, faults

signoff/pending holds no row of a sign-off check, and under the project's
own keys lists the mutants that still survive, as in release 1.0.

Correlation
-----------

- Layer R and C against OpenRCX, on the rebuilt slice: C within 1.8% and
  R within 0.1% on M2 to M5, as in release 1.0 (``make correlation-rc``).
- Setup slack lost from the tree stage to sign-off on the 500 worst ends,
  against the tree stage's 40 ps: the slice 100% (median -6.5 ps, worst
  +22.1 ps, its release run), the top 100% (median -22.7 ps, worst +5.5 ps, its release run), against 99.0% in release 1.0 and 87.0% on 1febb15.

Review findings
---------------

- G1, port-register clocking: fixed, as above.
- G2, the top's mutant figure at a release: open. The testbench of
  release 1.0 is locked and no new bench file was added, so the top still
  reads 26 of 30 at a release.
- G3, scan timing at the chip: open. The hand-off Liberty covers the
  functional mode only.
- G4, insertion in shift mode and of ``ts_clk``: fixed. Flat timing reports
  both clocks in both modes at every corner (``make flat-LEVEL``).
- G5, the CI equivalence proof's failing case: fixed. ``make
  equivalence-fails`` runs in CI, and found the changed gate at
  ``gnt_valid`` in 40 s there.

Hand-off and reproduction
-------------------------

``make signoff`` ran from a clean clone at 54140ff, with an empty HOME,
and exited 0 in 58 min 40 s:

- both GDS files were rebuilt byte for byte equal to those of the release
  runs;
- the slice gave SIGNOFF PASS with 28 checks and the top SIGNOFF PASS with
  29, the lock check having nothing to compare in the clone, and both record
  checks passed against runs/signoff.csv (16 and 20 figures);
- flat timing, the port arrivals, the hold buffer classes (709, 44 on
  functional ports), the targets, the scan walk and shift, the drop
  cross-check, the kit check, both correlations and every failing case
  passed, with the figures of the README.

``make handoff`` and ``make handoff-check`` on the working build of
23380e1 wrote the views listed in handoff/manifest.sha256 and passed
(Liberty within 1.0 ps of flat timing at ``hdr_*`` and ``rsp_*``), and
``make handoff-check-fails`` saw each damaged view fail. In the clean clone,
``make handoff`` (3 min 9 s) then wrote a manifest equal to the committed
one.

CI (``.ci/run``) passed from clean clones with an empty HOME at dd7f061
in 18 min 37 s and at 54140ff in 16 min 53 s, each beside a sign-off run.
The commits after 54140ff change documents only.

Known limits
------------

- The SRAM model has a typical timing view only, derated at the slow and
  fast corners, and a power figure of 4 mW from the limits. Every figure
  that touches an SRAM is an estimate.
- Two mutants change no port and no register that is used, and survive:
  slice 108 and top 27. Top 4, 13 and 14 are killed only by the RTL-only
  bench, which sign-off does not count at a release.
- The hand-off Liberty covers the functional mode only.
- The header port's registers stand 28 ps before the mean at SS, close to
  the tree's 30 ps skew bound, and the branch's delay chain is chosen on
  the tree stage's estimate, which routing moved by 6 ps (FF) and 13 ps
  (SS). A change to the top's placement can move the branch by some
  picoseconds; ``make port-arrivals`` measures it.
- Lockup latches were not tried; 197 hold buffers sit on scan links
  between leaf groups.
- The top's floorplan check is not in CI.
