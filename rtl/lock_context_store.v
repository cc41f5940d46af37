// Context store of four SRAM banks holding the ids of 512 contexts.
module lock_context_store (
    input         clk,
    input         write_enable,
    input  [8:0]  write_context,
    input  [56:0] write_word,
    input         read_enable,
    input  [8:0]  read_context,
    output [56:0] read_word
);

    wire [255:0] bank_data;
    reg  [1:0]   read_bank;

    // BANKS
    lock_sram_128x64 u_ctx_ram0 (
        .clk     (clk),
        .rd_en   (read_enable && read_context[8:7] == 2'd0),
        .rd_addr (read_context[6:0]),
        .rd_data (bank_data[63:0]),
        .wr_en   (write_enable && write_context[8:7] == 2'd0),
        .wr_addr (write_context[6:0]),
        .wr_data ({7'd0, write_word}),
        .wr_mask ({64{1'b1}})
    );

    lock_sram_128x64 u_ctx_ram1 (
        .clk     (clk),
        .rd_en   (read_enable && read_context[8:7] == 2'd1),
        .rd_addr (read_context[6:0]),
        .rd_data (bank_data[127:64]),
        .wr_en   (write_enable && write_context[8:7] == 2'd1),
        .wr_addr (write_context[6:0]),
        .wr_data ({7'd0, write_word}),
        .wr_mask ({64{1'b1}})
    );

    lock_sram_128x64 u_ctx_ram2 (
        .clk     (clk),
        .rd_en   (read_enable && read_context[8:7] == 2'd2),
        .rd_addr (read_context[6:0]),
        .rd_data (bank_data[191:128]),
        .wr_en   (write_enable && write_context[8:7] == 2'd2),
        .wr_addr (write_context[6:0]),
        .wr_data ({7'd0, write_word}),
        .wr_mask ({64{1'b1}})
    );

    lock_sram_128x64 u_ctx_ram3 (
        .clk     (clk),
        .rd_en   (read_enable && read_context[8:7] == 2'd3),
        .rd_addr (read_context[6:0]),
        .rd_data (bank_data[255:192]),
        .wr_en   (write_enable && write_context[8:7] == 2'd3),
        .wr_addr (write_context[6:0]),
        .wr_data ({7'd0, write_word}),
        .wr_mask ({64{1'b1}})
    );

    // READ BANK
    always @(posedge clk) begin
        if (read_enable) begin
            read_bank <= read_context[8:7];
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] selected_word = bank_data[64*read_bank +: 64];
    /* verilator lint_on UNUSEDSIGNAL */

    assign read_word = selected_word[56:0];

endmodule
