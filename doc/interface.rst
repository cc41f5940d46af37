Lock coordinator interface
==========================

The lock coordinator takes lock headers from the parser on a 256-bit valid/ready stream and returns exactly one 256-bit response per header to the deparser. This note gives everything that is seen at the ports and registers, so that a testbench can be written from it. The inside of the block is described in the specification. It describes revision 2 of the block (release 1.2, ID ``0x4C4F434B_00000002``). Revision 1 (release 1.1) differs only as listed under Revisions.

Bits are numbered from 0. A field written ``[a:b]`` holds its most significant bit at ``a``. Every reserved or unused bit of a response is 0. Reserved header bits, and fields that the opcode does not use, are ignored.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 850 MHz (1176 ps), 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, sampled by ``clk``
   * - ``hdr_valid``
     - in
     - 1
     - ``clk``
     - a header is offered
   * - ``hdr_ready``
     - out
     - 1
     - ``clk``
     - the block takes the header at this edge
   * - ``hdr_data``
     - in
     - 256
     - ``clk``
     - header
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - a response is offered
   * - ``rsp_ready``
     - in
     - 1
     - ``clk``
     - the deparser takes the response at this edge
   * - ``rsp_data``
     - out
     - 256
     - ``clk``
     - response
   * - ``ts_clk``
     - in
     - 1
     -
     - timestamp clock, 156.25 MHz (6400 ps), asynchronous to ``clk``
   * - ``ts_rst_n``
     - in
     - 1
     - ``ts_clk``
     - timestamp reset, active low, sampled by ``ts_clk``
   * - ``ts_value``
     - in
     - 64
     - ``ts_clk``
     - time of day from the time block, changes only after rising ``ts_clk`` edges
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - ``clk``, ``ts_clk``
     - scan chain inputs (chains 0 to 7 core, chain 8 timestamp)
   * - ``scan_out``
     - out
     - 9
     - ``clk``, ``ts_clk``
     - scan chain outputs

Both streams follow the usual valid/ready rules. A transfer happens at a rising ``clk`` edge at which valid and ready are both 1. Once ``rsp_valid`` is 1 it stays 1, with ``rsp_data`` unchanged, until the transfer. ``hdr_valid`` and ``hdr_data`` are expected to follow the same rule, but the block does not depend on it. ``hdr_ready`` may fall without a transfer.

Header format
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[2:0]``
     - opcode
     - 0 ACQUIRE, 1 COMMIT, 2 CFG_READ, 3 CFG_WRITE, 4 to 7 reserved, answered ERROR
   * - ``[6:3]``
     - count
     - COMMIT: number of keys, 1 to 8
   * - ``[7]``
     - mode
     - ACQUIRE: 0 shared, 1 exclusive
   * - ``[31:8]``
     - txn
     - transaction id, returned in the response
   * - ``[47:32]``
     - client
     - client id, returned in the response
   * - ``[63:48]``
     - seq
     - sequence number, returned in the response
   * - ``[64+24i+23:64+24i]``
     - key i
     - row key i, i from 0 to 7. ACQUIRE and configuration use key 0 only
   * - ``[103:88]``
     - address
     - CFG_READ and CFG_WRITE: register address (overlaps key 1)
   * - ``[191:128]``
     - data
     - CFG_WRITE: write data

Response format
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[2:0]``
     - kind
     - 0 GRANT, 1 FORWARD, 2 BUSY, 3 COMMIT_ACK, 4 COMMIT_FWD, 5 CFG_DATA, 6 ERROR
   * - ``[6:3]``
     - count
     - COMMIT_FWD: number of missed keys, 1 to 8
   * - ``[7]``
     - flag
     - GRANT, FORWARD, BUSY: the acquire's mode. COMMIT_ACK, COMMIT_FWD: 1 if a release found no holder
   * - ``[63:8]``
     - ids
     - txn, client and seq of the header, at the same bits as in the header
   * - ``[87:64]``
     - key
     - GRANT, FORWARD, BUSY: the acquire's key. CFG_DATA of a row operation: the key
   * - ``[64+24i+23:64+24i]``
     - missed key i
     - COMMIT_FWD: the missed keys, packed from i = 0 in the order in which the commit lists them
   * - ``[91:88]``
     - status
     - BUSY and CFG_DATA only, see below
   * - ``[191:128]``
     - data
     - CFG_DATA: read data, 0 for a write
   * - ``[255:192]``
     - timestamp
     - GRANT: the timestamp copy when the response was built

