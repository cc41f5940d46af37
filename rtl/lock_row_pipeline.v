// Row pipeline of one slice, from issue to the decision and row write.
module lock_row_pipeline (
    input          clk,
    input          rst_n,

    // request FIFO head
    input          request_valid,
    input  [43:0]  request_data,
    output         request_pop,

    // issue limits
    input          grant_room,
    input          freed_room,

    // dequeue engine
    input          dequeue_request,
    input          dequeue_first,
    input  [8:0]   dequeue_row,
    input  [7:0]   dequeue_entry,
    input  [8:0]   dequeue_context,
    input          dequeue_mode,
    input  [7:0]   dequeue_next,
    output         dequeue_taken,
    output         read_first,
    output [7:0]   read_head,
    output         read_dequeue,
    output         decide_valid_out,
    output [8:0]   decide_row_out,
    output         decide_acquire,
    output         decide_first_out,
    output         decide_dequeue_out,
    output [8:0]   decided_length,
    output         decide_frees,
    output [7:0]   decide_head,
    output         first_grant,
    output         first_shared,
    output [7:0]   first_next,

    // row store
    output         row_read_enable,
    output [8:0]   row_read_row,
    input  [59:0]  row_word,
    output         row_write_enable,
    output [8:0]   row_write_row,
    output [59:0]  row_write_word,

    // wait queue
    input  [17:0]  waiter_word0,
    input  [17:0]  waiter_word1,
    input          recent_link_valid,
    input  [7:0]   recent_link_target,
    input  [7:0]   recent_link_value,
    input          older_link_valid,
    input  [7:0]   older_link_target,
    input  [7:0]   older_link_value,
    output         queue_empty,
    output [7:0]   queue_tail,
    input          entry_available,
    input  [7:0]   new_entry,
    output         append,
    output [8:0]   append_context,
    output         append_mode,
    output         link_enable,
    output         free_enable,
    output [7:0]   free_entry,

    // freed rows
    output         freed_push,
    output [8:0]   freed_row,
    output         release_reserve,
    output         release_unreserve,

    // grant queue
    output         reserve,
    output         unreserve,
    output         result_push,
    output [111:0] result_data,

    // statistics
    output [9:0]   stat_increment,
    output [3:0]   stat_index,
    input  [31:0]  stat_value
);

    localparam OP_ACQUIRE = 3'd0;
    localparam OP_RELEASE = 3'd1;
    localparam OP_INSTALL = 3'd2;
    localparam OP_REMOVE = 3'd3;
    localparam OP_READ_ROW = 3'd4;
    localparam OP_READ_STAT = 3'd5;

    localparam KIND_GRANT = 3'd0;
    localparam KIND_FORWARD = 3'd1;
    localparam KIND_BUSY = 3'd2;
    localparam KIND_RELEASE_HIT = 3'd3;
    localparam KIND_RELEASE_MISS = 3'd4;
    localparam KIND_RELEASE_NO_HOLDER = 3'd5;
    localparam KIND_CONFIG = 3'd6;

    // ISSUE (cycle 3)
    wire [2:0]  request_op = request_data[2:0];
    // Only bits 10:2 of the key hash form the row, and the folded top key bits reach bits 1:0 alone.
    wire [8:0]  request_row = request_data[14:6] ^ request_data[25:17];
    wire        request_release = (request_op == OP_RELEASE);

    wire issue_dequeue = dequeue_request && grant_room;
    wire issue_request = !issue_dequeue && request_valid && grant_room && (!request_release || freed_room);
    wire issue = issue_dequeue || issue_request;
    wire [8:0] issue_row = issue_dequeue ? dequeue_row : request_row;

    assign request_pop = issue_request;
    assign dequeue_taken = issue_dequeue;
    assign release_reserve = issue_request && request_release;
    assign reserve = issue;
    assign row_read_enable = issue;
    assign row_read_row = issue_row;

    // READ STAGE REGISTERS
    reg         read_valid;
    reg         read_is_dequeue;
    reg         read_is_first;
    reg [43:0]  read_request;
    reg [8:0]   read_row;
    reg [7:0]   read_waiter_entry;
    reg [8:0]   read_waiter_context;
    reg         read_waiter_mode;
    reg [7:0]   read_waiter_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_is_dequeue <= 1'b0;
            read_is_first <= 1'b0;
        end else begin
            read_valid <= issue;
            read_is_dequeue <= issue_dequeue;
            read_is_first <= issue_dequeue && dequeue_first;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            read_row <= issue_row;
        end
        if (issue_request) begin
            read_request <= request_data;
        end
        if (issue_dequeue) begin
            read_waiter_entry <= dequeue_entry;
            read_waiter_context <= dequeue_context;
            read_waiter_mode <= dequeue_mode;
            read_waiter_next <= dequeue_next;
        end
    end

    wire [23:0] read_key = read_request[27:4];

    // DECIDED ROW OF THE LAST EDGE
    reg         last_valid;
    reg [8:0]   last_row;
    reg [59:0]  last_word;
    reg         last_count_up;
    reg         last_count_down;
    reg         last_length_up;
    reg         last_length_down;
    reg         last_install;
    reg         last_remove;

    // READ STAGE (cycle 4)
    // The row decided at the edge of the read returned its old word, so that word is taken from the last decision.
    wire        write_ahead = last_valid && last_row == read_row;
    wire [59:0] pre_word = write_ahead ? last_word : row_word;
    wire [8:0]  pre_count = pre_word[34:26];
    wire [8:0]  pre_length = pre_word[59:51];
    wire        pre_hit = pre_word[24] && pre_word[23:0] == read_key;

    // The row still to be decided ahead of this one is compared now, for the bypass in the next cycle.
    reg         decide_valid;
    reg [8:0]   decide_row;
    reg [43:0]  decide_request;
    wire        decide_ahead = decide_valid && decide_row == read_row;
    wire        key_ahead = (decide_request[27:4] == read_key);

    assign read_first = read_is_first;
    assign read_head = pre_word[42:35];
    assign read_dequeue = read_is_dequeue;

    // DECIDE STAGE REGISTERS
    reg         decide_is_dequeue;
    reg         decide_is_first;
    reg [7:0]   decide_waiter_entry;
    reg [8:0]   decide_waiter_context;
    reg         decide_waiter_mode;
    reg [7:0]   decide_waiter_next;
    reg [25:0]  decide_word;
    reg [15:0]  decide_queue;
    reg         decide_hit;
    reg         decide_bypass;
    reg         decide_key_ahead;
    reg [8:0]   count_minus2;
    reg [8:0]   count_minus1;
    reg [8:0]   count_same;
    reg [8:0]   count_plus1;
    reg [8:0]   count_plus2;
    reg         count_is0;
    reg         count_is1;
    reg         count_is2;
    reg         count_is510;
    reg         count_is511;
    reg [8:0]   length_minus2;
    reg [8:0]   length_minus1;
    reg [8:0]   length_same;
    reg [8:0]   length_plus1;
    reg [8:0]   length_plus2;
    reg         length_is0;
    reg         length_is1;

    always @(posedge clk) begin
        if (!rst_n) begin
            decide_valid <= 1'b0;
            decide_is_dequeue <= 1'b0;
            decide_is_first <= 1'b0;
        end else begin
            decide_valid <= read_valid;
            decide_is_dequeue <= read_is_dequeue;
            decide_is_first <= read_is_first;
        end
    end

    always @(posedge clk) begin
        if (read_valid) begin
            decide_row <= read_row;
            decide_request <= read_request;
            decide_waiter_entry <= read_waiter_entry;
            decide_waiter_context <= read_waiter_context;
            decide_waiter_mode <= read_waiter_mode;
            decide_waiter_next <= read_waiter_next;
            decide_word <= pre_word[25:0];
            decide_queue <= pre_word[50:35];
            decide_hit <= pre_hit;
            decide_bypass <= decide_ahead;
            decide_key_ahead <= key_ahead;
            count_minus2 <= pre_count - 9'd2;
            count_minus1 <= pre_count - 9'd1;
            count_same <= pre_count;
            count_plus1 <= pre_count + 9'd1;
            count_plus2 <= pre_count + 9'd2;
            count_is0 <= (pre_count == 9'd0);
            count_is1 <= (pre_count == 9'd1);
            count_is2 <= (pre_count == 9'd2);
            count_is510 <= (pre_count == 9'd510);
            count_is511 <= (pre_count == 9'd511);
            length_minus2 <= pre_length - 9'd2;
            length_minus1 <= pre_length - 9'd1;
            length_same <= pre_length;
            length_plus1 <= pre_length + 9'd1;
            length_plus2 <= pre_length + 9'd2;
            length_is0 <= (pre_length == 9'd0);
            length_is1 <= (pre_length == 9'd1);
        end
    end

    // DECIDE STAGE (cycle 5)
    wire [2:0]  decide_op = decide_request[2:0];
    wire        decide_mode = decide_request[3];
    wire [23:0] decide_key = decide_request[27:4];
    wire [8:0]  decide_context = decide_request[36:28];

    // Apply the decision of the last edge to the precomputed word when it was on this row.
    // A row holds holders or waiters only while installed, so install and remove never move the count or length.
    wire ahead_count_up = decide_bypass && last_count_up;
    wire ahead_count_down = decide_bypass && last_count_down;
    wire ahead_length_up = decide_bypass && last_length_up;
    wire ahead_length_down = decide_bypass && last_length_down;
    wire [25:0] current_word = decide_bypass ? last_word[25:0] : decide_word;
    wire [15:0] current_queue = decide_bypass ? last_word[50:35] : decide_queue;

    wire [23:0] current_tag = current_word[23:0];
    wire        current_installed = current_word[24];
    wire        current_mode = current_word[25];
    wire [7:0]  current_head = current_queue[7:0];
    wire [7:0]  current_tail = current_queue[15:8];

    wire [8:0] current_count = ahead_count_up ? count_plus1 : (ahead_count_down ? count_minus1 : count_same);
    wire [8:0] count_up_value = ahead_count_up ? count_plus2 : (ahead_count_down ? count_same : count_plus1);
    wire [8:0] count_down_value = ahead_count_up ? count_same : (ahead_count_down ? count_minus2 : count_minus1);
    wire       count_zero = !ahead_count_up && (ahead_count_down ? count_is1 : count_is0);
    wire       count_one = ahead_count_up ? count_is0 : (ahead_count_down ? count_is2 : count_is1);
    wire       count_full = ahead_count_up ? count_is510 : (!ahead_count_down && count_is511);

    wire [8:0] current_length = ahead_length_up ? length_plus1 : (ahead_length_down ? length_minus1 : length_same);
    wire [8:0] length_up_value = ahead_length_up ? length_plus2 : (ahead_length_down ? length_same : length_plus1);
    wire [8:0] length_down_value = ahead_length_up ? length_same : (ahead_length_down ? length_minus2 : length_minus1);
    wire       length_zero = !ahead_length_up && (ahead_length_down ? length_is1 : length_is0);

    wire hit = decide_bypass ? (last_install ? decide_key_ahead : (!last_remove && decide_hit)) : decide_hit;

    // Operation decode
    wire is_request = decide_valid && !decide_is_dequeue;
    wire is_acquire = is_request && decide_op == OP_ACQUIRE;
    wire is_release = is_request && decide_op == OP_RELEASE;
    wire is_install = is_request && decide_op == OP_INSTALL;
    wire is_remove = is_request && decide_op == OP_REMOVE;
    wire is_read_row = is_request && decide_op == OP_READ_ROW;
    wire is_read_stat = is_request && decide_op == OP_READ_STAT;

    // Acquire
    wire compatible = length_zero && (count_zero || (!current_mode && !decide_mode && !count_full));
    wire acquire_grant = is_acquire && hit && compatible;
    wire acquire_wait = is_acquire && hit && !compatible;
    wire acquire_queue = acquire_wait && entry_available;
    wire acquire_busy = acquire_wait && !entry_available;
    wire acquire_forward = is_acquire && !hit;

    // Release
    wire release_miss = is_release && !hit;
    wire release_idle = is_release && hit && count_zero;
    wire release_hit = is_release && hit && !count_zero;
    wire row_freed = release_hit && count_one && !length_zero;

    // Configuration
    wire install_done = is_install && !current_installed;
    wire install_same = is_install && hit;
    wire install_taken = is_install && current_installed && !hit;
    wire remove_missing = is_remove && !hit;
    wire remove_done = is_remove && hit && count_zero && length_zero;
    wire remove_busy = is_remove && hit && !(count_zero && length_zero);
    wire stat_bad = is_read_stat && decide_key[3:0] > 4'd9;
    wire op_reserved = is_request && decide_op[2:1] == 2'd3;

    // Dequeue
    // A first dequeue reads its waiter at the edge into this stage, so its word comes straight from the SRAM.
    wire [7:0]  waiter_entry = decide_is_first ? decide_queue[7:0] : decide_waiter_entry;
    wire [17:0] first_word = decide_queue[7] ? waiter_word1 : waiter_word0;
    wire        waiter_mode = decide_is_first ? first_word[9] : decide_waiter_mode;
    wire [8:0]  waiter_context = decide_is_first ? first_word[8:0] : decide_waiter_context;
    wire [7:0]  waiter_raw_next = decide_is_first ? first_word[17:10] : decide_waiter_next;
    wire        link_recent = recent_link_valid && recent_link_target == waiter_entry;
    wire        link_older = older_link_valid && older_link_target == waiter_entry;
    wire [7:0]  waiter_next = link_recent ? recent_link_value : (link_older ? older_link_value : waiter_raw_next);

    // A row taken from the freed-row FIFO that has regained a holder or lost its queue is dropped.
    wire dequeue_grant = decide_is_dequeue && (!decide_is_first || (count_zero && !length_zero));

    // NEW ROW WORD
    wire count_up = acquire_grant || dequeue_grant;
    wire count_down = release_hit;
    wire length_up = acquire_queue;
    wire length_down = dequeue_grant;
    wire new_mode = decide_is_dequeue ? waiter_mode : decide_mode;

    wire [23:0] word_tag = install_done ? decide_key : (remove_done ? 24'd0 : current_tag);
    wire        word_installed = install_done || (current_installed && !remove_done);
    wire        word_mode = count_up ? new_mode : (current_mode && !remove_done);
    wire [8:0]  word_count = count_up ? count_up_value : (count_down ? count_down_value : current_count);
    wire [7:0]  word_head = (acquire_queue && length_zero) ? new_entry : (dequeue_grant ? waiter_next : (remove_done ? 8'd0 : current_head));
    wire [7:0]  word_tail = acquire_queue ? new_entry : (remove_done ? 8'd0 : current_tail);
    wire [8:0]  word_length = length_up ? length_up_value : (length_down ? length_down_value : current_length);
    wire [59:0] new_word = {word_length, word_tail, word_head, word_count, word_mode, word_installed, word_tag};

    wire row_changed = count_up || count_down || length_up || install_done || remove_done;

    assign row_write_enable = row_changed;
    assign row_write_row = decide_row;
    assign row_write_word = new_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_valid <= 1'b0;
        end else begin
            last_valid <= decide_valid;
        end
    end

    always @(posedge clk) begin
        if (decide_valid) begin
            last_row <= decide_row;
            last_word <= new_word;
            last_count_up <= count_up;
            last_count_down <= count_down;
            last_length_up <= length_up;
            last_length_down <= length_down;
            last_install <= install_done;
            last_remove <= remove_done;
        end
    end

    // RESULT
    reg [2:0] result_kind;
    reg [3:0] result_status;

    always @(*) begin
        if (acquire_grant || dequeue_grant) begin
            result_kind = KIND_GRANT;
        end else if (acquire_forward) begin
            result_kind = KIND_FORWARD;
        end else if (acquire_busy) begin
            result_kind = KIND_BUSY;
        end else if (release_hit) begin
            result_kind = KIND_RELEASE_HIT;
        end else if (release_miss) begin
            result_kind = KIND_RELEASE_MISS;
        end else if (release_idle) begin
            result_kind = KIND_RELEASE_NO_HOLDER;
        end else begin
            result_kind = KIND_CONFIG;
        end
    end

    always @(*) begin
        if (acquire_busy || install_same) begin
            result_status = 4'd2;
        end else if (install_taken) begin
            result_status = 4'd1;
        end else if (remove_missing) begin
            result_status = 4'd3;
        end else if (remove_busy) begin
            result_status = 4'd4;
        end else if (stat_bad || op_reserved) begin
            result_status = 4'd5;
        end else begin
            result_status = 4'd0;
        end
    end

    wire        result_mode = is_acquire ? decide_mode : (decide_is_dequeue && waiter_mode);
    wire [23:0] result_key = decide_is_dequeue ? current_tag : decide_key;
    wire [8:0]  result_context = decide_is_dequeue ? waiter_context : decide_context;
    wire [6:0]  result_commit = is_release ? decide_request[43:37] : 7'd0;
    wire [63:0] row_view = {4'd0, current_length, current_tail, current_head, current_count, current_mode, current_installed, current_tag};
    wire [63:0] result_word = is_read_row ? row_view : (is_read_stat ? {32'd0, stat_value} : 64'd0);

    wire has_result = decide_valid && !acquire_queue && !(decide_is_dequeue && !dequeue_grant);

    assign result_push = has_result;
    assign unreserve = decide_valid && !has_result;
    assign result_data = {result_word, result_status, result_commit, result_context, result_key, result_mode, result_kind};

    // SIDE EFFECTS
    assign queue_empty = length_zero;
    assign queue_tail = current_tail;
    assign append = acquire_queue;
    assign append_context = decide_context;
    assign append_mode = decide_mode;
    assign link_enable = acquire_queue && !length_zero;
    assign free_enable = dequeue_grant;
    assign free_entry = waiter_entry;

    assign freed_push = row_freed;
    assign freed_row = decide_row;
    assign release_unreserve = is_release && !row_freed;

    assign stat_increment = {remove_done, install_done, dequeue_grant, release_miss, release_idle, release_hit, acquire_busy, acquire_forward, acquire_queue, acquire_grant};
    assign stat_index = decide_key[3:0];

    // ENGINE VIEW
    assign decide_valid_out = decide_valid;
    assign decide_row_out = decide_row;
    assign decide_acquire = is_acquire;
    assign decide_first_out = decide_is_first;
    assign decide_dequeue_out = decide_is_dequeue;
    assign decided_length = word_length;
    assign decide_frees = row_freed;
    assign decide_head = current_head;
    assign first_grant = dequeue_grant;
    assign first_shared = !waiter_mode;
    assign first_next = waiter_next;

endmodule
