// Lock coordinator with its ingress, merge and four lock slices.
module lock_coordinator (
    input          clk,
    input          rst_n,
    input          hdr_valid,
    output         hdr_ready,
    input  [255:0] hdr_data,
    output         rsp_valid,
    input          rsp_ready,
    output [255:0] rsp_data,
    input          ts_clk,
    input          ts_rst_n,
    input  [63:0]  ts_value,
    input          scan_en,
    input          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [8:0]   scan_in,          // chain 8 is stitched in the layout
    /* verilator lint_on UNUSEDSIGNAL */
    output [8:0]   scan_out
);

    // RESETS
    wire reset_n;
    reg  slice_reset_n;

    lock_sync u_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (reset_n)
    );

    always @(posedge clk) begin
        slice_reset_n <= reset_n;
    end

    // HEADER PORT
    wire         init_done;
    wire         consume;
    wire         head_valid;
    wire [255:0] head_data;
    wire [9:0]   contexts_free;

    lock_header_port u_header_port (
        .clk           (clk),
        .reset_n       (reset_n),
        .init_done     (init_done),
        .hdr_valid     (hdr_valid),
        .hdr_ready     (hdr_ready),
        .hdr_data      (hdr_data),
        .consume       (consume),
        .contexts_free (contexts_free),
        .head_valid    (head_valid),
        .head_data     (head_data)
    );

    // INGRESS
    wire [3:0]   req_valid;
    wire [175:0] req_data;
    wire [3:0]   req_credit;
    wire         fifth_valid;
    wire [127:0] fifth_data;
    wire         fifth_credit;
    wire         context_write;
    wire [8:0]   context_write_index;
    wire [56:0]  context_write_word;
    wire         context_release;
    wire [8:0]   context_release_index;
    wire         entry_available;
    wire [3:0]   entry_index;
    wire         commit_key_write;
    wire         commit_take;
    wire [8:0]   commit_context;
    wire [3:0]   commit_count;
    wire         count_header;
    wire         count_busy;
    wire         count_error;
    wire         scratch_write;
    wire [9:0]   context_reserve;
    wire [63:0]  register_data;

    lock_ingress u_ingress (
        .clk                   (clk),
        .reset_n               (reset_n),
        .scan_en               (scan_en),
        .head_valid            (head_valid),
        .head_data             (head_data),
        .consume               (consume),
        .init_done             (init_done),
        .req_valid             (req_valid),
        .req_data              (req_data),
        .req_credit            (req_credit),
        .fifth_valid           (fifth_valid),
        .fifth_data            (fifth_data),
        .fifth_credit          (fifth_credit),
        .context_write         (context_write),
        .context_write_index   (context_write_index),
        .context_write_word    (context_write_word),
        .context_release       (context_release),
        .context_release_index (context_release_index),
        .contexts_free         (contexts_free),
        .entry_available       (entry_available),
        .entry_index           (entry_index),
        .commit_key_write      (commit_key_write),
        .commit_take           (commit_take),
        .commit_context        (commit_context),
        .commit_count          (commit_count),
        .count_header          (count_header),
        .count_busy            (count_busy),
        .count_error           (count_error),
        .scratch_write         (scratch_write),
        .context_reserve       (context_reserve),
        .register_data         (register_data)
    );

    // TOP REGISTERS
    wire response_sent;

    lock_top_registers u_top_registers (
        .clk             (clk),
        .reset_n         (reset_n),
        .count_header    (count_header),
        .count_busy      (count_busy),
        .count_error     (count_error),
        .count_response  (response_sent),
        .scratch_write   (scratch_write),
        .scratch_data    (head_data[191:128]),
        .contexts_free   (contexts_free),
        .select          (head_data[90:88]),
        .context_reserve (context_reserve),
        .read_data       (register_data)
    );

    // CONTEXT STORE
    wire        context_read;
    wire [8:0]  context_read_index;
    wire [56:0] context_word;

    lock_context_store u_context_store (
        .clk           (clk),
        .write_enable  (context_write),
        .write_context (context_write_index),
        .write_word    (context_write_word),
        .read_enable   (context_read),
        .read_context  (context_read_index),
        .read_word     (context_word)
    );

    // SLICES
    wire [3:0]   gnt_valid;
    wire [447:0] gnt_data;
    wire [3:0]   gnt_credit;
    wire [7:0]   chain_0_1;
    wire [7:0]   chain_1_2;
    wire [7:0]   chain_2_3;

    lock_slice u_slice0 (
        .clk        (clk),
        .rst_n      (slice_reset_n),
        .req_valid  (req_valid[0]),
        .req_data   (req_data[43:0]),
        .req_credit (req_credit[0]),
        .gnt_valid  (gnt_valid[0]),
        .gnt_data   (gnt_data[111:0]),
        .gnt_credit (gnt_credit[0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[7:0]),
        .scan_out   (chain_0_1)
    );

    lock_slice u_slice1 (
        .clk        (clk),
        .rst_n      (slice_reset_n),
        .req_valid  (req_valid[1]),
        .req_data   (req_data[87:44]),
        .req_credit (req_credit[1]),
        .gnt_valid  (gnt_valid[1]),
        .gnt_data   (gnt_data[223:112]),
        .gnt_credit (gnt_credit[1]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (chain_0_1),
        .scan_out   (chain_1_2)
    );

    lock_slice u_slice2 (
        .clk        (clk),
        .rst_n      (slice_reset_n),
        .req_valid  (req_valid[2]),
        .req_data   (req_data[131:88]),
        .req_credit (req_credit[2]),
        .gnt_valid  (gnt_valid[2]),
        .gnt_data   (gnt_data[335:224]),
        .gnt_credit (gnt_credit[2]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (chain_1_2),
        .scan_out   (chain_2_3)
    );

    lock_slice u_slice3 (
        .clk        (clk),
        .rst_n      (slice_reset_n),
        .req_valid  (req_valid[3]),
        .req_data   (req_data[175:132]),
        .req_credit (req_credit[3]),
        .gnt_valid  (gnt_valid[3]),
        .gnt_data   (gnt_data[447:336]),
        .gnt_credit (gnt_credit[3]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (chain_2_3),
        .scan_out   (scan_out[7:0])
    );

    assign scan_out[8] = 1'b0;

    // MERGE
    wire [63:0]  timestamp;
    wire         response_valid;
    wire [255:0] response_data;
    wire         response_holds_context;
    wire [8:0]   response_context;
    wire         response_accept;
    wire         response_slot_free;

    lock_merge u_merge (
        .clk                    (clk),
        .reset_n                (reset_n),
        .scan_en                (scan_en),
        .gnt_valid              (gnt_valid),
        .gnt_data               (gnt_data),
        .gnt_credit             (gnt_credit),
        .fifth_valid            (fifth_valid),
        .fifth_data             (fifth_data),
        .fifth_credit           (fifth_credit),
        .entry_available        (entry_available),
        .entry_index            (entry_index),
        .commit_key_write       (commit_key_write),
        .commit_keys            (head_data[255:64]),
        .commit_take            (commit_take),
        .commit_context         (commit_context),
        .commit_count           (commit_count),
        .context_read           (context_read),
        .context_read_index     (context_read_index),
        .context_word           (context_word),
        .timestamp              (timestamp),
        .response_valid         (response_valid),
        .response_data          (response_data),
        .response_holds_context (response_holds_context),
        .response_context       (response_context),
        .response_accept        (response_accept),
        .response_slot_free     (response_slot_free)
    );

    // RESPONSE PORT
    lock_response_port u_response_port (
        .clk                   (clk),
        .reset_n               (reset_n),
        .in_valid              (response_valid),
        .in_data               (response_data),
        .in_holds_context      (response_holds_context),
        .in_context            (response_context),
        .in_accept             (response_accept),
        .slot_free             (response_slot_free),
        .rsp_valid             (rsp_valid),
        .rsp_ready             (rsp_ready),
        .rsp_data              (rsp_data),
        .sent                  (response_sent),
        .context_release       (context_release),
        .context_release_index (context_release_index)
    );

    // TIMESTAMP
    lock_timestamp u_timestamp (
        .clk       (clk),
        .reset_n   (reset_n),
        .ts_clk    (ts_clk),
        .ts_rst_n  (ts_rst_n),
        .ts_value  (ts_value),
        .timestamp (timestamp)
    );

endmodule
