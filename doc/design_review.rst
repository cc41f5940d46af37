Design review
=============

The plan was reviewed before design work, independently of its writing and from the requirements and the plan alone, by working concrete cases through it and recomputing its budgets. Each finding below has its failing case, its severity, the fix now in the specification (or the reason for none) and the test or run that covers it. A second reading of the plan brought the cases C1 to C6, a review of the revised specification the cases D1 to D11, the protocol models M1 to M4, and a reading of the first full pass F1 to F6.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Row R is held exclusive with one waiter W1. A release frees R and W1 goes to the dequeue engine. A shared acquire two slots later appends W2 and writes W1's next field at the edge at which the engine reads W1, which returns the old word. W1 is granted, the head becomes null with W2 as tail, and W2 is never granted.
     - serious
     - The engine's next pointer is bypassed against the tail links written at the same edge and the two before it, newest first. A read-ahead behind an incompatible waiter is cancelled.
     - slice bench ``test=hazards`` (release then append at 1, 2 and 3 slots, and at the end of a long queue), pipeline model
   * - R2
     - With one receive register per lane, a send at edge 0 lands at 1, frees at 2, the credit is back at 3 and the next send goes at 4: 250 operations per 1000 cycles.
     - serious
     - Every lane receiver is a FIFO of 4 entries, bypassed when empty, with the credit counter starting at its depth.
     - top bench ``test=peak``, slice bench ``test=same_row``
   * - R3
     - A commit of K1 (on chip) and K2 (at the host) acknowledged at ingress leaves before the slice finds the miss on K2, so K2 stays locked at the host or the header gets two responses.
     - serious
     - A commit takes a context and a commit-table entry, and one response leaves when every release is back: COMMIT_ACK, or COMMIT_FWD with the missed keys (see C3).
     - top bench ``test=commits``
   * - R4
     - Holding ingress for the busiest slice of a commit costs 1 to 3.5 cycles, about 813 headers per 1000 cycles on the workload against 796.
     - serious
     - Ingress takes a commit in one cycle into lane queues that accept up to eight entries a cycle.
     - top bench ``test=workload`` and its figure
   * - R5
     - One commit frees R1 (12 shared waiters) and then R2 (one exclusive waiter). The engine is busy with R1 and R2's hand-over is lost.
     - serious
     - A freed-row FIFO of 8 in front of the engine, with releases held at issue when it is full.
     - slice bench ``test=hazards``, pipeline model
   * - R6
     - A full grant queue holds a decision past its bypass window, so it decides on a stale row and can grant a second exclusive lock.
     - serious
     - No operation waits between its row read and its decision. Issue stops unless the grant queue has room for every operation in flight.
     - slice bench ``test=backpressure``, pipeline model
   * - R7
     - A release at holder count 0 wraps the count and jams the row. A key listed twice takes a count of 2 to 0.
     - serious
     - A release with no holder is dropped, counted and flagged. The second case is no longer a fault, because a key is now listed once per grant (see C4).
     - slice bench ``test=directed``, top bench ``test=commits``
   * - R8
     - The host removes K one cycle after an exclusive acquire of K. Ingress acknowledges at once, and the host takes K while it is held on chip.
     - serious
     - Install, remove and row reads return their outcome from the slice's decision through its grant lane.
     - slice bench ``test=directed`` (remove racing an acquire at 0 to 3 cycles), top bench ``test=config``
   * - R9
     - A timestamp reset clears the held value and toggles, and the core loads 0.
     - serious
     - A valid bit in the held word, set only by a sample taken outside reset. The core loads only a valid word (see C6).
     - top bench ``test=ts_reset``
   * - R10
     - ``rst_n`` falls just after an edge with valid and ready high, and the header is counted as sent while ingress resets.
     - serious
     - ``hdr_ready`` and ``rsp_valid`` are a flop ANDed with the synchronized reset (see C5).
     - top bench ``test=reset``
   * - R11
     - The decide stage has about 914 ps of logic to the SRAM's write pins, less any hold padding.
     - serious
     - The budget is stated to the SRAM pins, the SRAM-only work moves into cycle 4, and hold padding sits on the short branches.
     - placed timing of lock_slice at SS (decide stage +217.5 ps), slice sign-off (setup +36.9 ps)
   * - R12
     - SRAM hold buffers and repair put the placed slice at 56 to 64% on a 7,700 um2 outline.
     - serious
     - The outline is sized on the expected placed area, about 8,800 um2.
     - routed slice: 52.8% of its core
   * - R13
     - With contexts taken per slice, the 129th waiter of one slice is answered busy with 128 of its 256 waiter entries free.
     - serious
     - A context is taken from any bank with one free.
     - slice bench ``test=many_waiters``, top bench ``test=contexts`` (all 256 waiter entries of one slice in use)
   * - R14
     - The SRAMs alone give about 3 W/mm2 over the slice row, which scales to 1.9 to 2.5% of drop against the top's share of 1.5%.
     - serious, open
     - The top's M8 and M9 pitch, widths and feed points are chosen from this density at the first grid run.
     - slice sign-off: 0.436% against its 0.5%. Top, layout of 838a33c with the bump plan of 5e85d21: 1.34% on VDD and 1.30% on VSS with each slice's current taken in along its pins (make ir-spread), against 1.5%. Sign-off's check takes that current in at each pin's middle and reads 4.78% and 2.00% at the slices, a figure that no grid on this slice meets; still open on sign-off (runs/2026-12-26-top-drop.rst, runs/2026-12-26-layer-values.rst)
   * - R15
     - Alternating acquire and release on one row with a waiter uses three slots per pair, so offered operations reach only 667 per 1000 cycles.
     - minor
     - The same-row figure counts pipeline slots used, offered operations plus dequeues.
     - slice bench ``test=same_row``
   * - R16
     - Handshake at cycle 0 and response register loaded at the end of cycle 9 give exactly 10 cycles, the limit.
     - minor
     - Latency is defined handshake to handshake, and every FIFO is bypassed when empty.
     - latency assertion in the top bench

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - 256 acquires queue on each of two rows with exclusive holders, and all 512 contexts are in use. The holder's commit needs a context too, so it stalls or is answered busy for good.
     - serious
     - The last 16 contexts are kept for commits and slice operations. An acquire is answered busy once only those are left, and a commit that finds none waits.
     - top bench ``test=contexts``
   * - C2
     - A forward of K is on its way to the host when the host installs K. A second acquire is granted on chip and the host then grants the forward, so two transactions hold K exclusively.
     - serious
     - The interface states the host rule: install only a key with no holder or waiter at the host, stop granting it first, and send later forwards of it back as new acquires.
     - interface, host rule. The block cannot see the host, so no block test shows it. Top bench ``test=config`` runs the rule's sequence.
   * - C3
     - A commit forward carries a mask of missed positions, but the host never saw the commit's keys.
     - serious
     - The commit forward carries the missed keys, packed in commit order, with a count.
     - top bench ``test=commits``
   * - C4
     - Two shared grants of K to one transaction, and a commit listing K twice that ingress merges into one release, leave a holder count that never reaches 0.
     - serious
     - Keys are not merged. A commit lists a key once for each grant, and each listing is released.
     - top bench ``test=commits``
   * - C5
     - An asynchronously asserted reset reaches ``hdr_ready`` and ``rsp_valid`` untimed and can split the parser's or deparser's view of one edge.
     - serious
     - Both assertion and release of each reset are synchronized by plain flops, and the port gating uses that clocked output.
     - top bench ``test=reset``, timing of the port paths
   * - C6
     - A timestamp reset during a transfer changes the held valid bit inside the setup window of the 64 load enables, and the core copy becomes a mixture of two samples.
     - serious
     - The core captures data and valid bit in a staging register on the toggle, and the captured valid bit passes a synchronizer before it loads the copy. The timestamp reset clears only the valid bit.
     - top bench ``test=ts_reset`` (RTL simulation resolves each edge, so the structure itself is held by the crossing check)

