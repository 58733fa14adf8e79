`timescale 1ns / 1ps

module wve_extra_tb;

  // LOCKED TESTBENCH
  wve_tb bench ();

  // ACTIVITY
  // A checker that is bound but judges nothing fails the run. The tally and packer checkers
  // have no instance in a flattened netlist, where only the gate checks remain.
  int gate_checkers = 0;
  int gate_edges = 0;
  int tally_checkers = 0;
  int tally_compares = 0;
  int pack_checkers = 0;
  int pack_releases = 0;

  final begin
    if (gate_checkers == 0 || gate_edges == 0) begin
      $error("%0d clock gate checkers judged %0d gated edges", gate_checkers, gate_edges);
    end
    if (tally_checkers > 0 && tally_compares == 0) begin
      $error("the tally checker compared no cycle");
    end
    if (pack_checkers > 0 && pack_releases == 0) begin
      $error("the packer checker saw no reset release");
    end
  end

  // CLOCK GATES
  // Bound to the kit's gating cell, which stays an instance in a flattened netlist as well.
  // clk comes from the testbench, because a cell with an inverted clock pin still sees its
  // gated clock rise with that pin.
  bind sg13g2_slgcp_1 wve_gate_edge_check u_edge_check (
    .source_clk(wve_extra_tb.bench.clk),
    .rst_n     (wve_extra_tb.bench.rst_n),
    .gated_clk (GCLK)
  );

  // TALLY
  bind wve_tally wve_tally_check u_tally_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .tu_low_valid (tu_low_valid),
    .tu_low_band  (tu_low_band),
    .tu_low_count (tu_low_count),
    .tu_high_valid(tu_high_valid),
    .tu_high_band (tu_high_band),
    .tu_high_count(tu_high_count),
    .tally_clear  (tally_clear),
    .counters     (counters)
  );

  // PACKER
  bind wve_pack wve_pack_reset_check #(
    .RESERVE_BITS(RESERVE_BITS)
  ) u_reset_check (
    .rst_n         (rst_n),
    .pending_valid (pending_valid),
    .active        (active),
    .pending_q     (pending_q),
    .pending_r     (pending_r),
    .precinct_q    (precinct_q),
    .precinct_r    (precinct_r),
    .precinct_index(precinct_index),
    .precinct_bank (precinct_bank),
    .next_index    (next_index),
    .next_bank     (next_bank),
    .component     (component),
    .band          (band),
    .reserved      (reserved),
    .address       (address),
    .run_position  (run_position),
    .rd_valid      (rd_valid),
    .yc_done       (yc_done)
  );

endmodule
