// Request queue of one slice lane, taking up to eight entries a cycle.
module lock_lane_queue (
    input          clk,
    input          reset_n,
    input          scan_en,
    input  [7:0]   rank_select,     // keys of a commit that go to this lane
    input  [7:0]   fit_select,      // the same before the opcode decode
    input          commit_header,
    input          first_lane,      // key 0 would go to this lane
    input          first_select,    // key 0 goes to this lane
    input  [191:0] keys,
    input  [2:0]   op,
    input          mode,
    input  [8:0]   context_id,
    input  [3:0]   entry,
    input          consume,
    output         open,            // room for one entry
    output         commit_fits,     // room for every key of a commit
    output         credits_full,
    input          credit,
    output         req_valid,
    output [43:0]  req_data
);

    reg  [3:0]  head;
    reg  [3:0]  tail;
    reg  [4:0]  count;
    reg  [2:0]  credits;
    reg         lane_valid;
    reg  [43:0] lane_data;
    wire [703:0] slot_words;

    // RANKS
    // The rank of a key counts the keys of this lane ahead of it in a commit,
    // and key 0 of any other header has rank 0, so that the routing of the
    // keys waits for no address decode. Rank r goes to slot tail + r, which
    // keeps a header's keys in order and puts them in distinct columns (slot
    // modulo 8).
    reg [23:0] rank;
    reg [3:0]  preceding;
    reg [3:0]  commit_total;
    integer i;
    always @(*) begin
        preceding = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            rank[3*i +: 3] = preceding[2:0];
            preceding = preceding + {3'd0, rank_select[i]};
        end
        commit_total = preceding;
    end

    // ROOM
    // The room check decides whether a header waits and sits on the longest
    // path. It counts a commit's keys before the opcode is known, and in
    // unary form (bit k set for more than k keys), which compares with the
    // free count in two gates.
    wire [4:0] free = 5'd16 - count;

    reg [7:0] keys_above;
    reg [7:0] room_above;
    integer j;
    always @(*) begin
        keys_above = 8'd0;
        for (j = 0; j < 8; j = j + 1) begin
            keys_above = keys_above | ({keys_above[6:0], 1'b1} & {8{fit_select[j]}});
            room_above[j] = (free > j[4:0]);
        end
    end

    assign open = (count != 5'd16);
    assign commit_fits = ((keys_above & ~room_above) == 8'd0);

    // SLOT WRITES
    // The slots from the tail on are written while the header waits, but
    // only free ones, so a header that is not taken leaves no trace. The
    // count of slots may exceed the keys by one, which spares the address
    // decode here.
    wire [3:0] write_count = commit_total | {3'd0, first_lane};

    reg [15:0] slot_write;
    reg [3:0]  offset;
    integer s_index;
    always @(*) begin
        for (s_index = 0; s_index < 16; s_index = s_index + 1) begin
            offset = s_index[3:0] - tail;
            slot_write[s_index] = ({1'b0, offset} < free) && (offset < write_count);
        end
    end

    // COLUMNS
    // Column c takes the key whose rank is c - tail, and the lane register
    // takes the key of rank 0 when the queue is empty.
    reg [215:0] column;             // position and key for each column
    reg [26:0]  first_field;
    reg [2:0]   column_rank;
    integer c;
    integer k;
    always @(*) begin
        column = 216'd0;
        first_field = 27'd0;
        for (c = 0; c < 8; c = c + 1) begin
            column_rank = c[2:0] - tail[2:0];
            for (k = 0; k < 8; k = k + 1) begin
                if ((k == 0) ? (first_lane && column_rank == 3'd0) : (rank_select[k] && rank[3*k +: 3] == column_rank)) begin
                    column[27*c +: 27] = column[27*c +: 27] | {k[2:0], keys[24*k +: 24]};
                end
            end
        end
        for (k = 0; k < 8; k = k + 1) begin
            if ((k == 0) ? first_lane : (rank_select[k] && rank[3*k +: 3] == 3'd0)) begin
                first_field = first_field | {k[2:0], keys[24*k +: 24]};
            end
        end
    end

    // SLOTS
    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : g_slot
            wire        slot_clk;
            reg  [43:0] word;

            lock_clock_gate u_gate (
                .clk       (clk),
                .enable    (slot_write[s]),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                word <= {entry, column[27*(s%8)+24 +: 3], context_id, column[27*(s%8) +: 24], mode, op};
            end

            assign slot_words[44*s +: 44] = word;
        end
    endgenerate

    // LANE REGISTER
    // With the queue empty, the first key of the header goes straight to the
    // lane register while its slot is written and passed over.
    wire queue_empty = (count == 5'd0);
    wire has_credit = (credits != 3'd0);
    wire offered = (write_count != 4'd0);

    wire [43:0] fresh = {entry, first_field[26:24], context_id, first_field[23:0], mode, op};
    wire [43:0] queued = slot_words[44*head +: 44];

    always @(posedge clk) begin
        if (has_credit && (!queue_empty || offered)) begin
            lane_data <= queue_empty ? fresh : queued;
        end
    end

    // POINTERS AND CREDITS
    // Every outcome of the header is prepared ahead. Only a commit adds more
    // than one entry, so key 0, whose route waits for the address decode,
    // and consume, which settles last, merely choose among them.
    wire       load_kept = has_credit && !queue_empty;
    wire       commit_offered = (commit_total != 4'd0);
    wire       load_commit = has_credit && (!queue_empty || commit_offered);
    wire [3:0] head_kept = head + {3'd0, load_kept};
    wire [3:0] head_one = head + {3'd0, has_credit};
    wire [3:0] head_commit = head + {3'd0, load_commit};
    wire [4:0] count_kept = count - {4'd0, load_kept};
    wire [4:0] count_one = count + 5'd1 - {4'd0, has_credit};
    wire [4:0] count_commit = count + {1'b0, commit_total} - {4'd0, load_commit};
    wire [2:0] credits_kept = credits - {2'd0, load_kept} + {2'd0, credit};
    wire [2:0] credits_one = credits - {2'd0, has_credit} + {2'd0, credit};
    wire [2:0] credits_commit = credits - {2'd0, load_commit} + {2'd0, credit};
    wire [3:0] tail_one = tail + 4'd1;
    wire [3:0] tail_commit = tail + commit_total;

    wire       single = !commit_header && first_select;
    wire       load_taken = commit_header ? load_commit : (single ? has_credit : load_kept);
    wire [3:0] head_taken = commit_header ? head_commit : (single ? head_one : head_kept);
    wire [4:0] count_taken = commit_header ? count_commit : (single ? count_one : count_kept);
    wire [2:0] credits_taken = commit_header ? credits_commit : (single ? credits_one : credits_kept);
    wire [3:0] tail_taken = commit_header ? tail_commit : (single ? tail_one : tail);

    always @(posedge clk) begin
        if (!reset_n) begin
            head <= 4'd0;
            tail <= 4'd0;
            count <= 5'd0;
            credits <= 3'd0;
            lane_valid <= 1'b0;
        end else if (consume) begin
            head <= head_taken;
            tail <= tail_taken;
            count <= count_taken;
            credits <= credits_taken;
            lane_valid <= load_taken;
        end else begin
            head <= head_kept;
            count <= count_kept;
            credits <= credits_kept;
            lane_valid <= load_kept;
        end
    end

    // OUTPUTS
    assign credits_full = (credits == 3'd4);
    assign req_valid = lane_valid;
    assign req_data = lane_data;

endmodule
