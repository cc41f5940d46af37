// Lock slice with 512 rows and 256 waiter entries, taking one operation per cycle.
module lock_slice #(
    parameter GRANT_QUEUE_DEPTH = 24
) (
    input          clk,
    input          rst_n,
    input          req_valid,
    input  [43:0]  req_data,
    output         req_credit,
    output         gnt_valid,
    output [111:0] gnt_data,
    input          gnt_credit,
    input          scan_en,
    input          test_mode,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    // Scan chains are stitched after synthesis, so these ports have no function here.
    wire [8:0] unused_scan = {test_mode, scan_in};
    assign scan_out = 8'd0;

    // RESET
    // The reset is registered once more here, so that its wide fan-out starts at a local flip-flop.
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    wire         clearing;
    wire         request_valid;
    wire [43:0]  request_data;
    wire         request_pop;
    wire         grant_room;
    wire         freed_room;
    wire         dequeue_request;
    wire         dequeue_first;
    wire [8:0]   dequeue_row;
    wire [7:0]   dequeue_entry;
    wire [8:0]   dequeue_context;
    wire         dequeue_mode;
    wire [7:0]   dequeue_next;
    wire         dequeue_taken;
    wire         read_first;
    wire [7:0]   read_head;
    wire         read_dequeue;
    wire         decide_valid;
    wire [8:0]   decide_row;
    wire         decide_acquire;
    wire         decide_first;
    wire         decide_dequeue;
    wire [8:0]   decided_length;
    wire         decide_frees;
    wire [7:0]   decide_head;
    wire         first_grant;
    wire         first_shared;
    wire [7:0]   first_next;
    wire         row_read_enable;
    wire [8:0]   row_read_row;
    wire [59:0]  row_word;
    wire         row_write_enable;
    wire [8:0]   row_write_row;
    wire [59:0]  row_write_word;
    wire         waiter_read_enable0;
    wire         waiter_read_enable1;
    wire [6:0]   waiter_read_address;
    wire [17:0]  waiter_word0;
    wire [17:0]  waiter_word1;
    wire         recent_link_valid;
    wire [7:0]   recent_link_target;
    wire [7:0]   recent_link_value;
    wire         older_link_valid;
    wire [7:0]   older_link_target;
    wire [7:0]   older_link_value;
    wire         queue_empty;
    wire [7:0]   queue_tail;
    wire         entry_available;
    wire [7:0]   new_entry;
    wire         append;
    wire [8:0]   append_context;
    wire         append_mode;
    wire         link_enable;
    wire         free_enable;
    wire [7:0]   free_entry;
    wire         freed_push;
    wire [8:0]   freed_row;
    wire         release_reserve;
    wire         release_unreserve;
    wire         reserve;
    wire         unreserve;
    wire         result_push;
    wire [111:0] result_data;
    wire [9:0]   stat_increment;
    wire [3:0]   stat_index;
    wire [31:0]  stat_value;

    lock_slice_input u_input (
        .clk        (clk),
        .rst_n      (reset_n),
        .clearing   (clearing),
        .req_valid  (req_valid),
        .req_data   (req_data),
        .req_credit (req_credit),
        .pop        (request_pop),
        .head_valid (request_valid),
        .head_data  (request_data)
    );

    lock_row_store u_row_store (
        .clk          (clk),
        .rst_n        (reset_n),
        .read_enable  (row_read_enable),
        .read_row     (row_read_row),
        .read_word    (row_word),
        .write_enable (row_write_enable),
        .write_row    (row_write_row),
        .write_word   (row_write_word),
        .clearing     (clearing)
    );

    lock_row_pipeline u_pipeline (
        .clk                (clk),
        .rst_n              (reset_n),
        .request_valid      (request_valid),
        .request_data       (request_data),
        .request_pop        (request_pop),
        .grant_room         (grant_room),
        .freed_room         (freed_room),
        .dequeue_request    (dequeue_request),
        .dequeue_first      (dequeue_first),
        .dequeue_row        (dequeue_row),
        .dequeue_entry      (dequeue_entry),
        .dequeue_context    (dequeue_context),
        .dequeue_mode       (dequeue_mode),
        .dequeue_next       (dequeue_next),
        .dequeue_taken      (dequeue_taken),
        .read_first         (read_first),
        .read_head          (read_head),
        .read_dequeue       (read_dequeue),
        .decide_valid_out   (decide_valid),
        .decide_row_out     (decide_row),
        .decide_acquire     (decide_acquire),
        .decide_first_out   (decide_first),
        .decide_dequeue_out (decide_dequeue),
        .decided_length     (decided_length),
        .decide_frees       (decide_frees),
        .decide_head        (decide_head),
        .first_grant        (first_grant),
        .first_shared       (first_shared),
        .first_next         (first_next),
        .row_read_enable    (row_read_enable),
        .row_read_row       (row_read_row),
        .row_word           (row_word),
        .row_write_enable   (row_write_enable),
        .row_write_row      (row_write_row),
        .row_write_word     (row_write_word),
        .waiter_word0       (waiter_word0),
        .waiter_word1       (waiter_word1),
        .recent_link_valid  (recent_link_valid),
        .recent_link_target (recent_link_target),
        .recent_link_value  (recent_link_value),
        .older_link_valid   (older_link_valid),
        .older_link_target  (older_link_target),
        .older_link_value   (older_link_value),
        .queue_empty        (queue_empty),
        .queue_tail         (queue_tail),
        .entry_available    (entry_available),
        .new_entry          (new_entry),
        .append             (append),
        .append_context     (append_context),
        .append_mode        (append_mode),
        .link_enable        (link_enable),
        .free_enable        (free_enable),
        .free_entry         (free_entry),
        .freed_push         (freed_push),
        .freed_row          (freed_row),
        .release_reserve    (release_reserve),
        .release_unreserve  (release_unreserve),
        .reserve            (reserve),
        .unreserve          (unreserve),
        .result_push        (result_push),
        .result_data        (result_data),
        .stat_increment     (stat_increment),
        .stat_index         (stat_index),
        .stat_value         (stat_value)
    );

    lock_wait_queue u_wait_queue (
        .clk                (clk),
        .rst_n              (reset_n),
        .read_enable0       (waiter_read_enable0),
        .read_address0      (waiter_read_address),
        .read_word0         (waiter_word0),
        .read_enable1       (waiter_read_enable1),
        .read_address1      (waiter_read_address),
        .read_word1         (waiter_word1),
        .queue_empty        (queue_empty),
        .queue_tail         (queue_tail),
        .entry_available    (entry_available),
        .new_entry          (new_entry),
        .append             (append),
        .append_context     (append_context),
        .append_mode        (append_mode),
        .link_enable        (link_enable),
        .free_enable        (free_enable),
        .free_entry         (free_entry),
        .recent_link_valid  (recent_link_valid),
        .recent_link_target (recent_link_target),
        .recent_link_value  (recent_link_value),
        .older_link_valid   (older_link_valid),
        .older_link_target  (older_link_target),
        .older_link_value   (older_link_value)
    );

    lock_dequeue_engine u_dequeue (
        .clk                (clk),
        .rst_n              (reset_n),
        .freed_push         (freed_push),
        .freed_row          (freed_row),
        .release_reserve    (release_reserve),
        .release_unreserve  (release_unreserve),
        .freed_room         (freed_room),
        .dequeue_request    (dequeue_request),
        .dequeue_first      (dequeue_first),
        .dequeue_row        (dequeue_row),
        .dequeue_entry      (dequeue_entry),
        .dequeue_context    (dequeue_context),
        .dequeue_mode       (dequeue_mode),
        .dequeue_next       (dequeue_next),
        .dequeue_taken      (dequeue_taken),
        .read_first         (read_first),
        .read_head          (read_head),
        .read_dequeue       (read_dequeue),
        .decide_valid       (decide_valid),
        .decide_row         (decide_row),
        .decide_acquire     (decide_acquire),
        .decide_first       (decide_first),
        .decide_dequeue     (decide_dequeue),
        .decided_length     (decided_length),
        .decide_frees       (decide_frees),
        .decide_head        (decide_head),
        .first_grant        (first_grant),
        .first_shared       (first_shared),
        .first_next         (first_next),
        .read_enable0       (waiter_read_enable0),
        .read_enable1       (waiter_read_enable1),
        .read_address       (waiter_read_address),
        .read_word0         (waiter_word0),
        .read_word1         (waiter_word1),
        .recent_link_valid  (recent_link_valid),
        .recent_link_target (recent_link_target),
        .recent_link_value  (recent_link_value)
    );

    lock_grant_queue #(
        .GRANT_QUEUE_DEPTH (GRANT_QUEUE_DEPTH)
    ) u_grant_queue (
        .clk        (clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .reserve    (reserve),
        .unreserve  (unreserve),
        .room       (grant_room),
        .push       (result_push),
        .push_data  (result_data),
        .gnt_valid  (gnt_valid),
        .gnt_data   (gnt_data),
        .gnt_credit (gnt_credit)
    );

    lock_slice_stats u_stats (
        .clk        (clk),
        .rst_n      (reset_n),
        .increment  (stat_increment),
        .read_index (stat_index),
        .read_value (stat_value)
    );

endmodule
