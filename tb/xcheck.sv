`timescale 1ns/1ps

module lock_coordinator_xcheck;

  // PORTS
  logic clk;
  logic ts_clk;
  logic rst_n;
  logic ts_rst_n;
  logic hdr_valid;
  logic [255:0] hdr_data;
  wire hdr_ready;
  wire rsp_valid;
  wire [255:0] rsp_data;
  logic rsp_ready;
  logic [63:0] ts_value;
  wire [8:0] scan_out;

  lock_coordinator dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hdr_valid (hdr_valid),
    .hdr_ready (hdr_ready),
    .hdr_data  (hdr_data),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data),
    .ts_clk    (ts_clk),
    .ts_rst_n  (ts_rst_n),
    .ts_value  (ts_value),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (9'b0),
    .scan_out  (scan_out)
  );

  // STATE
  bit skip_reset;
  bit judging;
  int unknown_cycles;
  int judged_cycles;
  int headers;
  int responses;
  int cycles;

  always #0.588 clk = ~clk;
  always #3.2 ts_clk = ~ts_clk;

  always @(posedge ts_clk)
    ts_value <= ts_value + 64'h0001_0001_0001_0001;

  // CHECK
  always @(posedge clk) begin
    cycles++;
    if (judging) begin
      judged_cycles++;
      if ($isunknown(hdr_ready) || $isunknown(rsp_valid)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("BENCH FAIL @%0t: hdr_ready %b rsp_valid %b", $realtime, hdr_ready, rsp_valid);
      end
      if (hdr_valid === 1'b1 && hdr_ready === 1'b1)
        headers++;
      if (rsp_valid === 1'b1 && rsp_ready === 1'b1)
        responses++;
    end
  end

  // Acquires of keys that no row holds, one row operation and a top register read.
  function automatic logic [255:0] header(int index);
    logic [255:0] bits;
    bits = '0;
    bits[2:0] = index % 5 == 3 ? 3'd2 : 3'd0;
    bits[7] = index[0];
    bits[31:8] = 24'(index);
    bits[47:32] = 16'h0700;
    bits[63:48] = 16'(index);
    bits[87:64] = 24'h010203 * 24'(index + 1);
    bits[103:88] = index % 10 == 3 ? 16'h0102 : 16'h0002;
    return bits;
  endfunction

  initial begin
    skip_reset = $test$plusargs("no_reset");
    clk = 1'b0;
    ts_clk = 1'b0;
    ts_value = 64'h1000_2000_3000_4000;
    rst_n = skip_reset;
    ts_rst_n = skip_reset;
    hdr_valid = 1'b0;
    hdr_data = '0;
    rsp_ready = 1'b1;
    judging = 0;
    unknown_cycles = 0;
    judged_cycles = 0;
    headers = 0;
    responses = 0;
    cycles = 0;

    // both resets at their minimum lengths, released apart
    repeat (8) @(posedge clk);
    #0.3 rst_n = 1'b1;
    @(posedge ts_clk);
    #1.1 ts_rst_n = 1'b1;
    @(negedge clk);
    judging = 1;

    // wait for the slices to clear, then a few headers
    repeat (160) @(negedge clk);
    for (int index = 0; index < 40; index++) begin
      hdr_data = header(index);
      hdr_valid = 1'b1;
      @(posedge clk);
      while (hdr_ready !== 1'b1 && cycles < 2000)
        @(posedge clk);
      @(negedge clk);
    end
    hdr_valid = 1'b0;
    repeat (100) @(negedge clk);

    $display("four-state check: %0d cycles judged, %0d with an unknown control output, %0d headers, %0d responses",
             judged_cycles, unknown_cycles, headers, responses);
    if (unknown_cycles == 0 && headers == 40 && responses == 40)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("control outputs unknown after reset, or headers lost");
    end
    $finish;
  end

endmodule
