// Commit table of sixteen entries that collects the release results of each commit.
module lock_commit_table (
    input          clk,
    input          reset_n,
    input          scan_en,

    output         entry_available,
    output [3:0]   entry_index,
    input          key_write,
    input  [191:0] keys,
    input          take,
    input  [8:0]   take_context,
    input  [3:0]   take_count,

    input  [3:0]   result_valid,
    input  [15:0]  result_entry,
    input  [11:0]  result_position,
    input  [3:0]   result_missed,
    input  [3:0]   result_no_holder,

    output         ready_valid,
    output [8:0]   ready_context,
    output [3:0]   ready_count,
    output [7:0]   ready_missed,
    output         ready_flag,
    output [191:0] ready_keys,       // in commit order, packed by the merge
    input          ready_taken
);

    // ALLOCATION
    reg  [15:0] in_use;
    reg         next_valid;
    reg  [3:0]  next_index;
    wire [15:0] prepare_onehot;

    wire [15:0] next_onehot = next_valid ? (16'd1 << next_index) : 16'd0;
    wire [15:0] spare = ~in_use & ~next_onehot;
    wire [15:0] spare_first = spare & (~spare + 16'd1);
    wire        advance = take || !next_valid;

    reg [3:0] spare_index;
    integer e;
    always @(*) begin
        spare_index = 4'd0;
        for (e = 0; e < 16; e = e + 1) begin
            if (spare_first[e]) begin
                spare_index = spare_index | e[3:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            in_use <= 16'd0;
            next_valid <= 1'b0;
        end else begin
            in_use <= (in_use | (take ? next_onehot : 16'd0)) & ~prepare_onehot;
            if (advance) begin
                next_valid <= (spare != 16'd0);
            end
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            next_index <= spare_index;
        end
    end

    assign entry_available = next_valid;
    assign entry_index = next_index;

    // RECORD
    // A taken commit is entered one cycle later, well before its first result.
    reg       record_valid;
    reg [3:0] record_entry;
    reg [8:0] record_context;
    reg [7:0] record_absent;        // positions beyond the key count

    always @(posedge clk) begin
        if (!reset_n) begin
            record_valid <= 1'b0;
        end else begin
            record_valid <= take;
        end
    end

    always @(posedge clk) begin
        record_entry <= next_index;
        record_context <= take_context;
        record_absent <= 8'hFF << take_count;
    end

    // ENTRIES
    reg  [15:0]  pending;
    reg  [127:0] back;              // result returned, or no key at the position
    reg  [127:0] missed;
    reg  [15:0]  no_holder;
    reg  [143:0] owner;             // context of the commit
    wire [3071:0] stored_keys;

    // RESULT DECODE
    // Results for one entry and position come from one lane at most, so
    // every bit is a plain OR over the four lanes.
    reg [127:0] back_set;
    reg [127:0] missed_set;
    reg [15:0]  no_holder_set;
    integer slot;
    integer lane;
    always @(*) begin
        for (slot = 0; slot < 128; slot = slot + 1) begin
            back_set[slot] = 1'b0;
            missed_set[slot] = 1'b0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (result_valid[lane] && {result_entry[4*lane +: 4], result_position[3*lane +: 3]} == slot[6:0]) begin
                    back_set[slot] = 1'b1;
                    missed_set[slot] = missed_set[slot] | result_missed[lane];
                end
            end
        end
        for (slot = 0; slot < 16; slot = slot + 1) begin
            no_holder_set[slot] = 1'b0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (result_valid[lane] && result_no_holder[lane] && result_entry[4*lane +: 4] == slot[3:0]) begin
                    no_holder_set[slot] = 1'b1;
                end
            end
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            wire        create = record_valid && (record_entry == entry);
            wire        keys_clk;
            reg [191:0] word;

            always @(posedge clk) begin
                if (!reset_n) begin
                    pending[entry] <= 1'b0;
                end else if (create) begin
                    pending[entry] <= 1'b1;
                end else if (prepare_onehot[entry]) begin
                    pending[entry] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (create) begin
                    back[8*entry +: 8] <= record_absent;
                    missed[8*entry +: 8] <= 8'd0;
                    no_holder[entry] <= 1'b0;
                    owner[9*entry +: 9] <= record_context;
                end else begin
                    back[8*entry +: 8] <= back[8*entry +: 8] | back_set[8*entry +: 8];
                    missed[8*entry +: 8] <= missed[8*entry +: 8] | missed_set[8*entry +: 8];
                    no_holder[entry] <= no_holder[entry] | no_holder_set[entry];
                end
            end

            // Keys are written into the prepared entry while a commit waits in
            // the header port, and kept to build a forward of missed keys.
            lock_clock_gate u_gate (
                .clk       (clk),
                .enable    (key_write && next_valid && next_index == entry),
                .scan_en   (scan_en),
                .gated_clk (keys_clk)
            );

            always @(posedge keys_clk) begin
                word <= keys;
            end

            assign stored_keys[192*entry +: 192] = word;
        end
    endgenerate

    // READY COMMITS
    reg  [15:0] ready;
    wire [15:0] choice;
    reg         prepared_valid;
    wire        prepare = (ready != 16'd0) && (!prepared_valid || ready_taken);

    integer r;
    always @(*) begin
        for (r = 0; r < 16; r = r + 1) begin
            ready[r] = pending[r] && (back[8*r +: 8] == 8'hFF);
        end
    end

    lock_round_robin #(
        .WIDTH (16)
    ) u_order (
        .clk     (clk),
        .reset_n (reset_n),
        .request (ready),
        .advance (prepare),
        .grant   (choice)
    );

    assign prepare_onehot = prepare ? choice : 16'd0;

    reg [8:0]   chosen_context;
    reg [7:0]   chosen_missed;
    reg         chosen_no_holder;
    reg [191:0] chosen_keys;
    integer k;
    always @(*) begin
        chosen_context = 9'd0;
        chosen_missed = 8'd0;
        chosen_no_holder = 1'b0;
        chosen_keys = 192'd0;
        for (k = 0; k < 16; k = k + 1) begin
            if (choice[k]) begin
                chosen_context = chosen_context | owner[9*k +: 9];
                chosen_missed = chosen_missed | missed[8*k +: 8];
                chosen_no_holder = chosen_no_holder | no_holder[k];
                chosen_keys = chosen_keys | stored_keys[192*k +: 192];
            end
        end
    end

    // MISSED COUNT
    reg [3:0] missed_count;
    integer m;
    always @(*) begin
        missed_count = 4'd0;
        for (m = 0; m < 8; m = m + 1) begin
            missed_count = missed_count + {3'd0, chosen_missed[m]};
        end
    end

    // PREPARED RESPONSE
    wire        prepared_clk;
    reg  [8:0]  prepared_context;
    reg  [3:0]  prepared_count;
    reg  [7:0]  prepared_missed;
    reg         prepared_flag;
    reg [191:0] prepared_keys;

    always @(posedge clk) begin
        if (!reset_n) begin
            prepared_valid <= 1'b0;
        end else if (prepare) begin
            prepared_valid <= 1'b1;
        end else if (ready_taken) begin
            prepared_valid <= 1'b0;
        end
    end

    lock_clock_gate u_prepared_gate (
        .clk       (clk),
        .enable    (prepare),
        .scan_en   (scan_en),
        .gated_clk (prepared_clk)
    );

    always @(posedge prepared_clk) begin
        prepared_context <= chosen_context;
        prepared_count <= missed_count;
        prepared_missed <= chosen_missed;
        prepared_flag <= chosen_no_holder;
        prepared_keys <= chosen_keys;
    end

    assign ready_valid = prepared_valid;
    assign ready_context = prepared_context;
    assign ready_count = prepared_count;
    assign ready_missed = prepared_missed;
    assign ready_flag = prepared_flag;
    assign ready_keys = prepared_keys;

endmodule
