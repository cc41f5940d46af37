// Response register with one skid entry behind it.
module lock_response_port (
    input          clk,
    input          reset_n,
    input          in_valid,
    input  [255:0] in_data,
    output         in_accept,
    output         slot_free,
    output         rsp_valid,
    input          rsp_ready,
    output [255:0] rsp_data,
    output         sent
);

    reg         out_valid;
    reg [255:0] out_data;
    reg         skid_valid;
    reg [255:0] skid_data;

    wire pop = out_valid && rsp_ready;
    wire out_open = !out_valid || pop;
    wire skid_load = out_open ? skid_valid : !skid_valid;

    // CONTROL
    always @(posedge clk) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_open) begin
                out_valid <= skid_valid || in_valid;
                skid_valid <= skid_valid && in_valid;
            end else begin
                skid_valid <= skid_valid || in_valid;
            end
        end
    end

    // DATA
    always @(posedge clk) begin
        if (out_open) begin
            out_data <= skid_valid ? skid_data : in_data;
        end
    end

    always @(posedge clk) begin
        if (skid_load) begin
            skid_data <= in_data;
        end
    end

    // HANDSHAKES
    // The stage in front may issue whenever one of the two places is open,
    // because its response then lands at the next edge whatever rsp_ready does.
    assign slot_free = !(out_valid && skid_valid);
    assign in_accept = in_valid && (out_open || !skid_valid);
    assign rsp_valid = out_valid && reset_n;
    assign rsp_data = out_data;
    assign sent = pop;

endmodule
