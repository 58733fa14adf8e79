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

  // CHECKS
  // An unknown enable gives an unknown clock edge, which a four-state simulator takes as a
  // rising one, so the bank would load and hide the unknown value.
`ifndef SYNTHESIS
  logic enable_known = 1'b0;

  always @(posedge clk) begin
    if (!$isunknown(enable)) begin
      enable_known <= 1'b1;
    end else if (enable_known && test_enable !== 1'b1) begin
      $error("clock gate %m: enable unknown at a rising edge after it was known");
    end
  end
`endif

endmodule
