Lock coordinator specification
==============================

The lock coordinator is the two-phase-locking engine of one pipeline of the offload switch. It keeps 2,048 lock rows on chip in four identical slices, grants or queues each lock request, forwards what it does not hold to the host lock server, and returns one response per header to the deparser. It runs at 850 MHz on ASAP7. What is seen at the ports and registers, with every format and ordering rule, is in the Lock coordinator interface. This note covers the inside of the block, its floorplan and clocking, and the derivation of its sizes and margins.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level
     - ``lock_coordinator``
   * - partition, hardened once and placed four times
     - ``lock_slice``, instances ``u_slice0`` to ``u_slice3``
   * - modes
     - ``func``, ``shift``
   * - clocks
     - ``clk`` (1176 ps), ``ts_clk`` (6400 ps), both 10 ns in ``shift``
   * - SRAM wrapper
     - ``lock_sram_128x64`` around ``fakeregfile_128x64`` (1R1W, 128 x 64)
   * - clock gate, synchronizer
     - ``lock_clock_gate``, ``lock_sync``
   * - sizing parameter
     - ``GRANT_QUEUE_DEPTH``, 8 to 24

Rates and latency
-----------------

Two 400GbE ports carry at most 676 M lock frames per second at the 128-byte minimum. At 850 MHz that is 0.795 headers per cycle, so the workload bound is 796 headers per 1000 cycles. The remaining quarter of the cycles covers the fan-out of commits into releases.

A header taken at edge 0 is answered at edge 10 without contention, which is the limit of 10 cycles. There is no spare cycle, so every FIFO in the path is bypassed when empty and the two corridor crossings are wire only.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - unit
   * - 0
     - header transfer into the port register
     - ingress
   * - 1
     - decode, hash of up to 8 keys, context allocation, write into the lane queues
     - ingress
   * - 2
     - lane register to the slice input FIFO across the corridor
     - steering
   * - 3
     - row SRAM read, address from the FIFO head
     - slice
   * - 4
     - row word and its precomputed flags into the read register
     - slice
   * - 5
     - bypass against the two rows in flight, decision, row write
     - slice
   * - 6
     - grant queue (bypassed when empty) into the slice output register
     - slice
   * - 7
     - grant lane across the corridor into the merge input FIFO
     - merge
   * - 8
     - arbitration, context SRAM read
     - merge
   * - 9
     - response built with the context and the timestamp, into the response register
     - merge

The response register drives ``rsp_valid`` from edge 9, so the deparser takes the response at edge 10.

Hash
----

