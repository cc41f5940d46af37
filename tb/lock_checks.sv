package lock_check_pkg;
  import lock_model_pkg::fail;

  // ROW SRAM READS BY SLICE
  int slice_ids[string];
  realtime row_read_at[int];
  string row_read_by[int];

  function automatic int slice_id(string slice);
    if (!slice_ids.exists(slice))
      slice_ids[slice] = slice_ids.num();
    return slice_ids[slice];
  endfunction

  function automatic void row_read(int slice, string sram);
    if (row_read_at.exists(slice) && row_read_at[slice] == $realtime)
      fail($sformatf("%s and %s, row SRAMs of one slice, were read at one edge", row_read_by[slice], sram));
    row_read_at[slice] = $realtime;
    row_read_by[slice] = sram;
  endfunction
endpackage

// CLOCK GATES
// The enable is read as the gated clock rises, before the registers that drive
// it take their new values, so it is the level that the cell's latch holds.
// Following the enable in every cycle instead made the counter run 60% slower.
module lock_gate_check (
  input clock,
  input enable,
  input test_enable,
  input gated
);
  import lock_model_pkg::fail;

  always @(posedge gated) begin
    if (clock !== 1'b1)
      fail($sformatf("%m: gated clock rose while clk was low"));
    else if ((enable | test_enable) !== 1'b1)
      fail($sformatf("%m: gated clock pulsed without its enable"));
  end
endmodule

// SRAM MACROS
// Row SRAMs are told apart from the waiter and context SRAMs by their instance
// name, which also names the slice, in the RTL and in a flattened copy alike.
module lock_sram_check (
  input clock,
  input read
);
  string name;
  int slice;

  initial begin
    name = $sformatf("%m");
    slice = -1;
    for (int i = 0; i + 11 <= name.len(); i++)
      if (name.substr(i, i + 10) == "u_row_store")
        slice = lock_check_pkg::slice_id(name.substr(0, i - 1));
  end

  always @(posedge clock)
    if (read === 1'b1 && slice >= 0)
      lock_check_pkg::row_read(slice, name);
endmodule

bind ICGx1_ASAP7_75t_R lock_gate_check u_gate_check (
  .clock       (lock_coordinator_tb.clk),
  .enable      (ENA),
  .test_enable (SE),
  .gated       (GCLK)
);

bind fakeregfile_128x64 lock_sram_check u_sram_check (
  .clock (rclk),
  .read  (ren_in)
);