BUSY status: 1 no free context, 2 no free waiter entry.

CFG_DATA status: 0 OK, 1 ROW_TAKEN (install on a row that holds another key), 2 ALREADY_INSTALLED (install of a key that the row already holds), 3 NOT_INSTALLED (remove of a key that the row does not hold), 4 ROW_BUSY (remove of the row's own key while the row has a holder or a waiter), 5 BAD_ADDRESS, 6 BAD_VALUE (a write of CONTEXT_RESERVE outside its range).

Operations
----------

Acquire
~~~~~~~

An ACQUIRE asks for key 0 in the given mode. The key is hashed to one row of one slice (see the specification), and the row either holds that key (a tag hit) or not.

.. list-table::
   :header-rows: 1

   * - row state
     - response
   * - the row holds another key or no key
     - FORWARD. The host lock server owns the key
   * - no waiters, no holder
     - GRANT, in either mode
   * - no waiters, shared holders fewer than 511, shared acquire
     - GRANT
   * - any other case with a tag hit
     - the acquire is queued behind the row's waiters, and answered GRANT when its turn comes
   * - queued, but no waiter entry is free in the bank that the queue needs
     - BUSY with status 2
   * - CONTEXT_RESERVE or fewer contexts free when the header is taken
     - BUSY with status 1, before the row is looked at

A queued acquire holds its context until its GRANT is sent. A queue is never reordered: waiters are granted strictly in the order in which they were queued. The head waiter is granted once the holder count has fallen to 0. If the head waiter was shared, the shared waiters that follow it are granted with it, one per cycle, up to the first exclusive waiter or a holder count of 511. A request to a row that has waiters is queued even where it would be compatible with the holders.

A transaction must not acquire again a key that it already holds while that key may have waiters: its second acquire queues behind an exclusive waiter that waits for the transaction's own release, and the transaction deadlocks. This is so on chip and at the host alike.

Commit
~~~~~~

A COMMIT releases keys 0 to count-1, each once. A client lists a key once for each grant it received, so a key granted twice to one transaction is listed twice. Keys are not merged.

Each release is applied to its row in order with the other requests to that slice. A release with a tag hit and a holder count above 0 takes one holder away. If that leaves the row with no holder, its waiters are granted as above. A release with a tag hit and no holder is dropped and sets the response's flag. A release with a tag miss is a key that the host holds.

One response is sent when every release has been applied: COMMIT_ACK if no key missed, else COMMIT_FWD with the missed keys, which the host must release. The block cannot tell a release by a holder from a release by another client while the count is above 0, so a wrong release then takes a holder away from the row.

A header with COMMIT and a count of 0 or above 8 is answered ERROR.

Configuration
~~~~~~~~~~~~~

Configuration requests use the address field. Row operations go through the key's slice and are ordered with every other request to that slice. Slice statistics go through the addressed slice. Top registers are read and written at ingress.

.. list-table::
   :header-rows: 1

   * - address
     - opcode
     - operation
   * - ``0x0000``
     - read
     - ID, always ``0x4C4F434B_00000002`` (revision 2)
   * - ``0x0001``
     - read, write
     - SCRATCH, 64 bits, 0 after reset
   * - ``0x0002``
     - read
     - HEADERS, headers taken since reset, 32 bits, wraps
   * - ``0x0003``
     - read
     - RESPONSES, responses sent since reset, 32 bits, wraps
   * - ``0x0004``
     - read
     - BUSY_CONTEXT, acquires answered BUSY with status 1, counted in the cycle in which the header is taken, 32 bits, wraps
   * - ``0x0005``
     - read
     - CONTEXTS_FREE, free contexts as ingress counts them (Contexts) in the cycle in which the header is taken, 10 bits
   * - ``0x0006``
     - read
     - ERRORS, headers answered ERROR, counted in the cycle in which the header is taken, 32 bits, wraps
   * - ``0x0007``
     - read, write
     - CONTEXT_RESERVE, contexts kept from ACQUIRE, 10 bits, 16 after reset, 1 to 512
   * - ``0x0100``
     - write
     - INSTALL key 0 on its row
   * - ``0x0101``
     - write
     - REMOVE key 0 from its row
   * - ``0x0102``
     - read
     - READ_ROW, the 64-bit row word of key 0's row
   * - ``0x0200`` + 16s + i
     - read
     - statistic i of slice s (s from 0 to 3, i from 0 to 9), 32 bits, wraps

Any other combination of address and opcode, a write to a read-only address and a statistic index above 9 included, is answered CFG_DATA with status BAD_ADDRESS and data 0, by ingress in header order. A successful write is answered CFG_DATA with status 0 and data 0. A top counter is read in the cycle in which its header is taken. HEADERS then counts that header, and RESPONSES the responses transferred up to the edge that begins that cycle.

A write of CONTEXT_RESERVE takes all 64 data bits. A value from 1 to 512 is written. Any other value, 0 and values of 513 and above included, is refused with status BAD_VALUE and data 0, and the register keeps its value. It is never clamped or cut to 10 bits. The new value holds for every header after the write in header order, the one taken in the next cycle included, and changes nothing for headers taken before it. A read returns the value in bits ``[9:0]`` of the data, with 0 above.

INSTALL succeeds (status 0) only on a row that holds no key. The row then holds the key with no holder and no waiter. REMOVE succeeds only when the row holds the key with no holder and no waiter, and leaves it holding no key. READ_ROW returns the row word whatever key it holds.

The row word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[23:0]``
     - tag (the key held)
   * - ``[24]``
     - installed
   * - ``[25]``
     - mode of the holders, 1 exclusive
   * - ``[34:26]``
     - holder count
   * - ``[42:35]``
     - queue head, a waiter entry id
   * - ``[50:43]``
     - queue tail, a waiter entry id
   * - ``[59:51]``
     - queue length
   * - ``[63:60]``
     - 0

Head and tail are meaningful only while the length is above 0, and their values depend on the order in which entries were freed. The mode is meaningful only while the count is above 0. A row that holds no key reads 0.

Slice statistics, counted by each slice:

.. list-table::
   :header-rows: 1

   * - i
     - counts
   * - 0
     - acquires granted at once
   * - 1
     - acquires queued
   * - 2
     - acquires forwarded
   * - 3
     - acquires answered BUSY with status 2
   * - 4
     - releases that took a holder away
   * - 5
     - releases dropped for want of a holder
   * - 6
     - releases with a tag miss
   * - 7
     - waiters granted by the dequeue engine
   * - 8
     - successful installs
   * - 9
     - successful removes

Host rule
~~~~~~~~~

A key is held either on chip or at the host, never in both. The block cannot see the host's state, so the host must keep to this rule: it installs a key only when the key has no holder and no waiter at the host, it stops granting the key before it sends the INSTALL, and it sends every forward of that key that it receives after that back to the coordinator as a new ACQUIRE once the INSTALL has been answered OK. Before a REMOVE the host takes no forward of the key as its own. After a REMOVE answered OK the host owns the key. If the INSTALL is refused, the host serves the forwards that it held back itself.

Contexts
~~~~~~~~

A header is taken when ingress takes it from the block's two-entry header port: in the cycle after its transfer, or later while a header ahead of it waits on one of the conditions under Timing. The reserve test, the context and the reads of CONTEXTS_FREE and HEADERS all belong to that cycle, not to the transfer.

The block holds 512 contexts. An ACQUIRE, a COMMIT and a row or statistic operation each hold one from the cycle after their header is taken up to their response's transfer, and it is free again from the cycle after the transfer. Ingress's reserve test and a read of CONTEXTS_FREE count a take at once and a freed context one cycle later. An ACQUIRE that finds CONTEXT_RESERVE or fewer contexts free (16 after reset) is answered BUSY with status 1. A COMMIT or a slice operation may use the last CONTEXT_RESERVE contexts, and when none is free the block lowers ``hdr_ready`` until one is freed. Responses BUSY, ERROR and those of top registers hold no context. Because every commit finishes, the block cannot run out of contexts for good.

A reserve of 512 refuses every ACQUIRE while commits and slice operations go on, which drains the block's holders before host maintenance. A small reserve lowers the header rate while acquires are refused (see Timing).

Timing
------

Latency is counted from the header's transfer to its response's transfer, in ``clk`` cycles, with ``rsp_ready`` held at 1. Without contention, every ACQUIRE is answered in exactly 10 cycles. Without contention means that the acquire meets no full queue, no other response ready in the same cycle and no waiter ahead of it. BUSY for want of a context, ERROR and top-register responses take at most 10 cycles without contention. A COMMIT whose releases meet no contention is answered in at most 10 + n cycles, where n is the largest number of its keys on one slice.

The block takes one header per cycle. ``hdr_ready`` falls only during a reset and the slice clearing after it, when a commit finds no context or no free commit-table entry (16 entries), when the free contexts as ingress counts them (Contexts) are no more than the headers waiting in the block's two-entry header port (counting a header transferred in that cycle, whatever the headers need), when a commit's keys do not fit into the lane queues (16 entries each), or when the fifth lane or a slice has no credit left. While refused acquires keep the free count at a reserve of 1 or 2, the header port therefore takes fewer than one header per cycle (the specification, Context reserve, gives the rates). Each slice handles one request per cycle, also back to back on one row. The response port sends one response per cycle.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - item
     - revision 1 (release 1.1)
     - revision 2 (release 1.2)
   * - ID
     - ``0x4C4F434B_00000001``
     - ``0x4C4F434B_00000002``
   * - address ``0x0007``
     - read and write answered BAD_ADDRESS
     - CONTEXT_RESERVE, read and write
   * - contexts kept from ACQUIRE
     - 16, fixed
     - CONTEXT_RESERVE, 16 after reset
   * - CFG_DATA status 6
     - not used
     - BAD_VALUE

After reset revision 2 behaves as revision 1, except for the ID and address ``0x0007``.

Order
-----

- Requests to one slice are applied in the order of their headers. In particular, requests to one row, row operations included, take effect in header order, and each sees the effect of every request ahead of it.
- A release that frees a row with waiters hands the row to the dequeue engine, which grants the head waiter 3 cycles after the release's result when no other freed row waits, and otherwise after the runs of the rows freed before it. Until then the row reads as free with its waiters still queued: an ACQUIRE is queued behind them (counted as queued), a RELEASE finds no holder, and READ_ROW shows a count of 0. For clients that release only what they hold, the grants that follow are those of applying the requests one by one in header order, with each freeing release granting its waiters at once. Only their timing and the statistics differ: a shared acquire that arrives in that window is granted by the dequeue run that grants the shared waiters ahead of it.
- Responses of different headers may leave in any order. Responses from one slice leave in the order in which the slice decided them. BUSY for want of a context, ERROR and top-register responses leave in header order.
- Whether an acquire that meets a dequeue in the same bank finds a free waiter entry depends on timing, so the outcome is then either BUSY with status 2 or a later GRANT. An acquire meets a dequeue when it follows the release that freed the row and the dequeue's GRANT has not yet left the slice when the acquire reaches it.
- A statistic read counts every decision of that slice ahead of it, dequeue grants included.
- A CFG_WRITE to SCRATCH is seen by every later CFG_READ of it.

Timestamp
---------

``ts_value`` is sampled on ``ts_clk`` and passed to the core clock domain. A GRANT carries a value that ``ts_value`` held no more than 64 ns before the response's transfer, provided ``rsp_ready`` was 1 in the 20 cycles before the transfer and the timestamp domain has run for 64 ns out of reset. While ``ts_value`` does not decrease, grants in response order carry timestamps that never decrease. Until the first sample has reached the core after a core reset, grants carry 0. A timestamp reset alone does not change the copy held by the core: grants keep the last sample that reached the core before it.

Resets
------

Each reset is sampled by two flip-flops of its own clock, for assertion and release, and acts one or two cycles after the edge at which it is first sampled low. ``ts_rst_n`` is also sampled by two flip-flops of ``clk``, and while the core sees it low, the core takes no timestamp sample. ``hdr_ready`` and ``rsp_valid`` are 0 from the edge at which the core logic enters reset, so no transfer completes on the edge that resets the logic behind the port.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 8 ``clk`` cycles, with ``clk`` running
     - every core register, FIFO, queue, context and commit-table entry is cleared, and headers in flight get no response. ``hdr_ready`` stays 0 until the slices have cleared their 512 rows, at most 140 cycles after ``rst_n`` rises. Statistics, counters and SCRATCH read 0, and CONTEXT_RESERVE reads 16, so a drain set up before the reset ends with it. The timestamp copy reads 0 until the next sample arrives, which can be one that the timestamp domain took before the reset. The timestamp domain is unaffected.
   * - ``ts_rst_n`` alone
     - 4 ``ts_clk`` cycles, with ``ts_clk`` running
     - the timestamp domain stops sampling. The core runs on, and grants keep the copy held before the reset (Timestamp). Sampling resumes after the reset ends.
   * - both
     - each its own minimum
     - both effects. Grants carry 0 until a sample that the timestamp domain takes after ``ts_rst_n`` rises reaches the core.

After a reset has been held for its minimum length, its release may come at any time relative to the other clock. A header offered in the first cycle in which ``hdr_ready`` is 1 after a reset is taken and answered normally.

Scan
----

In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. Chains 0 to 7 hold the core flip-flops of the top and the four slices, and chain 8 the timestamp domain's. Every flip-flop except the reset and crossing synchronizers is on a chain. The scan flip-flops have only an inverted output, so a bit is inverted once for each cell that it passes, and a chain with an odd number of cells inverts its data. In functional mode ``scan_en`` and ``test_mode`` must be 0.

Slice ports
-----------

The slice is a hardened partition, placed four times. Its ports are used only by the top, and by the slice testbench.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized to ``clk``
   * - ``req_valid``
     - in
     - 1
     - a request is sent
   * - ``req_data``
     - in
     - 44
     - request
   * - ``req_credit``
     - out
     - 1
     - one input FIFO entry freed
   * - ``gnt_valid``
     - out
     - 1
     - a result is sent
   * - ``gnt_data``
     - out
     - 112
     - result
   * - ``gnt_credit``
     - in
     - 1
     - one merge FIFO entry freed
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains 0 to 7

Both lanes are credit-based. A request is sent by holding ``req_valid`` for one cycle, and only while the sender holds a credit. The slice's input FIFO has 4 entries. After reset the sender holds no credit, and the slice returns its 4 credits, one per cycle, once it has cleared its rows. It then returns one credit for each request that leaves the FIFO. The slice starts with 4 grant credits after reset and sends a result only while it holds one. The merge returns one for each result that it removes from its FIFO.

Request (``req_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[2:0]``
     - op
     - 0 ACQUIRE, 1 RELEASE, 2 INSTALL, 3 REMOVE, 4 READ_ROW, 5 READ_STAT, 6 and 7 reserved
   * - ``[3]``
     - mode
     - ACQUIRE: 1 exclusive
   * - ``[27:4]``
     - key
     - the key. READ_STAT: the statistic index in ``[7:4]``
   * - ``[36:28]``
     - context
     - context id, 0 to 511
   * - ``[39:37]``
     - position
     - RELEASE: the key's position in its commit
   * - ``[43:40]``
     - entry
     - RELEASE: the commit-table entry

Fields that an op does not use are ignored. READ_STAT reads its index from ``[7:4]`` alone.

Result (``gnt_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[2:0]``
     - kind
     - 0 GRANT, 1 FORWARD, 2 BUSY, 3 RELEASE_HIT, 4 RELEASE_MISS, 5 RELEASE_NO_HOLDER, 6 CONFIG
   * - ``[3]``
     - mode
     - GRANT, FORWARD, BUSY: the acquire's mode
   * - ``[27:4]``
     - key
     - the request's key, in every kind (for a dequeue grant, the row's tag)
   * - ``[36:28]``
     - context
     - the request's context (for a dequeue grant, the waiter's)
   * - ``[39:37]``
     - position
     - releases: copied from the request
   * - ``[43:40]``
     - entry
     - releases: copied from the request
   * - ``[47:44]``
     - status
     - BUSY and CONFIG: the status codes of the top's response
   * - ``[111:48]``
     - data
     - CONFIG: the row word or the statistic, 0 otherwise

A reserved op and a READ_STAT with an index above 9 give CONFIG with status BAD_ADDRESS. Other fields that a kind does not use are 0.

Without contention, a request taken by the slice at edge T gives its result on ``gnt_valid`` from edge T+4, so the merge takes it at edge T+5. Results leave in decision order. Dequeue grants are results of their own, with no request.