Each 24-bit key ``k`` is folded into 11 bits::

    h = k[10:0] ^ k[21:11] ^ {9'b0, k[23:22]}

The slice is ``h[1:0]`` and the row within the slice is ``h[10:2]``. Row ``r`` lives in row bank ``r[1:0]`` at address ``r[8:2]``. Different keys can share a row, so every row holds the full key as its tag.

Ingress
-------

The header port register is a two-entry skid buffer, so ``hdr_ready`` is a flip-flop. It is ANDed with the core domain's synchronized reset and with an init-done flag that rises when all four slices have returned their first credits. Its flip-flop is set only while the free contexts exceed the headers held in the port (by two when a header is being taken), because a header cannot be refused once taken and ``hdr_ready`` is settled before the header is seen.

In cycle 1 ingress decodes the header and decides one of three paths:

- ACQUIRE and slice configuration operations take a context and send one request to their slice's lane queue.
- COMMIT takes a context and a commit-table entry and writes one RELEASE for each listed key into the lane queues, up to eight in one cycle, each with its position in the commit.
- Top-register operations, ERROR, and ACQUIRE without a context are answered at once on the fifth lane, which carries the full ids and needs no context.

A lane queue has 16 entries and takes up to eight writes in one cycle. Each lane sends at most one request per cycle to its slice, in order, while it holds a credit. A header waits in the skid buffer (``hdr_ready`` falls) when its entries do not fit, when a COMMIT or slice operation finds no context or no commit-table entry, or when the fifth lane has no credit.

Contexts are allocated from any of the four context banks that has one free. A bank is a 128-bit free map, and one context is found per cycle. A context's ids (txn, client, seq) are registered in cycle 1 and written into the context SRAM word at the east end one or two cycles later, after crossing the block. The context is read no earlier than cycle 8. An ACQUIRE is answered BUSY once CONTEXT_RESERVE or fewer contexts are free (16 after reset, a top register since revision 2). The reserved contexts are kept for commits and slice operations, so a commit can always start, and a commit that finds none waits, since every earlier commit finishes and frees its context. The register stands in the allocator. A write is decoded from the header port and the fifth lane's credits, not from the header's take, into one flip-flop, beside a copy of the header's value, and the kept reserve takes that value one cycle later, so the reserve in force is the copy while the write flag is set. The compares are made a cycle ahead, on the next free count, into three flip-flops: at the reserve in force and one above it, and at the value of the header in the port. The header's decode then only selects among them by the write flag and the take still in flight. A write takes no context, so in the cycle after a write no take is in flight and the compare at the written value needs no second flip-flop. Its range is derived under Context reserve.

Context store
-------------

Four ``lock_sram_128x64`` hold 512 contexts of 64 bits. Context ``c`` lives in bank ``c[8:7]`` at address ``c[6:0]``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[23:0]``
     - txn
   * - ``[39:24]``
     - client
   * - ``[55:40]``
     - seq
   * - ``[56]``
     - ACQUIRE: its mode. Configuration: 1 for a row operation, whose response returns the key
   * - ``[63:57]``
     - 0

The merge reads the context in cycle 8. The response port carries the context id with the response and frees it in the cycle after the transfer. A context is never read and written in the same cycle, because it is written only at allocation.

Slice
-----

A slice holds 512 rows in four row SRAMs and 256 waiter entries in two waiter SRAMs, and handles one operation per cycle. The row word is given in the interface. A waiter entry is a 64-bit word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[8:0]``
     - context
   * - ``[9]``
     - mode, 1 exclusive
   * - ``[17:10]``
     - next entry id
   * - ``[63:18]``
     - 0

Entry id ``e`` lives in waiter bank ``e[7]`` at address ``e[6:0]``. The next field of the tail entry is don't-care, since the row's length tells where the queue ends.

Row pipeline
~~~~~~~~~~~~

In cycle 3 the issue stage takes the head of the input FIFO (or a dequeue, which has priority) and reads the row. Only the row SRAM of the row's bank is read, so a slice reads at most one row SRAM in a cycle, and none in a cycle in which nothing issues. The decided row is written at the end of cycle 5, and a read at that same edge returns the old word. So the decision in cycle 5 depends on the rows decided in the two cycles before it. The bypass compares the row index with exactly those two and takes the newer match. A third write in flight cannot occur.

Work that needs only the SRAM word is done in cycle 4, ahead of the read register: the tag compare, the holder count plus and minus one, and the queue flags. The compares against the rows in flight are made a cycle early as well. The decide stage (cycle 5) then selects between the read word and the two bypassed words and applies the rules below.

No operation ever waits between its row read and its decision. The issue stage stops unless the grant queue has room for every operation in flight (cycles 3 to 6), and it holds a RELEASE while the freed-row FIFO is full.

Decision rules
~~~~~~~~~~~~~~

- ACQUIRE with a tag miss: FORWARD.
- ACQUIRE with a tag hit and an empty queue: GRANT if the row has no holder, or if both are shared and the count is below 511. The count goes up by one and the mode is set.
- Any other ACQUIRE with a tag hit: a waiter entry is taken from the bank other than the tail's (from bank 0 if it has one free and the queue is empty, else bank 1). The new entry and the old tail's next field are written at the same edge, the next field through the write mask. With no entry free there, BUSY with status 2.
- RELEASE with a tag miss: RELEASE_MISS. With a tag hit and a count of 0: RELEASE_NO_HOLDER, and the row is unchanged. Otherwise the count goes down by one. When it reaches 0 with a queue behind it, the row is pushed into the freed-row FIFO.
- INSTALL, REMOVE and READ_ROW as in the interface. REMOVE writes a row word of 0. READ_STAT returns a counter.
- The holders' mode is left as it was when the count falls to 0.

Dequeue engine
~~~~~~~~~~~~~~

The freed-row FIFO holds 8 rows. The dequeue engine takes one row at a time and grants its waiters strictly in queue order, one per cycle. A dequeue takes the pipeline slot of one operation, reads the row like any operation and writes it through the same path, so the row bypass covers it. It reads the head entry in the waiter SRAM, grants it (GRANT with the waiter's context and mode, and the row's tag), frees the entry and moves the head to the next entry. The engine stops after an exclusive waiter, when the queue is empty, or when the next waiter is exclusive behind shared ones. A row taken from the freed-row FIFO whose holder count is no longer 0, or whose queue is empty, when its first dequeue is decided (a release by a non-holder can meet a dequeue run of the same row) is dropped, and its waiters wait for the next release that frees the row.

When the engine is idle and no row is waiting, it takes the freed row straight from the release's decision and reads the head waiter at that edge, so its grants follow one per cycle. A row freed while a run is going waits in the freed-row FIFO and reads its head from the row word when its turn comes, which leaves a gap of two slots after its first grant that other requests may fill. The engine reads every waiter entry before it issues that waiter's dequeue, so a pipeline slot is used only for a waiter that is granted. The next pointer read from one waiter bank addresses the other bank in the following cycle. A waiter SRAM read at the edge that writes the same word returns the old word, so the engine's next pointer is bypassed against the tail links written at the same edge and at the two edges before it, the newest winning. The read-ahead of the waiter after the last one granted is cancelled when that waiter turns out to be incompatible, and it takes no pipeline slot.

Grant queue and lanes
~~~~~~~~~~~~~~~~~~~~~

Results leave through the grant queue of ``GRANT_QUEUE_DEPTH`` entries into the slice output register, under credits from the merge. The queue is bypassed when empty. The input FIFO has 4 entries, is bypassed when empty, and returns a credit for each request that leaves it.

Clearing and statistics
~~~~~~~~~~~~~~~~~~~~~~~

After reset the slice writes zeros to all 512 rows (four banks in parallel, 128 cycles), fills both free lists, and only then returns its first credit. It keeps the ten 32-bit statistics of the interface.

Merge
-----

The merge has five input FIFOs of 4 entries (four grant lanes and the fifth lane), each bypassed when empty, and a commit table of 16 entries.

- The commit's keys are written into its commit-table entry from the header when the entry is allocated. Release results update the entry at lane rate, never enter the merge FIFO, and take no response slot. Each entry records, per key position, whether the result is back and whether it missed, and one no-holder flag. Results for different positions never collide, so up to four land in one cycle. The missed keys are packed in the cycle that builds the response.
- A commit entry whose results are all back becomes ready, and the ready entries form a sixth source for the arbiter.
- The arbiter picks one source per cycle in round-robin order among the sources with something to send, and only when the response register is free or being emptied.
- In cycle 8 the context SRAM is read for results that carry a context. In cycle 9 the response is built (ids from the context, or from the fifth lane) and stamped with the timestamp copy if it is a GRANT, and loaded into the response register, which has a skid entry behind it.

Timestamp unit
--------------

The timestamp domain samples ``ts_value`` into a held register with a valid bit, and passes it to the core by a toggle handshake:

- On a ``ts_clk`` edge at which the request toggle equals the synchronized acknowledge, the held register takes ``ts_value``, its valid bit is set, and the request toggle flips. The timestamp reset clears only the valid bit and the toggle, never the held data.
- The core synchronizes the request toggle. When it changes, the core captures the held data and the valid bit into a staging register.
- The captured valid bit goes through a synchronizer before it enables the load of the visible copy, so the 64 load enables see one settled value. The held data cannot change until the core acknowledges.
- After the load decision, the core flips its acknowledge toggle.
- The core also synchronizes ``ts_rst_n`` on ``clk``. While that copy is low, the core starts no capture and loads nothing into the visible copy. The timestamp domain clears its valid bit and toggle two or three ``ts_clk`` edges after its reset falls, about 19 ns at most, while a core reset of its minimum length ends after about 12 ns, so without this a core reset that overlaps a timestamp reset could end first and load the word held from before the timestamp reset.

A timestamp reset in any cycle of a transfer therefore leaves either the old copy or the new sample, never a mixture, and never zero. The round trip is about 3 ``ts_clk`` cycles and 7 ``clk`` cycles (about 28 ns), so the copy is at most two round trips old, within the 64 ns of the interface.

Resets
------

Each domain has a reset synchronizer of two plain flip-flops, which synchronizes both assertion and release. The timestamp reset has a second one on ``clk``, which holds off the core's side of the timestamp handshake (see Timestamp unit). Its output drives the port gating of ``hdr_ready`` and ``rsp_valid`` and the synchronous resets of that domain. Every other flip-flop has a synchronous reset or none, since ASAP7's scan flip-flops have no reset pin. The core reset reaches each slice as a registered ``rst_n``.

The minimum lengths of the interface cover the two synchronizer stages, the slice's registered reset and one clearing edge, with margin. A reset of one domain alone leaves the other running. A core reset alone discards headers and responses in flight. The slices' clearing then takes 128 cycles, so ``hdr_ready`` rises about 135 cycles after ``rst_n``.

Test
----

Every flip-flop but the synchronizers is a scan flip-flop (SDFH, QN only, so chains invert). Each slice has 8 chains, which the top threads into its 8 core chains, and the timestamp domain has a chain of its own. Clock gates are ICG cells behind ``lock_clock_gate``, with their test enable on ``scan_en``. Chains are stitched by location after the first placement, and once the clock tree stands the flops of each chain are regrouped by leaf clock net, so that most links join flops of one leaf and need no hold buffer. The scan ports are declared in the RTL at both levels, so the slice's abstract and its RTL agree. Each scan input meets a buffer within 5 um of its pin, so that the wire to the first cell is inside the views' timing model. Spare flip-flops are scan flip-flops on the chains (see Spare cells).

Clocking
--------

The top's clock trunk runs from ``clk`` at the middle of the south edge along the south corridor to the four slice clock pins (each at the middle of its slice's south edge) and to both zones. Insertion delay is at most 350 ps inside a slice and at most 595 ps from ``clk`` to any flip-flop or SRAM, so the top's part up to a slice pin is at most 245 ps. The top's registers are balanced to the slices' registers, because every lane runs between them. SRAM clock pins are on the register tree.

