// Ten wrapping event counters of one slice.
module lock_slice_stats (
    input         clk,
    input         rst_n,
    input  [9:0]  increment,
    input  [3:0]  read_index,
    output [31:0] read_value
);

    reg  [9:0]  pending;
    reg  [31:0] counter [0:9];
    wire [31:0] counter_view [0:9];

    // Events are registered before they reach the counters, which keeps the decision off the carry chains.
    // A read sees the count with the pending event, so it counts every decision ahead of it.
    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 10'd0;
        end else begin
            pending <= increment;
        end
    end

    genvar stat;
    generate
        for (stat = 0; stat < 10; stat = stat + 1) begin : g_counter
            wire [31:0] incremented = counter[stat] + 1'b1;

            always @(posedge clk) begin
                if (!rst_n) begin
                    counter[stat] <= 32'd0;
                end else if (pending[stat]) begin
                    counter[stat] <= incremented;
                end
            end

            assign counter_view[stat] = pending[stat] ? incremented : counter[stat];
        end
    endgenerate

    assign read_value = (read_index <= 4'd9) ? counter_view[read_index] : 32'd0;

endmodule