Review of the revised specification
-----------------------------------

After the changes above, the revised specification was reviewed again in the same way, from the requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D1
     - Row K is held exclusive with one waiter. The release that frees it is decided in cycle 5, and the first dequeue is decided three cycles later. Requests decided in between see the row free with its waiter still queued, so a READ_ROW, a wrong release and a shared acquire get outcomes that differ from applying requests one by one.
     - serious
     - The interface now states the window and its outcomes. For clients that release only what they hold, the grants are unchanged and only their timing and statistics differ.
     - slice bench ``test=hazards``, reference model
   * - D2
     - Top registers balanced to 595 ps of insertion leave -25 ps on the response outputs.
     - none
     - The port budgets count from the mean clock arrival at the port registers, as the specification now derives, so insertion does not enter them.
     - sign-off ``sdc`` and ``slack`` on the port paths
   * - D3
     - A 10 um corridor has about 360 tracks on M4 and M6, against about 700 wires of lanes.
     - serious
     - The long buses run on M6 and M7 over the slices. The corridor alone still could not carry the wires into south-edge slice pins, so the slices' lane pins moved to their west and east edges and the corridor carries the clock trunk.
     - top global and detailed route with no overflow and no marker since the side-edge pins (run record Top global route and the corridor)
   * - D4
     - A dequeue issued blind behind an exclusive waiter is cancelled and wastes a slot, so the same-row figure either fails or counts wasted slots.
     - serious
     - Waiter entries are read before their dequeue is issued, and the figure counts only slots that apply an offered operation or grant a waiter.
     - slice bench ``test=same_row``
   * - D5
     - The dequeue path reads the waiter word in cycle 5 (218 ps clock to output), which leaves about 767 ps of decide logic.
     - minor
     - Removed by the fix of D4, since the waiter word is read before issue.
     - placed timing of lock_slice at SS
   * - D6
     - The interface freed contexts at the transfer and the specification at the response register, so the busy threshold differed by two.
     - minor
     - The specification and the interface now agree: a context is freed in the cycle after its response's transfer, and ingress sees it one cycle later.
     - top bench ``test=contexts``
   * - D7
     - RESPONSES could not count the header that reads it.
     - minor
     - The interface defines the value at the read.
     - top bench ``test=config``
   * - D8
     - A grant held in the port's skid entry while ``rsp_ready`` is 0 carries a timestamp older than 64 ns.
     - minor
     - The bound is stated for responses with ``rsp_ready`` at 1 in the 20 cycles before the transfer.
     - top bench ``test=ts_reset``
   * - D9
     - The top's flip-flops (about 10,600 in lane queues, commit table, FIFOs and port registers) need about 3,900 um2, more than the zones of the first floorplan allow.
     - minor
     - The zones are sized from the first synthesis of the top, and the outline is fixed at RTL freeze.
     - placed utilization of lock_coordinator
   * - D10
     - The dropped-row rule of the dequeue engine is reachable only with a release by a non-holder during a dequeue run. The SRAM power is densest in the merge zone, not over the slices.
     - minor
     - The rule stays, since such a release is possible. The IR derivation now names the merge zone.
     - slice bench ``test=hazards``, first power-grid run
   * - D11
     - READ_ROW's mode after the count returns to 0, the row word after a remove, scan inversion, and where a bad statistic index is answered were undefined.
     - minor
     - The interface now defines each.
     - top bench ``test=config``, scan shift simulation (not yet written)

