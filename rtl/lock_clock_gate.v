// Clock gate for register banks that load rarely.
module lock_clock_gate (
    input  clk,
    input  enable,
    input  scan_en,
    output gated_clk
);

    // The kit cell is instantiated so that RTL and netlist simulation see the same latch.
    ICGx1_ASAP7_75t_R u_icg (
        .GCLK (gated_clk),
        .ENA  (enable),
        .SE   (scan_en),
        .CLK  (clk)
    );

endmodule