The port budgets count from the register nearest the mean clock arrival, with a minimum delay of 0, and the reference's clock path shares no common-path credit with a port register's. A header register clocked at the reference would still need about 12 ps of hold delay on each ``hdr_data`` bit at FF (19 ps of derate on the two clock paths, 8 ps of uncertainty and 7 ps of hold time against a 27 ps input path). The header port's registers are therefore clocked by a branch of their own from the root, 20 to 30 ps before the mean at every corner, within the tree's 30 ps skew bound. Their input paths keep over 100 ps of setup slack at SS, so the earlier clock costs little there. Each slice's clock pin has one buffer ahead of it so that the slices' registers, which the tree builder balances by their longest clock path, stand at the top's mean rather than before it. The response port's registers stay at the mean.

Register banks that load rarely (lane queue slots, commit-table entries and grant queue entries) are clocked through ``lock_clock_gate``. Its output follows the high phase of ``clk`` in every cycle whose enable (or ``scan_en``) is 1 at the rising edge, and stays low otherwise. A gated register therefore loads only at a rising ``clk`` edge, and only when enabled.

Floorplan
---------

Each slice has its six SRAMs in two columns of three along its west and east edges, pins facing the logic between them (the west column mirrored). The row pipeline sits between the read-data pins. The request pins, with the reset, test and scan inputs, are on the west edge and the grant pins, with the scan outputs, on the east edge, both on M4 below the lowest SRAMs, so that the top reaches them from the channels and zones beside the slice; the clock pin is at the middle of the south edge.

