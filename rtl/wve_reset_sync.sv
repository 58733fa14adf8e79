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
  always_ff @(posedge clk) begin
    stages <= {stages[0], reset_n};
  end

  assign sync_reset_n = test_mode ? reset_n : stages[1];

endmodule
