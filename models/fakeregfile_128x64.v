// Simulation model of the 128 x 64 register file with one read and one write port.
module fakeregfile_128x64 (
    input         rclk,
    input         wclk,
    input         ren_in,
    input  [6:0]  raddr_in,
    output [63:0] rdata_out,
    input         wen_in,
    input  [6:0]  waddr_in,
    input  [63:0] wdata_in,
    input  [63:0] wmask_in
);

    reg [63:0] memory [0:127];
    reg [63:0] read_word;

    // A read at the edge of a write to the same address returns the old word,
    // since both ports sample the array before the nonblocking update.
    always @(posedge rclk) begin
        if (ren_in) begin
            read_word <= memory[raddr_in];
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    assign rdata_out = read_word;

endmodule
