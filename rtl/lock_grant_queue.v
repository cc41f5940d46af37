// Result queue of one slice in front of the slice output register, under grant credits.
module lock_grant_queue #(
    parameter GRANT_QUEUE_DEPTH = 16
) (
    input          clk,
    input          rst_n,
    input          scan_en,

    // room for every operation in flight
    input          reserve,
    input          unreserve,
    output         room,

    // results from the decide stage
    input          push,
    input  [111:0] push_data,

    // grant lane
    output         gnt_valid,
    output [111:0] gnt_data,
    input          gnt_credit
);

    localparam POINTER_WIDTH = $clog2(GRANT_QUEUE_DEPTH);
    localparam COUNT_WIDTH = $clog2(GRANT_QUEUE_DEPTH + 1);
    localparam integer LAST_INDEX = GRANT_QUEUE_DEPTH - 1;
    localparam [POINTER_WIDTH-1:0] LAST_SLOT = LAST_INDEX[POINTER_WIDTH-1:0];
    localparam [COUNT_WIDTH-1:0] FULL_ROOM = GRANT_QUEUE_DEPTH[COUNT_WIDTH-1:0];

    reg [POINTER_WIDTH-1:0] write_pointer;
    reg [POINTER_WIDTH-1:0] read_pointer;
    reg [COUNT_WIDTH-1:0]   entry_count;
    reg [COUNT_WIDTH-1:0]   free_slots;
    reg [2:0]               credits;
    reg                     output_valid;
    reg [111:0]             output_data;

    wire send = (entry_count != 0) && (credits != 3'd0);

    // ENTRIES
    // Every entry has its own clock gate, since an entry loads once per result.
    wire [111:0] entry_word [0:GRANT_QUEUE_DEPTH-1];

    genvar slot;
    generate
        for (slot = 0; slot < GRANT_QUEUE_DEPTH; slot = slot + 1) begin : g_entry
            wire        entry_clk;
            reg [111:0] entry;

            lock_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (push && write_pointer == slot),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_data;
            end

            assign entry_word[slot] = entry;
        end
    endgenerate

    // POINTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_WIDTH{1'b0}};
            read_pointer <= {POINTER_WIDTH{1'b0}};
            entry_count <= {COUNT_WIDTH{1'b0}};
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == LAST_SLOT) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
            end
            if (send) begin
                read_pointer <= (read_pointer == LAST_SLOT) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
            end
            if (push && !send) begin
                entry_count <= entry_count + 1'b1;
            end else if (send && !push) begin
                entry_count <= entry_count - 1'b1;
            end
        end
    end

    // ROOM
    // A slot is reserved at issue and given back when the result leaves or when the decision has none.
    wire [1:0] returned = {1'b0, send} + {1'b0, unreserve};

    always @(posedge clk) begin
        if (!rst_n) begin
            free_slots <= FULL_ROOM;
        end else begin
            free_slots <= free_slots + {{(COUNT_WIDTH-2){1'b0}}, returned} - {{(COUNT_WIDTH-1){1'b0}}, reserve};
        end
    end

    assign room = (free_slots != 0);

    // CREDITS
    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 3'd4;
        end else if (send && !gnt_credit) begin
            credits <= credits - 1'b1;
        end else if (gnt_credit && !send) begin
            credits <= credits + 1'b1;
        end
    end

    // OUTPUT REGISTER
    always @(posedge clk) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= send;
        end
    end

    // HEAD SELECT
    // The depth need not be a power of two, so pointer values past the last
    // entry select nothing rather than an undefined word.
    reg     [111:0] head_word;
    integer         index;

    always @(*) begin
        head_word = 112'd0;
        for (index = 0; index < GRANT_QUEUE_DEPTH; index = index + 1) begin
            if (read_pointer == index[POINTER_WIDTH-1:0]) begin
                head_word = entry_word[index];
            end
        end
    end

    always @(posedge clk) begin
        if (send) begin
            output_data <= head_word;
        end
    end

    assign gnt_valid = output_valid;
    assign gnt_data = output_data;

endmodule
