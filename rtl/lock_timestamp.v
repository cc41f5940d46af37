// Timestamp sampled on ts_clk and handed to the core clock by a toggle handshake.
module lock_timestamp (
    input         clk,
    input         reset_n,
    input         ts_clk,
    input         ts_rst_n,
    input  [63:0] ts_value,
    output [63:0] timestamp
);

    reg  acknowledge;

    // TIMESTAMP DOMAIN
    wire ts_reset_n;
    wire acknowledge_seen;
    reg  request;
    reg  held_valid;
    reg  [63:0] held_data;

    lock_sync u_ts_reset_sync (
        .clk (ts_clk),
        .d   (ts_rst_n),
        .q   (ts_reset_n)
    );

    lock_sync u_acknowledge_sync (
        .clk (ts_clk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    wire sample = (request == acknowledge_seen);

    // The reset clears the valid bit and the toggle but never the held word,
    // so a transfer in flight delivers either the old word or a whole new one.
    always @(posedge ts_clk) begin
        if (!ts_reset_n) begin
            request <= 1'b0;
            held_valid <= 1'b0;
        end else if (sample) begin
            request <= !request;
            held_valid <= 1'b1;
        end
    end

    always @(posedge ts_clk) begin
        if (ts_reset_n && sample) begin
            held_data <= ts_value;
        end
    end

    // CORE DOMAIN
    wire ts_running;
    wire request_seen;
    wire staged_valid_seen;
    reg  request_taken;
    reg  [1:0] settle;
    reg  staged_valid;
    reg  [63:0] staged_data;
    reg  [63:0] copy;

    // The timestamp reset as the core sees it. While it is low the core
    // starts no transfer and loads no word: the timestamp domain acts on its
    // reset only a few ts_clk edges late, so a core reset that ends first
    // would otherwise take the word held from before the timestamp reset.
    lock_sync u_ts_reset_core_sync (
        .clk (clk),
        .d   (ts_rst_n),
        .q   (ts_running)
    );

    lock_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_seen)
    );

    // The captured valid bit can be caught changing under a timestamp reset,
    // so it settles in its own synchronizer before it enables the 64-bit load.
    lock_sync u_valid_sync (
        .clk (clk),
        .d   (staged_valid),
        .q   (staged_valid_seen)
    );

    wire capture = ts_running && (settle == 2'd0) && (request_seen != request_taken);
    wire decide = (settle == 2'd3);

    always @(posedge clk) begin
        if (capture) begin
            staged_valid <= held_valid;
            staged_data <= held_data;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            request_taken <= 1'b0;
            acknowledge <= 1'b0;
            settle <= 2'd0;
            copy <= 64'd0;
        end else begin
            if (capture) begin
                request_taken <= request_seen;
            end
            if (capture || settle != 2'd0) begin
                settle <= settle + 2'd1;
            end
            if (decide) begin
                acknowledge <= !acknowledge;
            end
            if (decide && staged_valid_seen && ts_running) begin
                copy <= staged_data;
            end
        end
    end

    assign timestamp = copy;

endmodule