The top is a rectangle of about 2.5:1 with the four slices in a row and plain channels of 10 um between them, which hold no cells. The ingress zone is at the west end, where the headers enter. The merge zone is at the east end, where the responses leave, with the four context SRAMs in two stacks of two from its north edge down, one at its west side (mirrored) and one at its east side, their pins facing the merge logic between them, so that the lower half of the zone is open on every layer to the wires from the slices. A corridor along the south edge carries the clock trunk to the slices' clock pins; global placement leaves it empty under the slices. The long buses (grant lanes, fifth lane, context writes) run on M6 and M7 over the slices, which use only M1 to M5.

The corridor was planned at about 10 um. While the slices' pins were on their south edges, every wire into a slice pin had to reach it along the corridor, because the slices block M1 to M5, and at 10 um the global route found 1,691 nets crossing the corridor under the third slice against 1,587 tracks. The corridor is 21.6 um. With the side pins and the two SRAM stacks the top routed clean (see the run records). Global placement also leaves empty the strip between the slices and the north edge, which belongs to no zone: left open, it took the queues of the third and fourth lanes on their way east, and the clock trunk followed them over the slices. The timestamp enters on the north edge at the east end. Top signals may cross the slices on M6 and M7. Slices route on M1 to M5 with supply pins on M5, and the top uses M1 to M7 for signals and M8 and M9 for its power mesh.

Pins of the views
-----------------

From release 1.3 on, each level's pins are placed from a pin plan written from release 1.2's final layout (``constraints/LEVEL/pins.tcl``), so that ports, pin shapes, pin order and outline stay those of release 1.2 whatever order synthesis gives the bus bits. The abstracts of both levels carry their signal pins on the die edge, on M4 along the west and east edges and on M3 along the north and south edges, and their supply pins on the top layer of each level's grid. Spans are measured from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - edge
     - span (um)
     - layer
   * - ``lock_slice``
     - ``req_valid``, ``req_data``, ``req_credit``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - west
     - y up to 19.44, below the lowest SRAMs
     - M4
   * - ``lock_slice``
     - ``gnt_valid``, ``gnt_data``, ``gnt_credit``, ``scan_out``
     - east
     - y up to 19.44
     - M4
   * - ``lock_slice``
     - ``clk``
     - south
     - x from 30.617 to 32.617, the middle within 1 um
     - M3
   * - ``lock_slice``
     - ``VDD``, ``VSS``
     - straps over the core, in pieces of 10.8 um (see IR drop)
     - 
     - M5
   * - ``lock_coordinator``
     - ``hdr_valid``, ``hdr_ready``, ``hdr_data``
     - west
     - whole edge
     - M4
   * - ``lock_coordinator``
     - ``rsp_valid``, ``rsp_ready``, ``rsp_data``
     - east
     - y up to 84.24, below the east stack of context SRAMs
     - M4
   * - ``lock_coordinator``
     - ``ts_clk``, ``ts_rst_n``, ``ts_value``
     - north
     - x from 326.106, over the merge zone
     - M3
   * - ``lock_coordinator``
     - ``clk``
     - south
     - x from 198.233 to 200.233, the middle within 1 um
     - M3
   * - ``lock_coordinator``
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - x from 132.822 to 265.644, the middle third
     - M3
   * - ``lock_coordinator``
     - ``VDD``, ``VSS``
     - straps over the die
     - 
     - M9

Sizes and margins
-----------------

Decide stage
~~~~~~~~~~~~

The decide path ends at the row SRAM's write pins. From the 1176 ps period we take 35 ps of uncertainty, 25 ps of OCV, 71 ps of clock to output, 55 ps of SRAM setup and 30 ps of wire, which leaves 960 ps, about 914 ps of logic at the slow corner. Hold padding on the SRAM pins (about 73 ps at the fast corner) sits on the short branches ahead of the final write mux, not on the decide path. The SLVT share is capped at 25% of cells.

Slice outline
~~~~~~~~~~~~~

