// Header decode, routing, commit expansion and context allocation.
module lock_ingress (
    input          clk,
    input          reset_n,
    input          scan_en,

    input          head_valid,
    input  [255:0] head_data,
    output         consume,
    output         init_done,

    output [3:0]   req_valid,
    output [175:0] req_data,
    input  [3:0]   req_credit,

    output         fifth_valid,
    output [127:0] fifth_data,
    input          fifth_credit,

    output         context_write,
    output [8:0]   context_write_index,
    output [56:0]  context_write_word,
    input          context_release,
    input  [8:0]   context_release_index,
    output [9:0]   contexts_free,

    input          entry_available,
    input  [3:0]   entry_index,
    output         commit_key_write,
    output         commit_take,
    output [8:0]   commit_context,
    output [3:0]   commit_count,

    output         count_header,
    output         count_busy,
    output         count_error,
    output         scratch_write,
    output [9:0]   context_reserve,
    input  [63:0]  register_data
);

    // HEADER FIELDS
    wire [2:0]   opcode = head_data[2:0];
    wire [3:0]   key_count = head_data[6:3];
    wire         mode = head_data[7];
    wire [55:0]  ids = head_data[63:8];
    wire [191:0] keys = head_data[255:64];
    wire [15:0]  address = head_data[103:88];
    wire [63:0]  write_data = head_data[191:128];

    // OPCODES
    wire is_acquire = (opcode == 3'd0);
    wire is_commit = (opcode == 3'd1);
    wire is_read = (opcode == 3'd2);
    wire is_write = (opcode == 3'd3);
    wire count_valid = (key_count != 4'd0) && (key_count <= 4'd8);
    wire error = opcode[2] || (is_commit && !count_valid);

    // CONFIGURATION ADDRESSES
    wire top_address = (address[15:3] == 13'd0);
    wire scratch_address = (address == 16'h0001);
    wire reserve_address = (address == 16'h0007);
    wire statistic_address = (address[15:6] == 10'd8) && (address[3:0] <= 4'd9);
    wire slice_install = is_write && (address == 16'h0100);
    wire slice_remove = is_write && (address == 16'h0101);
    wire slice_row_read = is_read && (address == 16'h0102);
    wire slice_statistic = is_read && statistic_address;
    wire row_operation = slice_install || slice_remove || slice_row_read;
    wire register_read = is_read && top_address;
    wire register_write = is_write && (scratch_address || reserve_address);
    wire bad_address = (is_read || is_write) && !row_operation && !slice_statistic && !register_read && !register_write;

    // RESERVE RANGE
    // A reserve of 0 lets queued acquires hold every context, and a reserve
    // of 512 refuses every acquire, which drains the block.
    wire reserve_legal = (write_data[63:10] == 54'd0) && (write_data[9:0] != 10'd0) && (write_data[9:0] <= 10'd512);
    wire bad_value = is_write && reserve_address && !reserve_legal;

    wire reserve_write;

    // ROUTES
    wire context_ready;
    wire reserve_only;
    wire [8:0] context_id;
    wire busy_acquire = is_acquire && reserve_only;
    wire to_slice = (is_acquire && !reserve_only) || row_operation || slice_statistic;
    wire to_commit = is_commit && count_valid;
    wire to_fifth = !to_slice && !to_commit;
    wire needs_context = to_slice || to_commit;

    // LANE SELECTS
    // Key slot 0 carries the statistic index of READ_STAT, which is routed by
    // the slice field of the address instead of the hash. The ranks of the
    // other keys count key 0 only for a commit, which keeps the address decode
    // off the routing of the eight keys.
    wire [23:0]  first_key = slice_statistic ? {20'd0, address[3:0]} : keys[23:0];
    wire [191:0] lane_keys = {keys[191:24], first_key};

    reg [15:0] key_lane;
    reg [7:0]  key_listed;
    reg [31:0] fit_select;
    reg [31:0] rank_select;
    reg [3:0]  first_lane;
    integer i;
    integer lane_number;
    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            key_lane[2*i +: 2] = keys[24*i +: 2] ^ keys[24*i+11 +: 2] ^ keys[24*i+22 +: 2];
            key_listed[i] = (key_count > i[3:0]);
        end
        for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin
            for (i = 0; i < 8; i = i + 1) begin
                fit_select[8*lane_number + i] = key_listed[i] && (key_lane[2*i +: 2] == lane_number[1:0]);
                rank_select[8*lane_number + i] = to_commit && fit_select[8*lane_number + i];
            end
            first_lane[lane_number] = slice_statistic ? (address[5:4] == lane_number[1:0]) : (key_lane[1:0] == lane_number[1:0]);
        end
    end

    // LANE FIELDS
    reg [2:0] lane_op;
    always @(*) begin
        if (is_commit) begin
            lane_op = 3'd1;
        end else if (slice_install) begin
            lane_op = 3'd2;
        end else if (slice_remove) begin
            lane_op = 3'd3;
        end else if (slice_row_read) begin
            lane_op = 3'd4;
        end else if (slice_statistic) begin
            lane_op = 3'd5;
        end else begin
            lane_op = 3'd0;
        end
    end

    wire       lane_mode = is_acquire && mode;
    wire [3:0] lane_entry = is_commit ? entry_index : 4'd0;

    // LANE QUEUES
    wire [3:0] lane_open;
    wire [3:0] lane_commit_fits;
    wire [3:0] lane_credits_full;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            lock_lane_queue u_queue (
                .clk           (clk),
                .reset_n       (reset_n),
                .scan_en       (scan_en),
                .rank_select   (rank_select[8*lane +: 8]),
                .fit_select    (fit_select[8*lane +: 8]),
                .commit_header (to_commit),
                .first_lane    (first_lane[lane]),
                .first_select  (needs_context && first_lane[lane]),
                .keys          (lane_keys),
                .op            (lane_op),
                .mode          (lane_mode),
                .context_id    (context_id),
                .entry         (lane_entry),
                .consume       (consume),
                .open          (lane_open[lane]),
                .commit_fits   (lane_commit_fits[lane]),
                .credits_full  (lane_credits_full[lane]),
                .credit        (req_credit[lane]),
                .req_valid     (req_valid[lane]),
                .req_data      (req_data[44*lane +: 44])
            );
        end
    endgenerate

    // TAKE OR WAIT
    // Each opcode has its own wait condition from registers and the hashes,
    // so that the address decode only chooses at the end.
    reg  [2:0] fifth_credits;
    reg        blocked;

    wire fifth_full = (fifth_credits == 3'd0);
    wire hash_lane_open = lane_open[key_lane[1:0]];
    wire config_lane_open = slice_statistic ? lane_open[address[5:4]] : hash_lane_open;
    wire commit_blocked = !context_ready || !entry_available || (lane_commit_fits != 4'hF);

    always @(*) begin
        if (opcode[2]) begin
            blocked = fifth_full;
        end else if (is_acquire) begin
            blocked = reserve_only ? fifth_full : (!context_ready || !hash_lane_open);
        end else if (is_commit) begin
            blocked = count_valid ? commit_blocked : fifth_full;
        end else if (row_operation || slice_statistic) begin
            blocked = !context_ready || !config_lane_open;
        end else begin
            blocked = fifth_full;
        end
    end

    assign consume = head_valid && !blocked;

    // CONTEXTS
    lock_context_alloc u_context_alloc (
        .clk             (clk),
        .reset_n         (reset_n),
        .take            (consume && needs_context),
        .release_valid   (context_release),
        .release_context (context_release_index),
        .reserve_write   (reserve_write),
        .reserve_value   (write_data[9:0]),
        .reserve         (context_reserve),
        .available       (context_ready),
        .context_id      (context_id),
        .free_count      (contexts_free),
        .reserve_only    (reserve_only)
    );

    // The ids go into the prepared context while the header waits, which is
    // harmless because that context is free until the header is taken.
    assign context_write = head_valid && needs_context && context_ready;
    assign context_write_index = context_id;
    assign context_write_word = {lane_mode || row_operation, ids};    // bit 56: exclusive acquire, or a row operation

    // COMMITS
    assign commit_key_write = head_valid && to_commit;
    assign commit_take = consume && to_commit;
    assign commit_context = context_id;
    assign commit_count = key_count;

    // FIFTH LANE
    reg         fifth_loaded;
    reg [127:0] fifth_word;

    wire [2:0]  fifth_kind = busy_acquire ? 3'd2 : (error ? 3'd6 : 3'd5);
    wire [3:0]  fifth_status = busy_acquire ? 4'd1 : (bad_address ? 4'd5 : (bad_value ? 4'd6 : 4'd0));
    wire [63:0] fifth_payload = busy_acquire ? {40'd0, keys[23:0]} : (register_read ? register_data : 64'd0);
    wire        fifth_take = consume && to_fifth;

    always @(posedge clk) begin
        if (head_valid && to_fifth) begin
            fifth_word <= {fifth_payload, ids, fifth_status, lane_mode, fifth_kind};
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            fifth_loaded <= 1'b0;
            fifth_credits <= 3'd4;
        end else begin
            fifth_loaded <= fifth_take;
            fifth_credits <= fifth_credits - {2'd0, fifth_take} + {2'd0, fifth_credit};
        end
    end

    assign fifth_valid = fifth_loaded;
    assign fifth_data = fifth_word;

    // EVENTS
    assign count_header = consume;
    assign count_busy = consume && busy_acquire;
    assign count_error = consume && error;
    assign scratch_write = consume && is_write && scratch_address;

    // A register write waits only for a fifth-lane credit, so the reserve's
    // write enable is decoded without consume, which carries the reserve's
    // own compare.
    assign reserve_write = head_valid && !fifth_full && is_write && reserve_address && reserve_legal;

    // INITIALIZATION
    // The header port opens once every slice has cleared its rows and
    // returned its four request credits.
    reg ready_slices;

    always @(posedge clk) begin
        if (!reset_n) begin
            ready_slices <= 1'b0;
        end else if (lane_credits_full == 4'hF) begin
            ready_slices <= 1'b1;
        end
    end

    assign init_done = ready_slices;

endmodule
