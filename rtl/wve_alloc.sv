// Rate allocator: quantization and refinement of each precinct from the tally.
module wve_alloc
  import wve_pkg::*;
#(
  parameter int ALLOC_LANES = 3
) (
  input  logic                                    clk,             // gated with tally_done or alloc_busy
  // The checks sample the reset as well.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                                    rst_n,
  input  logic                                    scan_en,  // opens the bank clock gates
  /* verilator lint_on SYNCASYNCNET */
  input  logic                                    tally_done,

  // FRAME CONFIGURATION
  input  logic [BUDGET_BITS-1:0]                  cfg_budget,
  input  logic [BANDS-1:0][GAIN_BITS-1:0]         cfg_gain,
  input  logic [BANDS-1:0][PRIORITY_BITS-1:0]     cfg_priority,

  // TALLY
  output logic [ALLOC_LANES-1:0][4:0]             read_band,
  input  logic [ALLOC_LANES-1:0][COUNTS-1:0][7:0] read_counts,
  output logic                                    tally_clear,

  // DECISION
  output logic                                    alloc_busy,
  output logic                                    decision_valid,
  output logic [QUANT_BITS-1:0]                   decision_q,
  output logic [REFINE_BITS-1:0]                  decision_r,
  output logic [5:0]                              decision_cycles
);

  localparam int LANES = ALLOC_LANES;
  localparam int SLOTS = BANDS / LANES;            // reads of one pass
  localparam int SLOT_BITS = $clog2(SLOTS);

  // Cycles counted from tally_done. Pass one holds the histogram complete two
  // cycles after its last read, and Q follows five cycles later. Pass two
  // reads one cycle ahead of Q, and five search steps begin three cycles
  // after its last read, when the last increases leave the lanes.
  localparam int PASS_TWO_FIRST = SLOTS + 6;
  localparam int PASS_TWO_LAST = PASS_TWO_FIRST + SLOTS - 1;
  localparam int DECISION_CYCLE = PASS_TWO_LAST + 8;

  function automatic int fixed_bits();
    fixed_bits = 64;
    for (int band = 0; band < BANDS; band++) begin
      fixed_bits += band_groups(band % BANDS_PER_COMPONENT) + (band_groups(band % BANDS_PER_COMPONENT) + 7) / 8;
    end
  endfunction

  localparam int FIXED_BITS = fixed_bits();        // header, counts and run flags

  function automatic logic [GAIN_BITS-1:0] effective_gain(input logic [GAIN_BITS-1:0] gain);
    effective_gain = (gain > GAIN_BITS'(GAIN_MAX)) ? GAIN_BITS'(GAIN_MAX) : gain;
  endfunction

  // SEQUENCE
  logic [5:0]           cycle;                     // 0 when idle
  logic [5:0]           cycle_next;
  logic                 read_one;                  // pass one read this cycle
  logic                 read_two;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 next_one;
  logic                 next_two;
  logic [SLOT_BITS-1:0] next_slot;

  always_comb begin
    if (tally_done) begin
      cycle_next = 6'd1;
    end else if (alloc_busy && !tally_clear) begin
      cycle_next = cycle + 6'd1;
    end else begin
      cycle_next = '0;
    end

    next_one = cycle_next >= 6'd1 && cycle_next <= 6'(SLOTS);
    next_two = cycle_next >= 6'(PASS_TWO_FIRST) && cycle_next <= 6'(PASS_TWO_LAST);
    next_slot = next_one ? SLOT_BITS'(cycle_next - 6'd1) : SLOT_BITS'(cycle_next - 6'(PASS_TWO_FIRST));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      alloc_busy <= 1'b0;
      read_one <= 1'b0;
      read_two <= 1'b0;
    end else begin
      cycle <= cycle_next;
      alloc_busy <= cycle_next != '0;
      read_one <= next_one;
      read_two <= next_two;
    end
  end

  logic read_band_clk;

  wve_clock_gate u_read_band_gate (
    .clk        (clk),
    .enable     (next_one || next_two),
    .test_enable(scan_en),
    .gated_clk  (read_band_clk)
  );

  always_ff @(posedge read_band_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
      read_band <= '0;
    end else begin
      read_slot <= next_slot;
      for (int lane = 0; lane < LANES; lane++) begin
        read_band[lane] <= 5'(lane) + 5'(LANES) * 5'(next_slot);
      end
    end
  end

  // STAGE TOKENS
  // Index k describes the bands read k cycles ago.
  logic [2:1]                 stage_one;
  logic [3:1]                 stage_two;
  logic [3:1][SLOT_BITS-1:0]  stage_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_one <= '0;
      stage_two <= '0;
      stage_slot <= '0;
    end else begin
      stage_one <= {stage_one[1], read_one};
      stage_two <= {stage_two[2:1], read_two};
      stage_slot <= {stage_slot[2:1], read_slot};
    end
  end

  // BANDS IN THE COUNT REGISTERS
  logic [LANES-1:0][GAIN_BITS-1:0] lane_gain;
  logic [LANES-1:0][GAIN_BITS-1:0] lane_gain_late;   // one stage later

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_gain[lane] <= effective_gain(cfg_gain[lane + LANES * int'(read_slot)]);
    end
    lane_gain_late <= lane_gain;
  end

  // LANES
  logic [QUANT_BITS-1:0]                quantization;
  logic [14:0]                          remaining;
  logic [LANES-1:0][COUNTS-1:0][7:0]    lane_shifted;
  logic [LANES-1:0][7:0]                lane_nonzero_groups;
  logic [LANES-1:0][11:0]               lane_increase;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wve_alloc_lane u_lane (
      .clk            (clk),
      .read_counts    (read_counts[lane]),
      .gain           (lane_gain[lane]),
      .refining       (stage_two[1]),
      .quantization   (quantization),
      .shifted        (lane_shifted[lane]),
      .nonzero_groups (lane_nonzero_groups[lane]),
      .increase       (lane_increase[lane])
    );
  end

  // PASS ONE
  logic        chosen;
  logic [18:0] available;

  assign available = {4'd0, cfg_budget, 6'd0} - 19'(FIXED_BITS);

  wve_alloc_size #(
    .LANES(LANES)
  ) u_size (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .start               (tally_done),
    .accumulate          (stage_one[1]),
    .lane_shifted        (lane_shifted),
    .classify            (stage_one[2]),
    .lane_nonzero_groups (lane_nonzero_groups),
    .lane_gain           (lane_gain_late),
    .evaluate            (stage_one[2] && stage_slot[2] == SLOT_BITS'(SLOTS - 1)),
    .available           (available),
    .chosen              (chosen),
    .quantization        (quantization),
    .remaining           (remaining)
  );

  // PASS TWO
  logic                   refinement_ready;
  logic [REFINE_BITS-1:0] refinement;

  wve_alloc_refine #(
    .LANES(LANES)
  ) u_refine (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .store            (stage_two[3]),
    .store_slot       (stage_slot[3]),
    .lane_increase    (lane_increase),
    .begin_search     (stage_two[2] && stage_slot[2] == SLOT_BITS'(SLOTS - 1)),
    .cfg_priority     (cfg_priority),
    .remaining        (remaining),
    .refinement_ready (refinement_ready),
    .refinement       (refinement)
  );

  // DECISION
  // Q and R hold until the next decision. The tally is cleared in the cycle
  // after, and alloc_busy falls with that clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      tally_clear <= 1'b0;
    end else begin
      decision_valid <= refinement_ready;
      tally_clear <= decision_valid;
    end
  end

  logic decision_clk;

  wve_clock_gate u_decision_gate (
    .clk        (clk),
    .enable     (refinement_ready),
    .test_enable(scan_en),
    .gated_clk  (decision_clk)
  );

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_q <= '0;
      decision_r <= '0;
      decision_cycles <= '0;
    end else begin
      decision_q <= quantization;
      decision_r <= refinement;
      decision_cycles <= cycle + 6'd1;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  logic decided;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
    end else if (tally_done) begin
      decided <= 1'b0;
    end else if (decision_valid) begin
      decided <= 1'b1;
    end
  end

  initial begin
    assert (BANDS % LANES == 0)
      else $error("ALLOC_LANES (%0d) must divide %0d bands", LANES, BANDS);
    assert (DECISION_CYCLE <= DEADLINE_CYCLES)
      else $error("decision at cycle %0d is past the deadline", DECISION_CYCLE);
  end

  logic config_legal;
  logic tallies_complete;

  always_comb begin
    config_legal = cfg_budget >= BUDGET_BITS'(BUDGET_MIN) && cfg_budget <= BUDGET_BITS'(BUDGET_MAX);
    for (int band = 0; band < BANDS; band++) begin
      config_legal &= cfg_gain[band] <= GAIN_BITS'(GAIN_MAX);
    end

    tallies_complete = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      automatic int total = 0;
      for (int count = 0; count < COUNTS; count++) begin
        total += int'(read_counts[lane][count]);
      end
      tallies_complete &= total == band_groups(int'(read_band[lane]) % BANDS_PER_COMPONENT);
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(tally_done && alloc_busy))
    else $error("tally_done while the allocator is busy");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !(alloc_busy && !decided && !decision_valid && cycle >= 6'(DEADLINE_CYCLES)))
    else $error("no decision %0d cycles after tally_done", $sampled(cycle));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   decision_valid |-> decision_cycles <= 6'(DEADLINE_CYCLES) && int'(cycle) == DECISION_CYCLE)
    else $error("decision after %0d cycles", $sampled(decision_cycles));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tally_done |-> config_legal)
    else $error("budget or a band gain outside the register limits");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (read_one || read_two) |-> tallies_complete)
    else $error("a band read in cycle %0d does not tally its groups", $sampled(cycle));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) chosen |-> int'(cycle) == SLOTS + 6)
    else $error("Q chosen in cycle %0d", $sampled(cycle));
`endif

endmodule
