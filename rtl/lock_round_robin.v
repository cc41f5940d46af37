// Round-robin choice among requesters, starting after the last winner.
module lock_round_robin #(
    parameter WIDTH = 6
) (
    input              clk,
    input              reset_n,
    input  [WIDTH-1:0] request,
    input              advance,
    output [WIDTH-1:0] grant
);

    reg [WIDTH-1:0] after_last;    // requesters above the last winner

    // CHOICE
    wire [WIDTH-1:0] preferred = request & after_last;
    wire [WIDTH-1:0] pool = (preferred != {WIDTH{1'b0}}) ? preferred : request;

    assign grant = pool & (~pool + {{(WIDTH-1){1'b0}}, 1'b1});

    // POINTER
    always @(posedge clk) begin
        if (!reset_n) begin
            after_last <= {WIDTH{1'b0}};
        end else if (advance) begin
            after_last <= ~(grant | (grant - {{(WIDTH-1){1'b0}}, 1'b1}));
        end
    end

endmodule
