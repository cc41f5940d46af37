// Response register with one skid entry behind it, which frees each context as its response leaves.
module lock_response_port (
    input          clk,
    input          reset_n,
    input          in_valid,
    input  [255:0] in_data,
    input          in_holds_context,
    input  [8:0]   in_context,
    output         in_accept,
    output         slot_free,
    output         rsp_valid,
    input          rsp_ready,
    output [255:0] rsp_data,
    output         sent,
    output         context_release,
    output [8:0]   context_release_index
);

    reg         out_valid;
    reg [255:0] out_data;
    reg         out_holds;
    reg [8:0]   out_context;
    reg         skid_valid;
    reg [255:0] skid_data;
    reg         skid_holds;
    reg [8:0]   skid_context;
    reg         released;
    reg [8:0]   released_index;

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
            out_holds <= skid_valid ? skid_holds : in_holds_context;
            out_context <= skid_valid ? skid_context : in_context;
        end
    end

    always @(posedge clk) begin
        if (skid_load) begin
            skid_data <= in_data;
            skid_holds <= in_holds_context;
            skid_context <= in_context;
        end
    end

    // CONTEXT RELEASE
    // A context is held until its response is sent, and goes back to the
    // allocator one cycle later.
    always @(posedge clk) begin
        if (!reset_n) begin
            released <= 1'b0;
        end else begin
            released <= pop && out_holds;
        end
    end

    always @(posedge clk) begin
        released_index <= out_context;
    end

    // HANDSHAKES
    // The stage in front may issue whenever one of the two places is open,
    // because its response then lands at the next edge whatever rsp_ready does.
    assign slot_free = !(out_valid && skid_valid);
    assign in_accept = in_valid && (out_open || !skid_valid);
    assign rsp_valid = out_valid && reset_n;
    assign rsp_data = out_data;
    assign sent = pop;
    assign context_release = released;
    assign context_release_index = released_index;

endmodule
