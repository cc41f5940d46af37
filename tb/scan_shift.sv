`timescale 1ns/1ps

module scan_shift_tb;

  parameter string LEVEL = "lock_slice";

  localparam bit TOP = LEVEL == "lock_coordinator";
  localparam int PORTS = TOP ? 9 : 8;
  localparam int MARGIN = 64;
  localparam string CLOCKS[2] = '{"clk", "ts_clk"};

  // PORTS
  logic clk = 1'b0;
  logic ts_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  if (TOP) begin : top
    lock_coordinator dut (
      .clk       (clk),
      .rst_n     (1'b1),
      .hdr_valid (1'b0),
      .hdr_ready (),
      .hdr_data  (256'b0),
      .rsp_valid (),
      .rsp_ready (1'b0),
      .rsp_data  (),
      .ts_clk    (ts_clk),
      .ts_rst_n  (1'b1),
      .ts_value  (64'b0),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end else begin : slice
    lock_slice dut (
      .clk        (clk),
      .rst_n      (1'b1),
      .req_valid  (1'b0),
      .req_data   (44'b0),
      .req_credit (),
      .gnt_valid  (),
      .gnt_data   (),
      .gnt_credit (1'b0),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end

  always #5 clk = ~clk;
  always #6.4 ts_clk = ~ts_clk;

  // CHAINS
  bit     listed[PORTS];
  int     domain[PORTS];
  int     expected_length[PORTS];
  bit     expected_inversion[PORTS];
  bit     stimulus[PORTS][];
  bit     done[PORTS];
  logic   level[PORTS];
  int     measured_length[PORTS];
  int     checked[PORTS];
  int     wrong[PORTS];
  int     errors;

  // The chain file is written by the chain walk of the same netlist.
  task automatic read_chains(string path);
    int file;
    int index;
    int length;
    int inversion;
    string line;
    string clock;
    string name;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open chain file '%s'", path);
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "level %s", name) == 1) begin
        if (name != LEVEL)
          $fatal(1, "chain file of %s, bench built for %s", name, LEVEL);
      end else if ($sscanf(line, "chain %d %s %d %d", index, clock, length, inversion) == 4) begin
        if (index < 0 || index >= PORTS || listed[index])
          $fatal(1, "chain %0d is out of range or listed twice", index);
        if (length <= 0)
          $fatal(1, "chain %0d has length %0d", index, length);
        domain[index] = -1;
        foreach (CLOCKS[d])
          if (clock == CLOCKS[d])
            domain[index] = d;
        if (domain[index] < 0 || (!TOP && domain[index] != 0))
          $fatal(1, "chain %0d shifts on '%s', which this bench does not drive", index, clock);
        listed[index] = 1;
        expected_length[index] = length;
        expected_inversion[index] = inversion[0];
      end else if ($sscanf(line, "flops %d", length) != 1) begin
        $fatal(1, "unread line in chain file: %s", line);
      end
    end
    $fclose(file);
    foreach (listed[k])
      if (!listed[k])
        $fatal(1, "scan_out[%0d] has no chain in '%s'", k, path);
  endtask

  task automatic next_edge(int clock_domain);
    if (clock_domain == 0) begin
      @(posedge clk);
      @(negedge clk);
    end else begin
      @(posedge ts_clk);
      @(negedge ts_clk);
    end
  endtask

  // SHIFT
  // Each cycle drives scan_in at the falling edge and reads scan_out at the
  // next one. Output i holds the input of cycle i - L + 1.
  task automatic shift(int clock_domain);
    int longest;
    int flush;
    int pattern;
    int cycles;
    int unfinished;
    longest = 0;
    foreach (listed[k])
      if (domain[k] == clock_domain && expected_length[k] > longest)
        longest = expected_length[k];
    if (longest == 0)
      return;
    flush = longest + MARGIN;
    pattern = longest + MARGIN;
    cycles = flush + 1 + pattern + 2 * longest + MARGIN;

    // stimulus: zeros, one marker, random pattern, zeros
    foreach (listed[k])
      if (domain[k] == clock_domain) begin
        stimulus[k] = new[cycles];
        for (int i = 0; i < cycles; i++)
          stimulus[k][i] = i == flush ? 1'b1 : (i > flush && i <= flush + pattern) ? 1'($urandom) : 1'b0;
      end

    foreach (listed[k])
      if (domain[k] == clock_domain)
        scan_in[k] = stimulus[k][0];
    for (int i = 0; i < cycles; i++) begin
      next_edge(clock_domain);
      unfinished = 0;
      foreach (listed[k])
        if (domain[k] == clock_domain && !done[k]) begin
          observe(k, i, flush, pattern);
          unfinished += !done[k];
        end
      if (unfinished == 0)
        break;
      foreach (listed[k])
        if (domain[k] == clock_domain && i + 1 < cycles)
          scan_in[k] = stimulus[k][i + 1];
    end

    foreach (listed[k])
      if (domain[k] == clock_domain && !done[k]) begin
        done[k] = 1;
        fail(k, $sformatf("shift ended with %0d of %0d bits checked", checked[k], pattern + 1));
      end
  endtask

  function automatic void fail(int k, string message);
    errors++;
    $error("chain %0d: %s", k, message);
  endfunction

  function automatic void observe(int k, int i, int flush, int pattern);
    logic value;
    int offset;
    value = scan_out[k];

    // flush
    if (i < flush - 1)
      return;
    if (i == flush - 1) begin
      level[k] = value;
      if ($isunknown(value)) begin
        done[k] = 1;
        fail(k, $sformatf("scan_out is %b after a flush of %0d cycles", value, flush));
      end
      return;
    end

    // marker
    if (measured_length[k] == 0) begin
      if ($isunknown(value)) begin
        done[k] = 1;
        fail(k, $sformatf("scan_out is %b %0d cycles after the marker", value, i - flush));
        return;
      end
      if (value === level[k]) begin
        if (i - flush + 1 > 2 * expected_length[k] + MARGIN) begin
          done[k] = 1;
          fail(k, $sformatf("no marker within %0d cycles", i - flush));
        end
        return;
      end
      measured_length[k] = i - flush + 1;
      if (measured_length[k] != expected_length[k])
        fail(k, $sformatf("%0d flops long, the netlist has %0d", measured_length[k], expected_length[k]));
      if (level[k] !== expected_inversion[k])
        fail(k, $sformatf("%s, the netlist is %s", level[k] ? "inverting" : "in phase",
                          expected_inversion[k] ? "inverting" : "in phase"));
    end

    // pattern
    offset = i - (flush + measured_length[k] - 1);
    if (value !== (stimulus[k][flush + offset] ^ level[k])) begin
      wrong[k]++;
      if (wrong[k] <= 5)
        fail(k, $sformatf("bit %0d is %b, sent %b", offset, value, stimulus[k][flush + offset]));
      else
        errors++;
    end
    checked[k]++;
    if (offset == pattern)
      done[k] = 1;
  endfunction

  // RUN
  initial begin
    string path;
    int bits;
    int chains;
    int longest;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    read_chains(path);

    longest = 0;
    foreach (listed[k])
      longest = expected_length[k] > longest ? expected_length[k] : longest;

    // both clocks at once, under a watchdog
    fork
      begin
        fork
          shift(0);
          shift(1);
        join
      end
      begin
        #(20ns * (4 * longest + 4 * MARGIN));
        $fatal(1, "shift did not end");
      end
    join_any
    disable fork;

    // SUMMARY
    bits = 0;
    chains = 0;
    foreach (listed[k]) begin
      $display("chain %0d on %s: %0d flops (netlist %0d), %s, %0d bits checked, %0d wrong",
               k, CLOCKS[domain[k]], measured_length[k], expected_length[k],
               level[k] === 1'b1 ? "inverting" : level[k] === 1'b0 ? "in phase" : "unknown",
               checked[k], wrong[k]);
      bits += checked[k];
      chains++;
    end
    $display("scan shift of %s: %0d chains, %0d bits checked, %0d errors", LEVEL, chains, bits, errors);
    if (chains == 0 || bits == 0)
      $error("nothing was checked");
    else if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
