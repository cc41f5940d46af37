// Merge of the four grant lanes, the fifth lane and the ready commits into one response stream.
module lock_merge (
    input          clk,
    input          reset_n,
    input          scan_en,

    input  [3:0]   gnt_valid,
    input  [447:0] gnt_data,
    output [3:0]   gnt_credit,
    input          fifth_valid,
    input  [127:0] fifth_data,
    output         fifth_credit,

    output         entry_available,
    output [3:0]   entry_index,
    input          commit_key_write,
    input  [191:0] commit_keys,
    input          commit_take,
    input  [8:0]   commit_context,
    input  [3:0]   commit_count,

    output         context_read,
    output [8:0]   context_read_index,
    input  [56:0]  context_word,

    input  [63:0]  timestamp,

    output         response_valid,
    output [255:0] response_data,
    output         response_holds_context,
    output [8:0]   response_context,
    input          response_accept,
    input          response_slot_free
);

    // GRANT LANES
    // Release results go to the commit table as they arrive and never enter
    // a FIFO, so their credits go back at once.
    wire [3:0]   head_valid;
    wire [419:0] head_data;         // kind, mode, key, context, status, data
    wire [3:0]   lane_pop;
    wire [3:0]   release_valid;
    wire [15:0]  release_entry;
    wire [11:0]  release_position;
    wire [3:0]   release_missed;
    wire [3:0]   release_no_holder;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [111:0] result = gnt_data[112*lane +: 112];
            wire         is_release = (result[2:0] == 3'd3) || (result[2:0] == 3'd4) || (result[2:0] == 3'd5);
            reg  [2:0]   owed;
            reg          credit;

            assign release_valid[lane] = gnt_valid[lane] && is_release;
            assign release_entry[4*lane +: 4] = result[43:40];
            assign release_position[3*lane +: 3] = result[39:37];
            assign release_missed[lane] = (result[2:0] == 3'd4);
            assign release_no_holder[lane] = (result[2:0] == 3'd5);

            lock_bypass_fifo #(
                .WIDTH (105),
                .DEPTH (4)
            ) u_fifo (
                .clk        (clk),
                .rst_n      (reset_n),
                .push       (gnt_valid[lane] && !is_release),
                .push_data  ({result[111:44], result[36:0]}),
                .pop        (lane_pop[lane]),
                .head_valid (head_valid[lane]),
                .head_data  (head_data[105*lane +: 105])
            );

            // A pop and a release arrival can meet in one cycle, so credits
            // that cannot go back at once wait in a small count.
            wire [2:0] due = owed + {2'd0, lane_pop[lane]} + {2'd0, release_valid[lane]};

            always @(posedge clk) begin
                if (!reset_n) begin
                    owed <= 3'd0;
                    credit <= 1'b0;
                end else begin
                    owed <= due - {2'd0, due != 3'd0};
                    credit <= (due != 3'd0);
                end
            end

            assign gnt_credit[lane] = credit;
        end
    endgenerate

    // FIFTH LANE
    wire         fifth_head_valid;
    wire [127:0] fifth_head;        // kind, flag, status, ids, payload
    wire         fifth_pop;
    reg          fifth_returned;

    lock_bypass_fifo #(
        .WIDTH (128),
        .DEPTH (4)
    ) u_fifth_fifo (
        .clk        (clk),
        .rst_n      (reset_n),
        .push       (fifth_valid),
        .push_data  (fifth_data),
        .pop        (fifth_pop),
        .head_valid (fifth_head_valid),
        .head_data  (fifth_head)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            fifth_returned <= 1'b0;
        end else begin
            fifth_returned <= fifth_pop;
        end
    end

    assign fifth_credit = fifth_returned;

    // COMMIT TABLE
    wire         ready_valid;
    wire [8:0]   ready_context;
    wire [3:0]   ready_count;
    wire [7:0]   ready_missed;
    wire         ready_flag;
    wire [191:0] ready_keys;
    wire         ready_taken;

    lock_commit_table u_commit_table (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .entry_available  (entry_available),
        .entry_index      (entry_index),
        .key_write        (commit_key_write),
        .keys             (commit_keys),
        .take             (commit_take),
        .take_context     (commit_context),
        .take_count       (commit_count),
        .result_valid     (release_valid),
        .result_entry     (release_entry),
        .result_position  (release_position),
        .result_missed    (release_missed),
        .result_no_holder (release_no_holder),
        .ready_valid      (ready_valid),
        .ready_context    (ready_context),
        .ready_count      (ready_count),
        .ready_missed     (ready_missed),
        .ready_flag       (ready_flag),
        .ready_keys       (ready_keys),
        .ready_taken      (ready_taken)
    );

    // ARBITRATION
    // Sources 0 to 3 are the grant lanes, 4 the fifth lane, 5 the commits.
    reg        stage_valid;
    wire [5:0] request = {ready_valid, fifth_head_valid, head_valid};
    wire [5:0] grant;
    wire       permission = !stage_valid || response_slot_free;
    wire       issue = permission && (request != 6'd0);

    lock_round_robin #(
        .WIDTH (6)
    ) u_arbiter (
        .clk     (clk),
        .reset_n (reset_n),
        .request (request),
        .advance (issue),
        .grant   (grant)
    );

    assign lane_pop = issue ? grant[3:0] : 4'd0;
    assign fifth_pop = issue && grant[4];
    assign ready_taken = issue && grant[5];

    // WINNER
    // The upper field holds response bits 255 to 64: key, status, data and,
    // for a commit forward, the missed keys.
    reg [2:0]   pick_kind;
    reg [3:0]   pick_count;
    reg         pick_flag;
    reg [55:0]  pick_ids;
    reg [8:0]   pick_context;
    reg         pick_config;
    reg [191:0] pick_upper;
    reg [104:0] entry_word;
    integer source;
    always @(*) begin
        pick_kind = 3'd0;
        pick_count = 4'd0;
        pick_flag = 1'b0;
        pick_ids = 56'd0;
        pick_context = 9'd0;
        pick_config = 1'b0;
        pick_upper = 192'd0;
        for (source = 0; source < 4; source = source + 1) begin
            entry_word = head_data[105*source +: 105];
            if (grant[source]) begin
                pick_kind = pick_kind | ((entry_word[2:0] == 3'd6) ? 3'd5 : entry_word[2:0]);
                pick_flag = pick_flag | entry_word[3];
                pick_context = pick_context | entry_word[36:28];
                pick_config = pick_config | (entry_word[2:0] == 3'd6);
                pick_upper = pick_upper | {64'd0, entry_word[104:41], 36'd0, entry_word[40:37], entry_word[27:4]};
            end
        end
        if (grant[4]) begin
            pick_kind = pick_kind | fifth_head[2:0];
            pick_flag = pick_flag | fifth_head[3];
            pick_ids = fifth_head[63:8];
            pick_upper = pick_upper | {64'd0, (fifth_head[2:0] == 3'd5) ? fifth_head[127:64] : 64'd0, 36'd0, fifth_head[7:4], (fifth_head[2:0] == 3'd2) ? fifth_head[87:64] : 24'd0};
        end
        if (grant[5]) begin
            pick_kind = pick_kind | ((ready_count != 4'd0) ? 3'd4 : 3'd3);
            pick_count = ready_count;
            pick_flag = pick_flag | ready_flag;
            pick_context = pick_context | ready_context;
            pick_upper = pick_upper | ready_keys;
        end
    end

    // RESPONSE STAGE
    reg [2:0]   stage_kind;
    reg [3:0]   stage_count;
    reg         stage_flag;
    reg [55:0]  stage_ids;
    reg         stage_from_context;
    reg [8:0]   stage_context;
    reg         stage_config;
    reg         stage_commit;
    reg [7:0]   stage_missed;
    reg [191:0] stage_upper;

    always @(posedge clk) begin
        if (!reset_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= issue || (stage_valid && !response_accept);
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            stage_kind <= pick_kind;
            stage_count <= pick_count;
            stage_flag <= pick_flag;
            stage_ids <= pick_ids;
            stage_from_context <= !grant[4];
            stage_context <= pick_context;
            stage_config <= pick_config;
            stage_commit <= grant[5];
            stage_missed <= ready_missed;
            stage_upper <= pick_upper;
        end
    end

    // CONTEXT READ
    // A stage that may not land reads its context again, so the word is still
    // there when the response register opens.
    assign context_read = issue ? !grant[4] : (!permission && stage_from_context);
    assign context_read_index = permission ? pick_context : stage_context;

    // PACKING
    // A commit forward carries its missed keys packed in commit order. The
    // packing is done here, after the arbitration, to keep it off the
    // selection of the ready commit.
    reg [191:0] packed_keys;
    reg [23:0]  missed_before;      // missed keys ahead of each position
    integer position;
    integer slot;
    always @(*) begin
        missed_before[2:0] = 3'd0;
        for (position = 1; position < 8; position = position + 1) begin
            missed_before[3*position +: 3] = missed_before[3*(position-1) +: 3] + {2'd0, stage_missed[position-1]};
        end
        for (slot = 0; slot < 8; slot = slot + 1) begin
            packed_keys[24*slot +: 24] = 24'd0;
            for (position = slot; position < 8; position = position + 1) begin
                if (stage_missed[position] && missed_before[3*position +: 3] == slot[2:0]) begin
                    packed_keys[24*slot +: 24] = packed_keys[24*slot +: 24] | stage_upper[24*position +: 24];
                end
            end
        end
    end

    wire [191:0] upper = stage_commit ? packed_keys : stage_upper;

    // BUILD
    // A statistic read returns no key, which its context word marks.
    wire [55:0] ids = stage_from_context ? context_word[55:0] : stage_ids;
    wire        keep_key = !stage_config || context_word[56];
    wire        stamped = (stage_kind == 3'd0);

    assign response_valid = stage_valid;
    assign response_holds_context = stage_from_context;
    assign response_context = stage_context;
    assign response_data = {stamped ? timestamp : upper[191:128],
                            upper[127:24],
                            upper[23:0] & {24{keep_key}},
                            ids,
                            stage_flag,
                            stage_count,
                            stage_kind};

endmodule
