// Clock gate built from the kit's latch-based gating cell.
module wve_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en: opens the gate while shifting
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK (clk),
    .GATE(enable),
    .SCE (test_enable),
    .GCLK(gated_clk)
  );

endmodule
