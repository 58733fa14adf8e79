module wve_gate_edge_check (
  input logic source_clk,   // the block's clk port
  input logic rst_n,        // the block's rst_n port
  input logic gated_clk
);

  bit      seen_low = 1'b0;
  bit      armed = 1'b0;
  bit      reported = 1'b0;
  bit      rose = 1'b0;
  realtime source_rise = 0.0;
  realtime gated_rise = 0.0;

  function automatic void report(input string message);
    if (!reported) begin
      $error("%m: %s at %0.3f ns", message, $realtime);
    end
    reported = 1'b1;
  endfunction

  initial wve_extra_tb.gate_checkers++;

  // ARMING
  // The gates are unknown in four states until the first reset has acted.
  always @(negedge rst_n) seen_low = 1'b1;

  always @(posedge rst_n) begin
    if (seen_low && rst_n === 1'b1) begin
      armed = 1'b1;
    end
  end

  // EDGES
  // A gated clock may rise only at a rising edge of clk. The rise must find clk high, and it
  // must come in the time step of clk's rise, which is judged at the next falling edge of clk.
  always @(posedge source_clk) source_rise = $realtime;

  always @(posedge gated_clk) begin
    if (armed && gated_clk === 1'b1) begin
      gated_rise = $realtime;
      rose = 1'b1;
      wve_extra_tb.gate_edges++;
      if (source_clk !== 1'b1) begin
        report("gated clock rose while clk was low");
      end
    end
  end

  always @(negedge source_clk) begin
    if (rose && gated_rise != source_rise) begin
      report($sformatf("gated clock rose at %0.3f ns, clk at %0.3f ns", gated_rise, source_rise));
    end
    rose = 1'b0;
  end

endmodule
