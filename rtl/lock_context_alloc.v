// Context allocator over four banks of 128, with the next context prepared a cycle ahead.
module lock_context_alloc (
    input        clk,
    input        reset_n,
    input        take,
    input        release_valid,
    input  [8:0] release_context,
    input        reserve_write,
    input  [9:0] reserve_value,
    output [9:0] reserve,
    output       available,
    output [8:0] context_id,
    output [9:0] free_count,
    output       reserve_only
);

    reg  [511:0] free_map;           // free and not yet prepared
    reg  [3:0]   candidate_valid;
    reg  [27:0]  candidate_index;    // one prepared context per bank
    reg          next_valid;
    reg  [8:0]   next_context;
    reg  [9:0]   count;

    wire [511:0] release_onehot = release_valid ? (512'd1 << release_context) : 512'd0;
    wire [3:0]   found;
    wire [27:0]  lowest_index;

    // LOWEST FREE CONTEXT OF EACH BANK
    // The search finds the lowest group of eight with a free context first,
    // and then the lowest free context within that group.
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire [127:0] map = free_map[128*bank +: 128];
            reg  [15:0]  group_any;
            reg  [3:0]   group_index;
            reg  [2:0]   bit_index;
            integer group;
            integer position;

            wire [15:0] group_first = group_any & (~group_any + 16'd1);
            wire [7:0]  group_bits = map[8*group_index +: 8];
            wire [7:0]  bit_first = group_bits & (~group_bits + 8'd1);

            always @(*) begin
                for (group = 0; group < 16; group = group + 1) begin
                    group_any[group] = (map[8*group +: 8] != 8'd0);
                end
                group_index = 4'd0;
                for (group = 0; group < 16; group = group + 1) begin
                    if (group_first[group]) begin
                        group_index = group_index | group[3:0];
                    end
                end
                bit_index = 3'd0;
                for (position = 0; position < 8; position = position + 1) begin
                    if (bit_first[position]) begin
                        bit_index = bit_index | position[2:0];
                    end
                end
            end

            assign found[bank] = (group_any != 16'd0);
            assign lowest_index[7*bank +: 7] = {group_index, bit_index};
        end
    endgenerate

    // CANDIDATES
    // A bank whose candidate is empty takes its lowest free context this cycle,
    // so a taken candidate is replaced one cycle later.
    wire [3:0] refill = ~candidate_valid & found;
    wire [3:0] pick = candidate_valid & (~candidate_valid + 4'd1);
    wire       advance = take || !next_valid;

    reg [511:0] refill_mask;
    reg [8:0]   picked;
    integer b;
    always @(*) begin
        refill_mask = 512'd0;
        picked = 9'd0;
        for (b = 0; b < 4; b = b + 1) begin
            if (refill[b]) begin
                refill_mask[128*b +: 128] = 128'd1 << lowest_index[7*b +: 7];
            end
            if (pick[b]) begin
                picked = picked | {b[1:0], candidate_index[7*b +: 7]};
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            free_map <= {512{1'b1}};
            candidate_valid <= 4'd0;
            next_valid <= 1'b0;
        end else begin
            free_map <= (free_map & ~refill_mask) | release_onehot;
            candidate_valid <= refill | (candidate_valid & ~(advance ? pick : 4'd0));
            if (advance) begin
                next_valid <= (candidate_valid != 4'd0);
            end
        end
    end

    integer j;
    always @(posedge clk) begin
        for (j = 0; j < 4; j = j + 1) begin
            if (refill[j]) begin
                candidate_index[7*j +: 7] <= lowest_index[7*j +: 7];
            end
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            next_context <= picked;
        end
    end

    // COUNT
    // A take reaches the count one cycle late, because take settles last in
    // the cycle. The outputs subtract the take still in flight.
    reg        taken;
    wire [9:0] free_now = count - {9'd0, taken};
    wire [9:0] count_next = free_now + {9'd0, release_valid};

    always @(posedge clk) begin
        if (!reset_n) begin
            taken <= 1'b0;
            count <= 10'd512;
        end else begin
            taken <= take;
            count <= count_next;
        end
    end

    // RESERVE
    // A write is registered with the value of its header, and the kept
    // reserve takes that value one cycle later, so that the write's decode
    // drives one flip-flop. The compares with the reserve are made a cycle
    // ahead, on the next count, both for the reserve in force and for the
    // value of the header in the port. The write and the take then only
    // select between flip-flops. A write takes no context, so no take is in
    // flight in the cycle after it. The reserve is at most 512, so
    // reserve + 1 fits the count's width.
    reg [9:0] kept_reserve;
    reg [9:0] pending;
    reg       written;
    reg       at_kept;
    reg       near_kept;
    reg       at_written;

    wire [9:0] reserve_now = written ? pending : kept_reserve;

    always @(posedge clk) begin
        if (!reset_n) begin
            kept_reserve <= 10'd16;
            written <= 1'b0;
            at_kept <= 1'b0;
            near_kept <= 1'b0;
        end else begin
            kept_reserve <= reserve_now;
            written <= reserve_write;
            at_kept <= (count_next <= reserve_now);
            near_kept <= (count_next <= reserve_now + 10'd1);
        end
    end

    always @(posedge clk) begin
        pending <= reserve_value;
        at_written <= (count_next <= reserve_value);
    end

    // OUTPUTS
    assign available = next_valid;
    assign context_id = next_context;
    assign free_count = free_now;
    assign reserve_only = written ? at_written : (taken ? near_kept : at_kept);
    assign reserve = reserve_now;

endmodule
