// Request FIFO of one slice and the credits that pace its sender.
module lock_slice_input (
    input         clk,
    input         rst_n,
    input         clearing,
    input         req_valid,
    input  [43:0] req_data,
    output        req_credit,
    input         pop,
    output        head_valid,
    output [43:0] head_data
);

    reg [2:0] backlog;
    reg       credit_out;

    lock_bypass_fifo #(
        .WIDTH (44),
        .DEPTH (4)
    ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (req_valid),
        .push_data  (req_data),
        .pop        (pop),
        .head_valid (head_valid),
        .head_data  (head_data)
    );

    // CREDITS
    // The four initial credits wait in the backlog until the rows are cleared, then leave one per cycle.
    wire [2:0] pending = backlog + {2'd0, pop};
    wire       send = !clearing && (pending != 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            backlog <= 3'd4;
            credit_out <= 1'b0;
        end else begin
            backlog <= pending - {2'd0, send};
            credit_out <= send;
        end
    end

    assign req_credit = credit_out;

endmodule
