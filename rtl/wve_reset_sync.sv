// Reset synchronizer: assertion and release both take effect at the second clock edge.
module wve_reset_sync (
  input  logic clk,
  input  logic reset_n,        // from the port
  input  logic test_mode,      // bypass for scan
  output logic sync_reset_n
);

  logic [1:0] stages;

  // The stages have no reset of their own. The port level is sampled like
  // any other asynchronous input, so every register of the domain enters and
  // leaves reset at the same clock edge, and a register that the other domain
  // reads changes only as a timed path.
  // A plain always block, so that simulation can start the stages in reset.
  always @(posedge clk) begin
    stages <= {stages[0], reset_n};
  end

`ifndef SYNTHESIS
  // Hardware is in reset two edges after power-up with the port low, and the
  // handshake outputs are forced low until then. Simulation starts there.
  initial stages = 2'b00;
`endif

  assign sync_reset_n = test_mode ? reset_n : stages[1];

endmodule
