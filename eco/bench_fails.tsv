config	fails	identity: a read of the ID was answered CFG_DATA status 0 data 0x4c4f434b00000001, expected CFG_DATA status 0 data 0x4c4f434b00000002
config	fails	reserve_reset: a read of CONTEXT_RESERVE after reset was answered CFG_DATA status 5 data 0x0, expected CFG_DATA status 0 data 0x10
config	fails	reserve_write: a write of 1 to CONTEXT_RESERVE was answered CFG_DATA status 5 data 0x0, expected CFG_DATA status 0 data 0x0
config	fails	reserve_write: a read of CONTEXT_RESERVE after a write of 1 was answered CFG_DATA status 5 data 0x0, expected CFG_DATA status 0 data 0x1
config	fails	reserve_write: a write of 512 to CONTEXT_RESERVE was answered CFG_DATA status 5 data 0x0, expected CFG_DATA status 0 data 0x0
config	fails	reserve_write: a read of CONTEXT_RESERVE after a write of 512 was answered CFG_DATA status 5 data 0x0, expected CFG_DATA status 0 data 0x200
config	fails	reserve_refused: a write of 0x0 to CONTEXT_RESERVE was answered CFG_DATA status 5 data 0x0, expected CFG_DATA status 6 data 0x0
config	fails	reserve_refused: a write of 0x201 to CONTEXT_RESERVE was answered CFG_DATA status 5 data 0x0, expected CFG_DATA status 6 data 0x0
config	fails	reserve_refused: a write of 0x100000010 to CONTEXT_RESERVE was answered CFG_DATA status 5 data 0x0, expected CFG_DATA status 6 data 0x0
config	fails	reserve_kept: a read of CONTEXT_RESERVE after a write of 0x0 was answered CFG_DATA status 5 data 0x0, expected CFG_DATA status 0 data 0x12c
config	fails	reserve_kept: a read of CONTEXT_RESERVE after a write of 0x201 was answered CFG_DATA status 5 data 0x0, expected CFG_DATA status 0 data 0x12c
contexts	holds	reserve_edge: with a reserve of 16 
contexts	holds	reserve_edge: with a reserve of 37 and 38 contexts free
contexts	fails	reserve_edge: with a reserve of 37 and 37 contexts free, an acquire was answered FORWARD, expected BUSY with status 1
contexts	fails	reserve_next_cycle: with 37 contexts free, an acquire in the cycle after a write of 37 over 36 was answered FORWARD, expected BUSY with status 1
contexts	holds	reserve_rate: with a reserve of 4 
contexts	holds	reserve_rate: with a reserve of 3 
contexts	fails	reserve_rate: with a reserve of 2 and as many contexts free, 1000 headers were taken per 1000 cycles, expected 666
contexts	fails	reserve_next_cycle: with 2 contexts free, an acquire in the cycle after a write of 1 over 2 was answered BUSY with status 1, expected GRANT
contexts	fails	reserve_before: with a reserve of 1 and 2 contexts free, an acquire in the cycle before a write of 2 was answered BUSY with status 1, expected FORWARD
contexts	fails	reserve_edge: with a reserve of 1 and 2 contexts free, an acquire was answered BUSY with status 1, expected GRANT
contexts	holds	reserve_edge: with a reserve of 1 and 1 contexts free
contexts	fails	lower_end_fill: with a reserve of 1, 15 of 511 acquires sent to wait were answered at once, expected 0 of 511
contexts	fails	reserve_rate: with a reserve of 1 and as many contexts free, 1000 headers were taken per 1000 cycles, expected 333
contexts	fails	lower_end_commit: 496 acquires were granted after the holders' commit at a reserve of 1, expected 511
contexts	holds	lower_end_commit: the holders' commit
contexts	fails	reserve_512: with a reserve of 512 and every context free, an acquire was answered FORWARD, expected BUSY with status 1
reset	fails	reserve_after_reset: a read of CONTEXT_RESERVE in the first cycle after a core reset was answered CFG_DATA status 5 data 0x0, expected CFG_DATA status 0 data 0x10
