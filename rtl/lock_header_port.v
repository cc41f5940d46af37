// Two-entry header port whose ready output comes from a flip-flop.
module lock_header_port (
    input          clk,
    input          reset_n,
    input          init_done,
    input          hdr_valid,
    output         hdr_ready,
    input  [255:0] hdr_data,
    input          consume,
    input  [9:0]   contexts_free,
    output         head_valid,
    output [255:0] head_data
);

    reg         port_valid;
    reg [255:0] port_data;
    reg         skid_valid;
    reg [255:0] skid_data;
    reg         ready;

    wire transfer = hdr_valid && ready;
    wire port_free = !port_valid || consume;
    wire skid_next = !port_free && (skid_valid || transfer);

    // CONTEXT ROOM
    // Ready stays 1 only while every header in the port, and one more taken at
    // the next edge, could each have a context, since a taken header holds one
    // from the following cycle. Releases in flight and headers that need no
    // context are left out, which keeps this off the consume path and costs at
    // most one cycle of ready.
    wire [9:0] waiting = {9'd0, port_valid} + {9'd0, skid_valid};
    wire       room_now = (contexts_free > waiting);
    wire       room_after = (contexts_free > waiting + 10'd1);
    wire       room = transfer ? room_after : room_now;

    // CONTROL
    always @(posedge clk) begin
        if (!reset_n) begin
            port_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready <= 1'b0;
        end else begin
            if (port_free) begin
                port_valid <= skid_valid || transfer;
            end
            skid_valid <= skid_next;
            ready <= init_done && room && !skid_next;
        end
    end

    // DATA
    always @(posedge clk) begin
        if (port_free) begin
            port_data <= skid_valid ? skid_data : hdr_data;
        end
    end

    always @(posedge clk) begin
        if (!skid_valid) begin
            skid_data <= hdr_data;
        end
    end

    // PORT
    assign hdr_ready = ready && reset_n;
    assign head_valid = port_valid;
    assign head_data = port_data;

endmodule
