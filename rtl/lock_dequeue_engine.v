// Dequeue engine that grants the waiters of freed rows in queue order.
module lock_dequeue_engine (
    input         clk,
    input         rst_n,

    // rows freed by releases
    input         freed_push,
    input  [8:0]  freed_row,
    input         release_reserve,
    input         release_unreserve,
    output        freed_room,

    // issue slot
    output        dequeue_request,
    output        dequeue_first,
    output [8:0]  dequeue_row,
    output [7:0]  dequeue_entry,
    output [8:0]  dequeue_context,
    output        dequeue_mode,
    output [7:0]  dequeue_next,
    input         dequeue_taken,

    // pipeline stages
    input         read_first,
    input  [7:0]  read_head,
    input         read_dequeue,
    input         decide_valid,
    input  [8:0]  decide_row,
    input         decide_acquire,
    input         decide_first,
    input         decide_dequeue,
    input  [8:0]  decided_length,
    input         decide_frees,
    input  [7:0]  decide_head,
    input         first_grant,
    input         first_shared,
    input  [7:0]  first_next,

    // waiter SRAM reads
    output        read_enable0,
    output        read_enable1,
    output [6:0]  read_address,
    input  [17:0] read_word0,
    input  [17:0] read_word1,

    // tail link written at the last edge
    input         recent_link_valid,
    input  [7:0]  recent_link_target,
    input  [7:0]  recent_link_value
);

    localparam IDLE = 2'd0;
    localparam FIRST = 2'd1;
    localparam CHAIN = 2'd2;
    localparam HEAD = 2'd3;

    reg [1:0] state;
    reg [8:0] run_row;
    reg [7:0] previous;
    reg [7:0] cursor;
    reg       cursor_link_valid;
    reg [7:0] cursor_link;
    reg [8:0] known_length;
    reg [3:0] freed_slots;

    wire       freed_valid;
    wire [8:0] freed_head;

    // FREED ROWS
    // An idle engine takes a freed row straight from its release and reads the head waiter at that edge, so
    // the run has no gap. Rows freed while a run is going wait in the FIFO and read their head from the row.
    wire fast_start = (state == IDLE) && !freed_valid && !read_dequeue && decide_frees;
    wire start = (state == IDLE) && dequeue_taken;

    lock_bypass_fifo #(
        .WIDTH (9),
        .DEPTH (8)
    ) u_freed_rows (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (freed_push && !fast_start),
        .push_data  (freed_row),
        .pop        (start),
        .head_valid (freed_valid),
        .head_data  (freed_head)
    );

    // A release reserves a FIFO slot at issue and gives it back when it frees no row.
    wire [1:0] slots_returned = {1'b0, start || fast_start} + {1'b0, release_unreserve};

    always @(posedge clk) begin
        if (!rst_n) begin
            freed_slots <= 4'd8;
        end else begin
            freed_slots <= freed_slots + {2'd0, slots_returned} - {3'd0, release_reserve};
        end
    end

    assign freed_room = (freed_slots != 4'd0);

    // CURSOR WAITER
    // The cursor's word stays on its bank's read port until that bank is read again.
    wire [17:0] cursor_word = cursor[7] ? read_word1 : read_word0;
    wire        cursor_exclusive = cursor_word[9];
    wire        link_to_cursor = recent_link_valid && recent_link_target == cursor;
    wire [7:0]  cursor_next = link_to_cursor ? recent_link_value : (cursor_link_valid ? cursor_link : cursor_word[17:10]);

    // A tail link to the entry just dequeued means the cursor was read before its waiter was linked in.
    // Entries leave the queue at their own decision, so only a dequeue still in flight can be relinked.
    wire relink = (state == CHAIN) && recent_link_valid && recent_link_target == previous && (read_dequeue || decide_dequeue);

    // QUEUE LENGTH
    // Every waiter counted by the last decided length, less the dequeues in flight, is still to be granted.
    wire [1:0] in_flight = {1'b0, read_dequeue} + {1'b0, decide_dequeue};
    wire       waiter_left = known_length > {7'd0, in_flight};

    // An acquire deciding ahead of a dequeue in flight still sees that waiter and can link behind it.
    wire       decide_on_run = decide_valid && decide_row == run_row;
    wire       link_possible = decide_on_run && decide_acquire && read_dequeue;

    wire chain_ready = (state == CHAIN) && !relink && waiter_left && !cursor_exclusive;
    wire chain_stop = (state == CHAIN) && !relink && (waiter_left ? cursor_exclusive : !link_possible);

    // ISSUE REQUEST
    // The head of a run is granted whatever its mode.
    assign dequeue_request = ((state == IDLE) && freed_valid) || (state == HEAD) || chain_ready;
    assign dequeue_first = (state == IDLE);
    assign dequeue_row = (state == IDLE) ? freed_head : run_row;
    assign dequeue_entry = cursor;
    assign dequeue_context = cursor_word[8:0];
    assign dequeue_mode = cursor_exclusive;
    assign dequeue_next = cursor_next;

    // STATE
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (fast_start) begin
                        state <= HEAD;
                    end else if (dequeue_taken) begin
                        state <= FIRST;
                    end
                end
                HEAD: begin
                    if (dequeue_taken) begin
                        state <= cursor_exclusive ? IDLE : CHAIN;
                    end
                end
                FIRST: begin
                    if (decide_first) begin
                        state <= (first_grant && first_shared) ? CHAIN : IDLE;
                    end
                end
                CHAIN: begin
                    if (chain_stop) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (fast_start) begin
            run_row <= decide_row;
        end else if (start) begin
            run_row <= freed_head;
        end
        if (fast_start || decide_on_run) begin
            known_length <= decided_length;
        end
    end

    // CURSOR
    wire chain_taken = (state == CHAIN || state == HEAD) && dequeue_taken;
    wire chain_enter = (state == FIRST) && decide_first;

    always @(posedge clk) begin
        if (fast_start) begin
            cursor <= decide_head;
        end else if (chain_enter) begin
            cursor <= first_next;
        end else if (relink) begin
            cursor <= recent_link_value;
        end else if (chain_taken) begin
            cursor <= cursor_next;
        end
        if (chain_taken) begin
            previous <= cursor;
        end
    end

    // Links written to the cursor after its read are kept until the cursor moves.
    always @(posedge clk) begin
        if (!rst_n) begin
            cursor_link_valid <= 1'b0;
        end else if (fast_start || chain_enter || relink || chain_taken) begin
            cursor_link_valid <= 1'b0;
        end else if (link_to_cursor) begin
            cursor_link_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (link_to_cursor) begin
            cursor_link <= recent_link_value;
        end
    end

    // WAITER READS
    wire       read_request = fast_start || read_first || chain_enter || relink || chain_taken;
    wire [7:0] read_target = fast_start ? decide_head : (read_first ? read_head : (chain_enter ? first_next : (relink ? recent_link_value : cursor_next)));

    assign read_enable0 = read_request && !read_target[7];
    assign read_enable1 = read_request && read_target[7];
    assign read_address = read_target[6:0];

endmodule