The plan estimated a slice at about 24,000 cells of about 0.1 um2 (2,400 um2). Scan, the tree and repair add 8 to 24%. The 864 SRAM inputs need three to five hold buffers each (about 220 um2), and the six SRAMs take 1,685 um2. At 53% utilization that gives an outline of about 8,800 um2, for example 66 x 134 um. The outline is set from the first synthesis and placement, and fixed at RTL freeze.

The first placement of the slice gave 4,083 um2 of cells, taps and SRAMs, with about 300 um2 of SRAM hold buffers and clock tree still to come. At 53% that gave a core of 62.154 x 133.11 um (die 63.234 x 134.19 um, 8,485 um2), the outline declared at RTL freeze. The routed slice of 838a33c filled only 50.8% of it, since the tree and repair added less than planned (4,203 um2 in all).

The outline was therefore set once more from that routed slice, on the frozen netlist: 4,203 um2 at 53% is a core of 7,930 um2. The width holds the two SRAM columns and the logic between them and stays, so that the top keeps its width, and the core is cut to 473 rows: 62.154 x 127.71 um (die 63.234 x 128.79 um, 8,144 um2). The height still holds the three SRAMs of a column and the interface strip along the south edge. On this outline the routed slice of 647a777 came to 4,215 um2, 53.1% of the core, and the final slice of 26d35d7, with fewer hold buffers, to 52.5%.

Top outline
~~~~~~~~~~~

Four slices of 66 um with three channels of at most 12 um, an ingress zone and a merge zone give a width of about 366 um, and the slice height with the corridor about 150 um, close to 2.5:1. The top's logic came to 6,000 um2 at its first synthesis, 3.8 times the plan's 16,000 cells of 0.1 um2, mostly flip-flops of the lane queues, the commit table and the merge FIFOs. The ingress zone is therefore 41 um wide and the merge zone about 80 um, which with 63.2 um slices, 10 um channels and the 21.6 um corridor gave 394.9 x 161.5 um at RTL freeze.

With the slice 5.4 um lower the top is 156.06 um high. At the old width its zones lost 600 um2, so the die is 3.56 um wider, which gives the ingress zone (42.39 um) and the merge zone (71.8 um with its SRAMs) back their area: 398.466 x 156.06 um, 62,185 um2, 2.55:1.

RTL freeze
~~~~~~~~~~

Revision 2 (see Context reserve) entered rtl/ at commit f976d0e, as release 1.2's patch applied unchanged. Before it, the RTL was frozen as of commit 2cc050a, the RTL of releases 1.0 to 1.2. After freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. The timestamp unit changed at commit e0f97e2 for a failing test (both resets at their minimum lengths, see Timestamp unit), and the RTL is frozen as of that commit. The outlines declared with the freeze left the routed slice at 50.8%, 2.2 points under its 53%, so both were set once more on the frozen netlist (see Slice outline and Top outline). The outlines below hold from commit 647a777 on (the top's width from 857b66d); the limits hold them to their die-area goals of 7,990 to 8,290 um2 and at most 62,200 um2.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (um2)
     - core (um)
     - core area (um2)
     - utilization
   * - lock_slice
     - 63.234 x 128.790
     - 8,143.9
     - 62.154 x 127.710
     - 7,937.7
     - 52.5% (cells, taps and SRAMs over the core)
   * - lock_coordinator
     - 398.466 x 156.060
     - 62,184.6
     - 397.386 x 154.980
     - 61,587.0
     - 67.7% (cells, taps, SRAMs and slices over the core)

Both cores sit 0.54 um, two rows, inside the die. The slice's core was derived from its routed layout as above. The top's width is the ingress zone, four slices with three channels and the merge zone, and its height the slice height with the corridor (see Top outline).

Planned size
~~~~~~~~~~~~

The plan estimated 24,000 cells for a slice and 16,000 for the top, which with four slices is the statement of work's block of about 112,000 instances plus 28 SRAM macros. Both estimates are off, and the frozen RTL at ``GRANT_QUEUE_DEPTH`` 24 sets the planned size instead. Synthesized cells are standard cells of the slow-corner netlist, SRAMs and slices aside. Placed instances are those of the layouts of release 1.1 (the slice as in 26d35d7, the top of 23380e1), without fill and decap cells, and ``make instances`` counts both again on any later layout.

.. list-table::
   :header-rows: 1

   * - 
     - lock_slice
     - lock_coordinator
     - block, with four slices
   * - estimate (cells)
     - 24,000
     - 16,000
     - 112,000
   * - synthesized cells
     - 11,813
     - 36,312
     - 83,564
   * - of them flip-flops
     - 4,171
     - 11,527
     - 28,211
   * - placed logic cells
     - 12,268
     - 36,792
     - 85,864
   * - taps and end caps
     - 1,235
     - 3,951
     - 8,891
   * - clock buffers
     - 197
     - 1,052
     - 1,840
   * - hold buffers
     - 273
     - 709
     - 1,801
   * - other repair buffers
     - 565
     - 6,322
     - 8,582
   * - port and scan-out buffers
     - 179
     - 595
     - 1,311
   * - placed instances
     - 14,717
     - 49,421
     - 108,289
   * - SRAM macros
     - 6
     - 4
     - 28

