// Waiter entries of one slice in two SRAM banks, with a free map per bank.
module lock_wait_queue (
    input         clk,
    input         rst_n,

    // engine reads
    input         read_enable0,
    input  [6:0]  read_address0,
    output [17:0] read_word0,
    input         read_enable1,
    input  [6:0]  read_address1,
    output [17:0] read_word1,

    // allocation, looked up by the decide stage
    input         queue_empty,
    input  [7:0]  queue_tail,
    output        entry_available,
    output [7:0]  new_entry,

    // append at the decide edge
    input         append,
    input  [8:0]  append_context,
    input         append_mode,
    input         link_enable,

    // entry freed by a dequeue grant
    input         free_enable,
    input  [7:0]  free_entry,

    // tail links written at the last two edges
    output        recent_link_valid,
    output [7:0]  recent_link_target,
    output [7:0]  recent_link_value,
    output        older_link_valid,
    output [7:0]  older_link_target,
    output [7:0]  older_link_value
);

    wire [45:0] unused_word0;
    wire [45:0] unused_word1;
    reg [127:0] free_map0;
    reg [127:0] free_map1;
    reg         recent_valid;
    reg [7:0]   recent_target;
    reg [7:0]   recent_value;
    reg         older_valid;
    reg [7:0]   older_target;
    reg [7:0]   older_value;

    // FREE CANDIDATES
    // Each bank keeps one free entry ready in a register, so allocation needs no search in the decide stage.
    // When the candidate is taken, the next one is searched in the map without it.
    reg       candidate_valid0;
    reg       candidate_valid1;
    reg [6:0] candidate0;
    reg [6:0] candidate1;
    reg [6:0] next_free0;
    reg [6:0] next_free1;
    integer index;

    wire [127:0] other_free0 = free_map0 & ~(128'd1 << candidate0);
    wire [127:0] other_free1 = free_map1 & ~(128'd1 << candidate1);

    always @(*) begin
        next_free0 = 7'd0;
        for (index = 127; index >= 0; index = index - 1) begin
            if (other_free0[index]) begin
                next_free0 = index[6:0];
            end
        end
    end

    always @(*) begin
        next_free1 = 7'd0;
        for (index = 127; index >= 0; index = index - 1) begin
            if (other_free1[index]) begin
                next_free1 = index[6:0];
            end
        end
    end

    // BANK CHOICE
    wire new_bank = queue_empty ? !candidate_valid0 : !queue_tail[7];
    wire take0 = append && !new_bank;
    wire take1 = append && new_bank;
    wire give0 = free_enable && !free_entry[7];
    wire give1 = free_enable && free_entry[7];

    assign entry_available = new_bank ? candidate_valid1 : candidate_valid0;
    assign new_entry = {new_bank, new_bank ? candidate1 : candidate0};

    // FREE MAPS
    always @(posedge clk) begin
        if (!rst_n) begin
            free_map0 <= {128{1'b1}};
            free_map1 <= {128{1'b1}};
        end else begin
            if (take0) begin
                free_map0[candidate0] <= 1'b0;
            end
            if (take1) begin
                free_map1[candidate1] <= 1'b0;
            end
            if (give0) begin
                free_map0[free_entry[6:0]] <= 1'b1;
            end
            if (give1) begin
                free_map1[free_entry[6:0]] <= 1'b1;
            end
        end
    end

    // A bank runs dry only when all its entries are queued, and then the first entry freed refills it.
    always @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid0 <= 1'b1;
            candidate_valid1 <= 1'b1;
            candidate0 <= 7'd0;
            candidate1 <= 7'd0;
        end else begin
            if (take0) begin
                candidate_valid0 <= |other_free0;
                candidate0 <= next_free0;
            end else if (give0 && !candidate_valid0) begin
                candidate_valid0 <= 1'b1;
                candidate0 <= free_entry[6:0];
            end
            if (take1) begin
                candidate_valid1 <= |other_free1;
                candidate1 <= next_free1;
            end else if (give1 && !candidate_valid1) begin
                candidate_valid1 <= 1'b1;
                candidate1 <= free_entry[6:0];
            end
        end
    end

    // SRAM WRITES
    // The new entry and the old tail's next field sit in different banks, so both are written at one edge.
    // Both banks get the same data, and the tail bank masks it down to the next field.
    wire [63:0] entry_word = {46'd0, new_entry, append_mode, append_context};
    wire [63:0] link_mask = {46'd0, 8'hff, 10'd0};
    wire        write0 = take0 || (link_enable && !queue_tail[7]);
    wire        write1 = take1 || (link_enable && queue_tail[7]);
    wire [6:0]  write_address0 = new_bank ? queue_tail[6:0] : new_entry[6:0];
    wire [6:0]  write_address1 = new_bank ? new_entry[6:0] : queue_tail[6:0];
    wire [63:0] write_mask0 = new_bank ? link_mask : {64{1'b1}};
    wire [63:0] write_mask1 = new_bank ? {64{1'b1}} : link_mask;

    lock_sram_128x64 u_wait_ram0 (
        .clk     (clk),
        .rd_en   (read_enable0),
        .rd_addr (read_address0),
        .rd_data ({unused_word0, read_word0}),
        .wr_en   (write0),
        .wr_addr (write_address0),
        .wr_data (entry_word),
        .wr_mask (write_mask0)
    );

    lock_sram_128x64 u_wait_ram1 (
        .clk     (clk),
        .rd_en   (read_enable1),
        .rd_addr (read_address1),
        .rd_data ({unused_word1, read_word1}),
        .wr_en   (write1),
        .wr_addr (write_address1),
        .wr_data (entry_word),
        .wr_mask (write_mask1)
    );

    // LINK HISTORY
    always @(posedge clk) begin
        if (!rst_n) begin
            recent_valid <= 1'b0;
            older_valid <= 1'b0;
        end else begin
            recent_valid <= link_enable;
            older_valid <= recent_valid;
        end
    end

    always @(posedge clk) begin
        if (link_enable) begin
            recent_target <= queue_tail;
            recent_value <= new_entry;
        end
        if (recent_valid) begin
            older_target <= recent_target;
            older_value <= recent_value;
        end
    end

    assign recent_link_valid = recent_valid;
    assign recent_link_target = recent_target;
    assign recent_link_value = recent_value;
    assign older_link_valid = older_valid;
    assign older_link_target = older_target;
    assign older_link_value = older_value;

endmodule
