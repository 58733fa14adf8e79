// Precinct size bound under every Q and the smallest Q that fits the budget.
module wve_alloc_size
  import wve_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,         // opens the bank clock gates
  input  logic                                  start,           // empties the accumulators
  input  logic                                  accumulate,      // lanes hold a pass one band
  input  logic [LANES-1:0][COUNTS-1:0][7:0]     lane_shifted,
  input  logic                                  classify,        // one cycle after accumulate
  input  logic [LANES-1:0][7:0]                 lane_nonzero_groups,
  input  logic [LANES-1:0][GAIN_BITS-1:0]       lane_gain,       // bands of lane_nonzero_groups
  input  logic                                  evaluate,        // histogram complete, classes one cycle later
  input  logic [18:0]                           available,       // budget less the fixed bits
  output logic                                  chosen,          // Q valid from the next cycle, remaining three cycles on
  output logic [QUANT_BITS-1:0]                 quantization,
  output logic [14:0]                           remaining        // bits left at Q with R = 0
);

  // With the nonzero counts of every band moved up by its gain, band b at Q
  // sees count M + g_b against Q, which is count M against T = Q - g_b. One
  // histogram of all bands then gives the size terms of every Q. Where
  // g_b > Q the truncation stops at 0, and the moved counts overstate the
  // band by 5 (g_b - Q) planes for each of its nonzero groups, which is taken
  // off again for Q = 0 .. 3.
  localparam int QUANTS = 1 << QUANT_BITS;
  localparam int BINS = COUNTS - 1;                // moved counts 1 .. 15
  localparam int CLAMPED = GAIN_MAX;               // Q = 0 .. 3 can stop at T = 0

  // HISTOGRAM
  logic [BINS-1:0][11:0] histogram;                // moved count t+1
  logic [BINS-1:0][11:0] histogram_next;

  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      histogram_next[bin] = histogram[bin];
      for (int lane = 0; lane < LANES; lane++) begin
        histogram_next[bin] = histogram_next[bin] + 12'(lane_shifted[lane][bin + 1]);
      end
    end
  end

  logic histogram_clk;

  wve_clock_gate u_histogram_gate (
    .clk        (clk),
    .enable     (start || accumulate),
    .test_enable(scan_en),
    .gated_clk  (histogram_clk)
  );

  always_ff @(posedge histogram_clk) begin
    if (start) begin
      histogram <= '0;
    end else begin
      histogram <= histogram_next;
    end
  end

  // GAIN CLASSES
  logic [GAIN_MAX:1][11:0] class_nonzero;          // nonzero groups of the bands of each gain
  logic [GAIN_MAX:1][11:0] class_nonzero_next;

  always_comb begin
    for (int gain = 1; gain <= GAIN_MAX; gain++) begin
      class_nonzero_next[gain] = class_nonzero[gain];
      for (int lane = 0; lane < LANES; lane++) begin
        class_nonzero_next[gain] = class_nonzero_next[gain]
                                   + ((lane_gain[lane] == GAIN_BITS'(gain)) ? 12'(lane_nonzero_groups[lane]) : 12'd0);
      end
    end
  end

  logic class_nonzero_clk;

  wve_clock_gate u_class_nonzero_gate (
    .clk        (clk),
    .enable     (start || classify),
    .test_enable(scan_en),
    .gated_clk  (class_nonzero_clk)
  );

  always_ff @(posedge class_nonzero_clk) begin
    if (start) begin
      class_nonzero <= '0;
    end else begin
      class_nonzero <= class_nonzero_next;
    end
  end

  logic [CLAMPED-1:0][15:0] correction_next;
  logic [CLAMPED-1:0][15:0] correction;

  always_comb begin
    for (int q = 0; q < CLAMPED; q++) begin
      correction_next[q] = '0;
      for (int gain = q + 1; gain <= GAIN_MAX; gain++) begin
        correction_next[q] = correction_next[q] + 16'(class_nonzero[gain]) * 16'(5 * (gain - q));
      end
    end
  end

  always_ff @(posedge clk) begin
    correction <= correction_next;
  end

  // SUFFIX SUMS
  // C(Q) is the number of moved counts above Q and S(Q) the sum of C from Q
  // up, the planes above Q. Both are suffix sums over the bins, built in a
  // divide-and-conquer network of four levels and two levels a stage.
  function automatic logic [BINS-1:0][15:0] suffix_level(input logic [BINS-1:0][15:0] values, input int level);
    int half;
    int head;
    half = 1 << level;
    suffix_level = values;
    for (int t = 0; t < BINS; t++) begin
      head = (t / (2 * half)) * (2 * half) + half;
      if (t % (2 * half) < half && head < BINS) begin
        suffix_level[t] = values[t] + values[head];
      end
    end
  endfunction

  logic [BINS-1:0][15:0] histogram_wide;
  logic [BINS-1:0][15:0] groups_half_next;
  logic [BINS-1:0][11:0] groups_half;
  logic [BINS-1:0][15:0] groups_half_wide;
  logic [BINS-1:0][15:0] groups_above_next;
  logic [BINS-1:0][11:0] groups_above;             // C(t)
  logic [BINS-1:0][15:0] groups_above_wide;
  logic [BINS-1:0][15:0] planes_half_next;
  logic [BINS-1:0][15:0] planes_half;
  logic [BINS-1:0][15:0] planes_next;
  logic [BINS-1:0][15:0] planes;                   // S(t)

  always_comb begin
    for (int t = 0; t < BINS; t++) begin
      histogram_wide[t] = 16'(histogram[t]);
      groups_half_wide[t] = 16'(groups_half[t]);
      groups_above_wide[t] = 16'(groups_above[t]);
    end
    groups_half_next = suffix_level(suffix_level(histogram_wide, 0), 1);
    groups_above_next = suffix_level(suffix_level(groups_half_wide, 2), 3);
    planes_half_next = suffix_level(suffix_level(groups_above_wide, 0), 1);
    planes_next = suffix_level(suffix_level(planes_half, 2), 3);
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < BINS; t++) begin
      groups_half[t] <= groups_half_next[t][11:0];
      groups_above[t] <= groups_above_next[t][11:0];
    end
    planes_half <= planes_half_next;
    planes <= planes_next;
  end

  // BOUND BY Q
  logic [CLAMPED-1:0][18:0] bound;

  always_ff @(posedge clk) begin
    for (int q = 0; q < CLAMPED; q++) begin
      bound[q] <= available + 19'(correction[q]);
    end
  end

  // SMALLEST FITTING Q
  // Only the comparisons are made for all Q. The bits left are formed for
  // the chosen Q alone, two cycles later, well before the search needs them.
  logic [QUANTS-1:0]      fits;
  logic [QUANT_BITS-1:0]  quantization_next;
  logic [4:1]             stage;
  logic [2:1]             remaining_stage;        // chosen Q, then its terms

  // 5 S(Q) + 4 C(Q) = 9 S(Q) - 4 S(Q+1), as C(Q) = S(Q) - S(Q+1).
  function automatic logic [19:0] size_terms(input logic [15:0] planes_at, input logic [15:0] planes_above);
    size_terms = 20'(planes_at) * 20'd9 - 20'(planes_above) * 20'd4;
  endfunction

  always_comb begin
    for (int q = 0; q < QUANTS; q++) begin
      fits[q] = 1'b1;
      if (q < BINS) begin
        fits[q] = size_terms(planes[q], (q + 1 < BINS) ? planes[(q + 1) % BINS] : 16'd0)
                  <= 20'((q < CLAMPED) ? bound[q % CLAMPED] : available);
      end
    end

    quantization_next = QUANT_BITS'(QUANTS - 1);
    for (int q = QUANTS - 2; q >= 0; q--) begin
      if (fits[q]) begin
        quantization_next = QUANT_BITS'(q);
      end
    end
  end

  // BITS LEFT AT Q
  logic [15:0] chosen_planes;
  logic [15:0] chosen_planes_above;
  logic [18:0] chosen_bound;
  // Bits 18:15 are zero wherever Q fits, as at most 19,733 bits are left.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] remaining_next;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    chosen_planes <= '0;
    chosen_planes_above <= '0;
    chosen_bound <= available;
    for (int q = 0; q < BINS; q++) begin
      if (quantization == QUANT_BITS'(q)) begin
        chosen_planes <= planes[q];
        chosen_planes_above <= (q + 1 < BINS) ? planes[(q + 1) % BINS] : 16'd0;
      end
    end
    for (int q = 0; q < CLAMPED; q++) begin
      if (quantization == QUANT_BITS'(q)) begin
        chosen_bound <= bound[q];
      end
    end
  end

  assign remaining_next = 20'(chosen_bound) - size_terms(chosen_planes, chosen_planes_above);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      remaining_stage <= '0;
    end else begin
      stage <= {stage[3:1], evaluate};
      remaining_stage <= {remaining_stage[1], chosen};
    end
  end

  logic quantization_clk;
  logic remaining_clk;

  wve_clock_gate u_quantization_gate (
    .clk        (clk),
    .enable     (stage[4]),
    .test_enable(scan_en),
    .gated_clk  (quantization_clk)
  );

  wve_clock_gate u_remaining_gate (
    .clk        (clk),
    .enable     (remaining_stage[2]),
    .test_enable(scan_en),
    .gated_clk  (remaining_clk)
  );

  always_ff @(posedge quantization_clk or negedge rst_n) begin
    if (!rst_n) begin
      quantization <= '0;
    end else begin
      quantization <= quantization_next;
    end
  end

  always_ff @(posedge remaining_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else begin
      remaining <= remaining_next[19] ? 15'd0 : remaining_next[14:0];
    end
  end

  assign chosen = stage[4];

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) remaining_stage[2] |-> !remaining_next[19])
    else $error("no quantization fits the budget");
`endif

endmodule
