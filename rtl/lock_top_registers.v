// Identification, scratch, context reserve and event counters of the top level.
module lock_top_registers (
    input         clk,
    input         reset_n,
    input         count_header,
    input         count_busy,
    input         count_error,
    input         count_response,
    input         scratch_write,
    input  [63:0] scratch_data,
    input  [9:0]  contexts_free,
    input  [2:0]  select,
    input  [9:0]  context_reserve,
    output [63:0] read_data
);

    localparam [63:0] IDENTITY = 64'h4C4F434B_00000002;

    reg [63:0] scratch;
    reg [31:0] headers;
    reg [31:0] responses;
    reg        response_pending;
    reg [31:0] busy_contexts;
    reg [31:0] errors;
    reg [63:0] selected;

    // The header that reads HEADERS is taken in the same cycle and counts itself.
    wire [31:0] headers_next = headers + 32'd1;

    // A response is counted one cycle after it leaves, which keeps rsp_ready
    // away from the counter, and a read adds the one still pending.
    wire [31:0] responses_now = responses + {31'd0, response_pending};

    // REGISTERS
    always @(posedge clk) begin
        if (!reset_n) begin
            scratch <= 64'd0;
            headers <= 32'd0;
            responses <= 32'd0;
            response_pending <= 1'b0;
            busy_contexts <= 32'd0;
            errors <= 32'd0;
        end else begin
            if (scratch_write) begin
                scratch <= scratch_data;
            end
            if (count_header) begin
                headers <= headers_next;
            end
            response_pending <= count_response;
            responses <= responses_now;
            if (count_busy) begin
                busy_contexts <= busy_contexts + 32'd1;
            end
            if (count_error) begin
                errors <= errors + 32'd1;
            end
        end
    end

    // READ
    always @(*) begin
        case (select)
            3'd0: selected = IDENTITY;
            3'd1: selected = scratch;
            3'd2: selected = {32'd0, headers_next};
            3'd3: selected = {32'd0, responses_now};
            3'd4: selected = {32'd0, busy_contexts};
            3'd5: selected = {54'd0, contexts_free};
            3'd6: selected = {32'd0, errors};
            default: selected = {54'd0, context_reserve};
        endcase
    end

    assign read_data = selected;

endmodule
