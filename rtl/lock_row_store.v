// Four row SRAMs of one slice, with the clearing pass after reset.
module lock_row_store (
    input         clk,
    input         rst_n,
    input         read_enable,
    input  [8:0]  read_row,
    output [59:0] read_word,
    input         write_enable,
    input  [8:0]  write_row,
    input  [59:0] write_word,
    output        clearing
);

    reg        clear_active;
    reg [6:0]  clear_address;
    reg [1:0]  read_bank;

    wire [63:0] bank_word [0:3];
    wire [63:0] selected_word = bank_word[read_bank];
    wire [3:0]  unused_bits = selected_word[63:60];

    // CLEARING
    always @(posedge clk) begin
        if (!rst_n) begin
            clear_active <= 1'b1;
            clear_address <= 7'd0;
        end else if (clear_active) begin
            clear_address <= clear_address + 1'b1;
            if (clear_address == 7'd127) begin
                clear_active <= 1'b0;
            end
        end
    end

    // READ BANK
    always @(posedge clk) begin
        if (read_enable) begin
            read_bank <= read_row[1:0];
        end
    end

    // BANKS
    wire [6:0]  write_address = clear_active ? clear_address : write_row[8:2];
    wire [63:0] write_data = {4'd0, clear_active ? 60'd0 : write_word};

    lock_sram_128x64 u_row_ram0 (
        .clk     (clk),
        .rd_en   (read_enable && read_row[1:0] == 2'd0),
        .rd_addr (read_row[8:2]),
        .rd_data (bank_word[0]),
        .wr_en   (clear_active || (write_enable && write_row[1:0] == 2'd0)),
        .wr_addr (write_address),
        .wr_data (write_data),
        .wr_mask ({64{1'b1}})
    );

    lock_sram_128x64 u_row_ram1 (
        .clk     (clk),
        .rd_en   (read_enable && read_row[1:0] == 2'd1),
        .rd_addr (read_row[8:2]),
        .rd_data (bank_word[1]),
        .wr_en   (clear_active || (write_enable && write_row[1:0] == 2'd1)),
        .wr_addr (write_address),
        .wr_data (write_data),
        .wr_mask ({64{1'b1}})
    );

    lock_sram_128x64 u_row_ram2 (
        .clk     (clk),
        .rd_en   (read_enable && read_row[1:0] == 2'd2),
        .rd_addr (read_row[8:2]),
        .rd_data (bank_word[2]),
        .wr_en   (clear_active || (write_enable && write_row[1:0] == 2'd2)),
        .wr_addr (write_address),
        .wr_data (write_data),
        .wr_mask ({64{1'b1}})
    );

    lock_sram_128x64 u_row_ram3 (
        .clk     (clk),
        .rd_en   (read_enable && read_row[1:0] == 2'd3),
        .rd_addr (read_row[8:2]),
        .rd_data (bank_word[3]),
        .wr_en   (clear_active || (write_enable && write_row[1:0] == 2'd3)),
        .wr_addr (write_address),
        .wr_data (write_data),
        .wr_mask ({64{1'b1}})
    );

    assign read_word = selected_word[59:0];
    assign clearing = clear_active;

endmodule