Findings of the protocol models
-------------------------------

The Murphi models (see the protocol models' notes) found three faults in the dequeue engine as the specification first described it. Each is now stated in the specification, and each counterexample is a directed test.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The engine reads the head waiter at the freeing release's decision without taking an issue slot. A request issued in that cycle appends a waiter whose tail link the read misses, so a compatible waiter is left behind by its run.
     - serious
     - A waiter read that is not a dequeue's own takes the issue slot of its cycle.
     - pipeline model (``pipeline_read_in_free_slot`` must fail), slice bench ``test=model_traces``
   * - M2
     - An append writes the entry that the engine reads at the same edge. The read returns the old word, so the dequeue grants a stale context and mode.
     - serious
     - The link bypass carries the new waiter's context and mode with its id.
     - pipeline model (``pipeline_no_word_bypass`` must fail), slice bench ``test=model_traces``
   * - M3
     - A RELEASE issues while the freed-row FIFO holds rows, in the gap after a waiting row's first grant, and the FIFO overflows when only a full FIFO holds releases.
     - serious
     - Releases are held while the FIFO has no room for them and for the releases in cycles 4 and 5.
     - pipeline model (``pipeline_shallow_freed_fifo`` must fail), slice bench ``test=hazards``
   * - M4
     - A transaction that acquires again a key it holds, behind a queued exclusive waiter, waits for its own release.
     - minor
     - The interface forbids it. The block cannot detect it.
     - protocol model (``protocol_self_wait`` must deadlock)

Reading of the first full pass
------------------------------

The first full pass (layout of 838a33c) was read against the specification and the limits: the README, the pending list, the run records, the flow settings, both layout pictures and the constraints. The cases F1 to F6 came out of it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Sign-off's drop check of the top reads 4.78% on VDD and 2.00% on VSS at the slices, against 1.5%. Its model takes a block's current in at the middle of each supply pin shape, and each of the slice's twelve whole-height M5 pins a net put 6.7 mA there, 2.5 um of 0.216 um M5 from the nearest VDD stack; a VSS strap happened to cross the pins' middle.
     - serious
     - The slice's M5 pins are cut into pieces of 10.8 um, each centred on an M8 strap of its net, which the top aligns by query; the bump grid counts every site whose centre lies on the die (see the specification, IR drop).
     - sign-off's ir check of the top (0.94% and 1.00% in the release run of 26d35d7); ``make ir-spread`` as the cross-check and ``make ir-spread-fails``; ``make feed-points-check`` and its failing case
   * - F2
     - The outline declared with the RTL freeze leaves the routed slice at 50.8%, 2.2 points under the specification's 53%, with a thinly used band between the upper SRAMs.
     - moderate
     - The slice is cut to 473 rows (8,143.9 um2) on the frozen netlist, and the top is 156.06 um high and 3.56 um wider (62,184.6 um2), with the strip above the slices left empty at global placement.
     - ``make targets-lock_slice`` (52.5% on 26d35d7, 53% within one point); sign-off's goals (die area); runs/2026-12-26-outline-53.rst
   * - F3
     - Five mutants survive the benches: slice 108 and top 4, 13, 14 and 27.
     - moderate
     - Top 4, 13 and 14 are killed by checks on the clock gates and the row SRAMs and by a run past bit 19 of RESPONSES, in a bench that runs on the RTL only. Slice 108 and top 27 change no port and no register that is used, and stay listed.
     - sign-off's mutant check with the RTL-only bench; tb/README.rst, Surviving mutants
   * - F4
     - The own pending row ``limits_cells`` calls the cells limits a misstatement, although the limits' comments give them as ceilings at twice the estimate, and the specification gives no corrected planned size.
     - minor
     - The row is removed. The specification records the synthesized cells and placed instances of each level and of the block, and why the estimates are off.
     - ``make instances``; the specification, Planned size
   * - F5
     - The top carries 4,364 hold buffers, about a tenth of its instances, mostly on scan links between leaf groups and on the header inputs.
     - moderate
     - Each chain visits its leaf groups in a walk down the clock tree, and hold repair before routing pads only the ends under the margin: 2,456 at the top and 273 in the slice on 26d35d7. Most of the top's remaining buffers sit on the header inputs, whose registers are clocked after the budget's reference register; that is open.
     - ``make hold-buffers-LEVEL``; runs/2026-12-26-hold-buffers.rst
   * - F6
     - The slice's slack lost from the tree to sign-off is at 95.2% against 95%, so any change to the slice can push it under.
     - moderate
     - Both correlation figures are measured again on the final layouts. The layer values missed on the slice of 3a010d2 (M3 and M5 C) and were measured again there; on 26d35d7 C is within 1.8%, and the slack figures are 100% and 99.0%.
     - ``make correlation-rc``, ``make correlation-slack-LEVEL``; runs/2026-12-26-final-signoff.rst

Reading of release 1.0
----------------------

Release 1.0 (550e83f) was read as a hand-off, and the cases G1 to G5 came out of it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The header port's registers are clocked about 51 ps after the register that the port budgets count from (its early arrival against their late one at FF), so 1,839 of the top's 2,456 hold buffers pad the header inputs, and flat hold is +0.5 ps at ``hdr_data[243]``. The class moved by hundreds between rebuilds with no change to the constraints, so the tree sets it.
     - moderate
     - The header port's registers take a branch of their own from the root buffer, aimed before the mean at FF and SS, and each slice's clock pin gets one buffer so that the slices' registers no longer pull the mean below the top's. The ECO pads only failing hold ends. The minimum port delays stay the specification's. The global route stage sizes only a few cells at a time, so that it keeps what the tree stage sized and the slack lost from the tree to sign-off stays within the margin. In flat timing the header registers stand 23 ps (FF) and 28 ps (SS) before the mean (21 and 17 ps after it before), and flat hold is +6.2 ps at FF in both modes.
     - ``make port-arrivals``, ``make hold-buffers-lock_coordinator``, ``make flat-lock_coordinator``; runs/2026-12-26-port-clocks.rst
   * - G2
     - The top reads 26 of 30 mutants at a release, one from the 85% bar. Mutants 4, 13 and 14 are caught only by the RTL-only bench, which a release does not count.
     - moderate
     - Open. The 1.0 bench sources are locked, and release 1.2's bench patch did not take these checks in: sign-off's design check refuses a design bench that binds into kit cells and macros, which the checks for 4 and 14 need, and the run that catches 13 takes about 533,000 cycles, which gate simulation would repeat on two netlists from four starts. The patched top reads 26 of 30 at a release, as before, with no new survivor.
     - tb/README.rst, Surviving mutants and Revision 2
   * - G3
     - The hand-off timing views cover the functional mode only, so scan timing at the chip has no model.
     - minor
     - Release 1.2 hands off shift-mode views of both levels (``LEVEL_shift_CORNER.lib``), checked against flat timing in shift mode as the functional views are. The first check found the top's view up to 9.9 ps off at ``scan_in[3]``, whose 14 fF of wire the model takes as one load at the pin, so the ECO buffers each scan input at its pin. The top's sign-off in shift mode reads the slice's functional views, so the slice's scan pins are timed at the top by flat timing alone.
     - ``make handoff-check``, ``make handoff-check-fails``; doc/integration.rst, Hand-off views
   * - G4
     - Insertion delay is reported in the functional mode only, and not for ``ts_clk``.
     - minor
     - Flat timing reports the insertion of ``clk`` and ``ts_clk`` in both modes at every corner, with the 595 ps limit on ``clk``.
     - ``make flat-LEVEL``; README, Targets and results
   * - G5
     - The CI equivalence proof has never been seen to fail on a bad netlist.
     - minor
     - ``make equivalence-fails`` runs the same proof on the placed slice with one AND turned into an OR ahead of ``gnt_valid``'s register, and must see a difference. CI runs it after the proof.
     - ``make equivalence-fails`` in ``make ci``

Review of revision 2
--------------------

Revision 2 (release 1.2, the CONTEXT_RESERVE register) changes the architecture, so it was reviewed in the same way, from the requirements, the specification and interface as changed, and the RTL patch. The review worked the order rules, both ends of the range, resets and the 64-bit write data through the patched RTL in simulation of its own, and compared the compare flip-flops with the rule over 400,000 random cycles without a mismatch. The cases H1 to H4 came out of it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The interface says that the reserve is tested "when the header is taken", but never says that this is when ingress takes the header from the header port, which can be many cycles after its transfer. With the reserve at 510, two acquires held, the fifth lane out of credits and ``rsp_ready`` low, an ACQUIRE transferred with 510 contexts free is answered FORWARD, since both acquires have left by the time ingress takes it.
     - moderate
     - The interface's Contexts section now says when a header is taken (in the cycle after its transfer, or later while a header ahead of it waits), and that the reserve test, the context and the reads of CONTEXTS_FREE and HEADERS belong to that cycle. Revision 1 behaved the same; with the reserve at 16 the case needed 496 held contexts.
     - the interface, Contexts; the contexts run of the revision 2 bench (``reserve_edge``, ``reserve_next_cycle``), whose model applies the test when ingress takes the header
   * - H2
     - The specification gave the header rate at small reserves as placeholders.
     - moderate
     - The rates follow from the room rule: one header in three cycles at a reserve of 1, two in three at 2, one a cycle from 3 on. The contexts run measures 333, 666 and 1000 headers per 1000 cycles at 1, 2 and 3.
     - the specification, Context reserve; ``FIGURE reserve_rate_R`` of the contexts run, checked against the derived values
   * - H3
     - A compare flip-flop at one above the written reserve is never selected: a reserve write takes no context, so in the cycle after it no take is in flight.
     - minor
     - Removed from the RTL patch before the ECO's layout; the specification names three compare flip-flops.
     - the ECO's equivalence check (``equiv``) against the patched netlist; the contexts run's ``reserve_next_cycle``
   * - H4
     - The interface's Resets table lists what a core reset clears but not that CONTEXT_RESERVE returns to 16, so a drain set before a reset silently ends.
     - minor
     - The table says that CONTEXT_RESERVE reads 16 after a core reset.
     - the reset run's ``reserve_after_reset``

Review of the spare cells and lockup latches
--------------------------------------------

The plan of release 1.3's spare cells and lockup latches was reviewed by one reviewer who had no part in it, from the requirements, the plan and the specification, with the flow's spare stage, latch script and check read to test the plan's claims. The review recomputed the plan's numbers and worked cases through it. It ran no flow. The cases I1 to I10 came out of it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The top's spares are sized for the whole level, 431 spares somewhere on it, but a change can use only islands within the bound of its logic. On a 0.5 um grid over the ingress zone of a trial build, 60% of the points had two islands (64 spares) within 36 um, so a change of revision 2's size cannot be built within the bound anywhere.
     - serious
     - Open. The specification now states the spares that each zone carries and that a change of revision 2's size needs spares from beyond the bound. Sizing by place needs a reference change per zone, which we do not have.
     - open; the proposed test (revision 2's patch mapped onto the spares of release 1.3 within the bound, unmapped cells by class) was not run
   * - I2
     - The class mix falls short of revision 2's change at the minimum of 14 islands: 140 buffers against 161, 84 inverters against 95 and 42 complex gates against 87. An AOI21, OA211 or majority gate costs two or three spares.
     - serious
     - Partly. The plan's count stays at 14 islands, but the cover gives the built top 32 (320 buffers, 192 inverters and 96 complex gates against 161, 95 and 87), so the level as a whole carries revision 2's mix. Within the bound of one place it does not (I1). A complex gate that no spare matches is built from NAND, NOR and AOI22 spares at two or three each, as the specification states.
     - the floorplan check's spare_mix and spare_islands on both levels; the counts against the change's classes in the specification
   * - I3
     - A 24-bit register that loads under an enable needs a hold mux per bit (an AOI22 and an inverter) besides its flip-flop. Three islands within reach hold 24 flip-flops but only 6 AOI22 or OAI22 and 18 inverters, and the capacity check counts flip-flops only.
     - moderate
     - Open. The specification states that the capacity counts flip-flops only.
     - open
   * - I4
     - The bound's arithmetic is loose. At 0.22 fF/um an x1 spare costs 1.12 ps/um before the wire's own RC, and 36 um of M2 costs 43.6 ps, over the 40 ps allowed; the bound counts one wire, and the 40 ps is the tree stage's allowance, which routing uses up by sign-off.
     - moderate
     - The specification gives the cost per layer (33 um of M2 or 43 um of M3 for 40 ps), takes the bound as the mean of the two for one wire, and states that a path through a spare pays both its wires out of the slack of the routed design.
     - the specification, Spare cells
   * - I5
     - M3 closed over an island gives no access: every connection between the island's rows needs M3, so the island's own clock, scan enable and scan links must leave on crowded M2, and M2 stays open to other nets.
     - serious
     - Confirmed by the first routes of the slice: M3 closed over whole islands left 249 router markers at the islands, and over their gate rows alone 166, which the ECO rounds did not clear. The flow now keeps M4 free over the gate rows instead, clear of the supply's via stacks, and leaves M2 and M3 open. Access is argued, not measured.
     - the slice's route with 0 markers; the floorplan check's spare_free; the proposed access test (every spare pin joined from 20 um away with every other wire held) was not run
   * - I6
     - No placement blockage keeps other cells out of an island's box, and rows that step over a tap leave a gap inside it.
     - minor
     - No island stands over a tap any more, and the floorplan check fails on any other cell inside an island row. A placement blockage over the islands failed the placement check, since the spares and taps under it are fixed. Cells may still stand in the corners that uneven rows leave.
     - the floorplan check's spare_mix on both levels
   * - I7
     - Spare pairs go into the shortest chain with no bound on the distance, so a pair can join a chain whose flops stand in the other zone, up to about 350 um away at the top.
     - moderate
     - Confirmed on the first top build: a pair from the ingress zone joined chain 2 at the merge zone, and repair buffered the 330 um link until the chain walk lost it. Each pair now goes into the shortest of the chains that have a flip-flop within the bound of its island, so the core chains may part by up to 1% of the longest.
     - the floorplan check's chains, chains_cover, chain_balance and spare_chains on both levels
   * - I8
     - At the top, the latch rule that lost in the slice's trial was kept without figures, and links through the slices' pins, the header branch and buffers get no latch.
     - moderate
     - The top's trials were run at the tree stage. On a trial build, 113 latches on the links under the hold margin left 1,186 hold buffers against 1,409 without. On the final placement, 62 latches (13.6 um2) left 62 buffers (5.0 um2) against 155 (12.5 um2) without, 31 cells fewer for 6.1 um2 more. The latches are kept at the top and not in the slice, and the top's scan links between leaf groups took 31 hold buffers on the final layout against 197 on release 1.2. Links through slice pins and buffers are left as they are, and the kit's don't-use list keeps DLL* from repair while the flow places the latches itself.
     - the release record's latch trial; the top's hold buffers by class
   * - I9
     - Revision 2's figures do not add up: 212 patch cells and 144 repair buffers are 356, not 431.
     - serious
     - The ECO's log gives the rest: 64 buffers of its slew and load repair on the changed nets, 2 hold buffers, 4 buffers of a last setup repair and 9 scan input buffers, 435 in all, of which sign-off's frozen check counted 431 as added. The specification gives the classes by origin.
     - the specification, Spare cells
   * - I10
     - The slice's count rests on its share of the top's instances (14,717 of 49,800), but a change inside the slice is made once and applies to all four instances, and the area shares given are those of the minimum counts.
     - minor
     - The specification sizes the slice by that share as an assumption, since the slice has had no change, and gives the built counts and the slice's utilization with spares.
     - the floorplan check's utilization on the slice
