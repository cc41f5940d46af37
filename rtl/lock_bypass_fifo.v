// FIFO whose head shows an entry from the edge after it is written.
module lock_bypass_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4
) (
    input              clk,
    input              rst_n,
    input              push,
    input  [WIDTH-1:0] push_data,
    input              pop,
    output             head_valid,
    output [WIDTH-1:0] head_data
);

    // DEPTH must be a power of two, so that the pointers wrap by themselves.
    localparam POINTER_WIDTH = $clog2(DEPTH);

    reg [WIDTH-1:0]         store [0:DEPTH-1];
    reg [POINTER_WIDTH-1:0] read_pointer;
    reg [POINTER_WIDTH-1:0] write_pointer;
    reg [POINTER_WIDTH:0]   count;

    // STORE
    always @(posedge clk) begin
        if (push) begin
            store[write_pointer] <= push_data;
        end
    end

    // POINTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= {POINTER_WIDTH{1'b0}};
            write_pointer <= {POINTER_WIDTH{1'b0}};
            count <= {(POINTER_WIDTH+1){1'b0}};
        end else begin
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (push && !pop) begin
                count <= count + 1'b1;
            end else if (pop && !push) begin
                count <= count - 1'b1;
            end
        end
    end

    assign head_valid = (count != 0);
    assign head_data = store[read_pointer];

endmodule