Placed logic cells are the synthesized cells as placed, with scan flip-flops in place of plain ones, and the logic and tie cells that repair added (627 in a slice, 1,045 at the top). Clock buffers include the buffer of each SRAM. Other repair buffers are those of slew, load and setup repair.

Both estimates counted logic per operation, but the size of each level is set by the state that it keeps in flip-flops:

- A slice keeps its rows and waiters in its six SRAMs, and the pipeline around them is small. Of its 4,171 flip-flops, 2,824 are in the grant queue (24 entries of 112 bits), 382 in the row pipeline, 330 in the statistics counters and 306 in the wait queue. With every function in place it comes to 49% of its estimate.
- The top keeps its queues in flip-flops. Of its 11,527, 6,305 are in the merge (3,072 of them the commit table's 16 entries of eight 24-bit keys, 1,724 the four grant-lane FIFOs and 519 the fifth-lane FIFO), 3,758 in ingress (3,060 in the lane queues and 512 in the context free maps), and 544 and 515 in the response and header ports (a 256-bit register and its skid entry each). The flip-flops alone are 72% of the estimate, and the top comes to 2.3 times it.

The block synthesizes to 75% of 112,000 cells. Placement adds 24,725 instances (taps, the clock tree, hold, repair and port buffers), 30% of the synthesized cells, so the placed block is 3.3% under the statement of work's figure. Release 1.0 placed 1,972 more at the top, most of them hold buffers on the header inputs. We neither pad the slice nor cut function to meet the estimates.

Port budgets
~~~~~~~~~~~~

The header input delay of 530 ps and the response output delay of 470 ps count from the mean clock arrival at the port registers, because the parser and deparser are clocked with the same insertion delay as the block (the 595 ps below). A port register therefore has 1176 - 530 - 35 = 611 ps for its input path and 1176 - 470 - 35 = 671 ps for its output path, less clock to output and OCV. Only a register, and on ``hdr_ready`` and ``rsp_valid`` the reset gating, may sit between a stream port and its register.

Clock insertion
~~~~~~~~~~~~~~~

Of the 595 ps from ``clk`` to any sink, 350 ps are spent inside a slice, which leaves 245 ps for the trunk to each slice pin.

IR drop
~~~~~~~

The 2% per rail is shared as 0.5% inside a slice and 1.5% at the top. The 24 slice SRAMs at 4 mW each give about 2.7 W/mm2 over the slice row, and the merge zone with its four context SRAMs about 3.6 W/mm2 before logic power, so the top's M8 and M9 pitch, widths and feed points are chosen from that density at the first grid run.

Sign-off's drop analysis takes a hardened block's current in at the middle of each of its supply pin shapes. The slice draws its 80 mA along the whole length of its M5 straps, so a strap taken as one pin puts its whole share at one point, and the top's stack nearest that point carries it. The slice's M5 pins are therefore cut into pieces of 10.8 um, two of the top's M8 pitches, and the top lays its M8 straps so that a strap of the same net crosses every piece at its middle:

- VDD pieces are centred 2.7 um above the slice's origin plus a multiple of 5.4 um, and VSS pieces 2.7 um above those, where the top's VDD and VSS M8 straps cross.
- Each strap is cut at every other landing of its net, and neighbouring straps of a net at the landings in between, so that the slice's rails still join every piece.
- The top finds the pieces' middles by query and sets its M8 offset from them, and the flow fails if a VDD strap misses them.

Each piece then carries 0.56 mA into a stack of 24 cuts a layer at its middle. With the pins whole, the pin's middle lay 2.5 um from the nearest VDD stack and on a VSS strap, which is why sign-off read 4.78% on VDD and only 2.00% on VSS.

The feed points are those of a flip-chip bump grid of 28.28 um, VDD and VSS alternating in both directions and centred on the die. The grid runs on across the block's edges, so each site whose centre lies on the die counts, and a 16 um pad at an edge feeds only the M9 straps under it.

Context reserve
~~~~~~~~~~~~~~~

CONTEXT_RESERVE (revision 2) is the number of contexts that ACQUIRE may not take. Ingress answers an ACQUIRE BUSY when its free count, less a take still in flight, is at most the reserve. Its range is 1 to 512, and the reset value is 16, the constant of revision 1.

- The lower end is set by liveness. With a reserve of 0, queued acquires can hold every context, and the commit that would release their rows never gets one (the protocol model's counterexample T9, ``protocol_no_reserve``). The protocol model runs with a reserve of 1, the lower end, and passes.
- A small reserve costs header rate, but only while acquires are refused. The header port keeps ``hdr_ready`` only while the free count exceeds the headers it holds, counting one taken in that cycle. Refused acquires need no context, but the port cannot tell them from others, so with the free count held at the reserve it takes one header in three cycles at a reserve of 1, two in three at 2, and one every cycle from 3 on. The contexts run of the testbench measures 333, 666 and 1000 headers per 1000 cycles at reserves of 1, 2 and 3 (1000 at 4 as well). Since that is the rate of BUSY answers in overload, and a commit still gets a context, we set the end by liveness and leave the rate to the host.
- The upper end is 512, all contexts. The free count never exceeds 512, so a reserve of 512 refuses every ACQUIRE while commits and slice operations go on, which drains the block before host maintenance. The compare adds the take in flight to the reserve, at most 513, which fits the count's 10 bits, so it cannot wrap at any legal value.
- Values outside the range are refused with BAD_VALUE and leave the register unchanged, so the compare never sees 0 or a cut value.

Grant queue depth
~~~~~~~~~~~~~~~~~

``GRANT_QUEUE_DEPTH`` is the parameter that moves the slice's area most. It is planned at 16, and 8 to 24 are accepted. Below 16, release bursts stall the slice. The depth is set at the first synthesis to bring the slice nearest its estimate of 24,000 cells. The first syntheses of the slice (commit b01dc6e with the free-entry change, SS corner, scan not yet inserted) gave:

.. list-table::
   :header-rows: 1

   * - ``GRANT_QUEUE_DEPTH``
     - cells
     - area (um2, with 1,685 of SRAM)
   * - 8
     - 8,764
     - 2,976
   * - 16
     - 10,384
     - 3,314
   * - 24
     - 11,468
     - 3,630

We set the depth to 24, the nearest to the estimate. The slice is still less than half of the estimate of 24,000 cells with every function of this specification in place. The estimate assumed more logic per row operation than the pipeline needs, and we neither pad the slice nor cut function to reach it. The outline is sized on the placed area instead (see Slice outline).

Spare cells
~~~~~~~~~~~

From release 1.3 on, both levels carry spare cells, so that the next fix can be made in metal alone. A metal-only change uses a spare for every cell that it adds, its repair and hold buffers included, so the spares are sized from the final size of a change, not from its first trial. Revision 2, made as an ECO on release 1.1's top, was such a change. Its first update brought 154 cells. Its final patch brought 212 with 24 flip-flops, and its steps then added 64 buffers of slew and load repair on the changed nets, 148 buffers of setup repair, 2 hold buffers and 9 scan input buffers, 435 in all, of which sign-off counted 431 as added. By class:

.. list-table::
   :header-rows: 1

   * - class
     - cells of revision 2's change
     - share
     - spares of one island
     - share
   * - buffers (repair and hold)
     - 161
     - 37%
     - 10 (7 BUFx2, 3 BUFx4)
     - 31%
   * - inverters
     - 95
     - 22%
     - 6 (4 INVx1, 2 INVx2)
     - 19%
   * - flip-flops
     - 24
     - 6%
     - 8 (SDFHx1)
     - 25%
   * - complex gates (AO, OA, AOI, OAI)
     - 87
     - 20%
     - 3 (AOI22x1, OAI22x1, AO21x1)
     - 9%
   * - AND, OR, NAND, NOR, majority
     - 55
     - 13%
     - 4 (2 NAND2x1, 2 NOR2x1)
     - 13%
   * - XOR, XNOR
     - 6
     - 1%
     - 1 (XOR2x1)
     - 3%
   * - tie cells
     - 3
     - 1%
     - 4 TIELOx1, one a row, not counted as spares
     -

All spares are LVT cells of the ASAP7 library, which has no mux cell: a mux is an AOI22 and an inverter, and a wide AND or OR is built from NAND, NOR and inverters. A complex gate of the change that no spare matches costs two or three spares, so at the counts below the complex gates fall short of a change like revision 2 and are made up from the simple gates. Flip-flops take a quarter of an island, far above their share of one change, because a register of a change's width must find its flip-flops close together (see the spacing below). One island is 32 spares and four tie cells in four rows, about 5.6 um by 1.08 um (at most 5.78 um wide), with 5.1 um2 of cells: the flip-flops fill the two lower rows and the gates the two upper ones.

- The top needs at least 431 spares, so at least 14 islands (448 spares, 112 flip-flops).
- The slice has had no change of its own to size from. We assume that a change inside it is the slice's share of a change like revision 2 by its instances (14,717 of 49,800 at the top of release 1.2), 127 cells, so it has at least 4 islands (128 spares, 32 flip-flops). A change inside the slice is made once and applies to all four instances.

The flow adds islands where the placed logic leaves a register too far from one (see below), so a build has more than these counts. On the layouts of release 1.4 the slice has 9 islands (288 spares, 72 flip-flops) and the top 31 (992 spares, 248 flip-flops, 12 in the ingress zone and 19 in the merge zone), which covers revision 2's buffers and inverters at the top. The spares are counted per level, not per place: within the bound of a register there are 1 to 6 islands in the slice and 1 to 7 at the top (32 to 224 spares, most registers 3 or 4 islands), so a change of revision 2's full size would take part of its cells from beyond the bound, with longer wires. The spares take 46 um2 (0.6%) of the slice's core and 158 um2 (0.3%) of the top's, and the slice stands at 53.2%.

The spacing comes from the delay that a spare's longest added wire may cost at SS. An x1 spare (INVx1 or NAND2x1, LVT) at SS adds 5.1 ps per fF of load. With the flow's layer values, a wire costs 1.1 ps/um on M2 (0.215 fF/um, 30 ohm/um) and 0.85 ps/um on M3, with the wire's own RC, so 40 ps, the setup margin that the flow keeps at its clock tree stage, buys 33 um of M2 or 43 um of M3. The bound is 36 um, measured in x plus y from a register's centre to an island's centre, for one wire that runs on both layers. A path through a spare pays the wire into it and out of it, from the slack of the routed design rather than from that margin. Every register outside the slices' span must have an island within the bound. At the top, the corridor, the channels and the strip above the slices (the slices' span) hold no island, and the few registers that placement leaves there are listed by the floorplan check. With 8 flip-flops an island, a register of revision 2's width (24 flip-flops on one clock leaf at the allocator) needs three islands within the bound. The floorplan check counts the spare flip-flops within the bound of the context allocator's registers and asks for at least 24. It counts flip-flops only: a register that loads under an enable also needs an AOI22 and an inverter a bit, which three islands do not hold.

Islands are placed by script after global placement, in a stage of their own:

- The centres are a k-means of the placed cells weighted by their area, so islands are denser where the logic is (the slice's row pipeline and wait queue, the top's ingress, allocator and merge zone). Islands are then added, one at a time, at registers left beyond the bound, until none is left.
- An island keeps 1 um clear of every macro halo and of the core's edge, at the top clear of the slices' span, and stands over no tap, so that no other cell can stand inside its rows.
- Each row of an island starts with its own tie-low cell, which ties every gate input and the data input of every flip-flop in that row. Gates and ties are under dont_touch, and every spare is placed FIRM.
- ASAP7's pins are reached from M2 through M3, and the island's own clock, scan enable and scan links join pins in several rows over M3, so M2 and M3 stay open. M4 is kept free over the gate rows by obstructions, which stop 0.2 um short of the supply straps' via stacks. A later change removes them and comes down onto the gates' pins from M4 through a short M3 and M2, where no other net runs on M4. With M3 closed over whole islands, or over their gate rows, the first routes of the slice left 249 and 166 markers at the islands.
- Spare flip-flops are scan flip-flops on the chains and sinks of the base clock tree. Their clock pin is on the clock port's net before the tree is built, their scan enable on ``scan_en`` and their data input tied. They go into the chains in pairs, each pair into the shortest of the chains that have a flip-flop within the bound of the island, ahead of that flip-flop, so every chain takes an even number and keeps its inversion. The core chains then part by a few flip-flops (at most 1% of the longest), where the stitch alone gave chains within one flip-flop. Taking the shortest chain of all put pairs from the ingress zone into chains of the merge zone, 330 um away. Once the tree stands, the chains are regrouped by leaf with their spares. A metal-only change then uses a spare flip-flop by its D and Q alone, with no new tree cell and no scan rewiring.
- Sign-off's structure check lists constant outputs, and the tied spares pass it at both levels with no allow entry, so none is given. The top's lockup latches have an allow entry with their reason.
- Instance names are ``eco_spare_ISLAND_NN`` and ``eco_spare_ISLAND_tieROW``. No RTL name starts with ``eco_spare_`` (the commit table has signals named ``spare``).

Lockup latches
~~~~~~~~~~~~~~

A lockup latch (ASAP7's DLLx1, transparent while its clock is low) on a scan link between two leaf nets, clocked from the launching flip-flop's leaf, moves the capture half a period after the launch. Skew between the leaves then costs no hold buffer, while the latch's own input is timed on the launching leaf. The flow can put one on each such link whose hold slack is under the hold margin once the chains are regrouped by leaf (``flow(lockup_latch)``). We keep latches at a level only where they remove hold buffers. In the slice they did not: at the tree stage a latch on each of the 686 links between leaves saved 16 of 87 hold buffers for 150 um2, and a latch on the 11 links under the margin left 97, since the latches' own inputs then needed padding. At the top, on release 1.3's placement, the 62 latches on the links under the margin (13.6 um2) took the place of 93 of 155 hold buffers. The top keeps them (84 on release 1.4's placement), and a latch passes its input unchanged, so each chain's inversion stays that of its flip-flops.

Verification
------------

The reference model in the testbench applies the rules of the interface at transaction level. The slice and the top each have a self-checking testbench written from this specification and the interface.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - bound
   * - ``same_row_ops_per_kcycle``
     - slice: acquires of both modes and releases on one row, back to back for at least 2,000 cycles, waiters forming and leaving, grant side always ready. Pipeline slots that apply an offered operation or grant a waiter, per 1000 cycles, counted while the input is never empty
     - at least 1000
   * - ``peak_ops_per_kcycle``
     - top: acquires of both modes and one-key commits back to back, several on one row and on one slice, response side always ready. Headers taken per 1000 cycles
     - at least 1000
   * - ``ops_per_kcycle``
     - top workload: transactions of 1 to 8 keys (60% shared, 10% of keys from 16 hot rows, keys taken one at a time in ascending order, then a commit), 1% configuration reads, a header offered every cycle, response side always ready, 20,000 cycles after warm-up. Headers taken per 1000 cycles
     - at least 796
