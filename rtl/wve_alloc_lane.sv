// Allocator lane: one band a cycle, its counts shifted by gain and its refinement increase.
module wve_alloc_lane
  import wve_pkg::*;
(
  input  logic                          clk,
  input  logic [COUNTS-1:0][7:0]        read_counts,    // band read this cycle
  input  logic [GAIN_BITS-1:0]          gain,           // band in the count register, at most GAIN_MAX
  input  logic                          refining,       // pass two
  input  logic [QUANT_BITS-1:0]         quantization,   // from pass one
  output logic [COUNTS-1:0][7:0]        shifted,        // count M moved to M + gain
  output logic [7:0]                    nonzero_groups, // one cycle later, pass one
  output logic [11:0]                   increase        // two cycles later, pass two
);

  // Count 0 is never significant and counts above 11 cannot occur, so the
  // lane keeps counts 1 to 11 alone.
  localparam int TOP_COUNT = MAG_BITS;

  // COUNTS
  logic [TOP_COUNT:1][7:0] counts;

  always_ff @(posedge clk) begin
    for (int count = 1; count <= TOP_COUNT; count++) begin
      counts[count] <= read_counts[count];
    end
  end

  // PASS ONE
  always_comb begin
    shifted = '0;
    for (int shift = 0; shift <= GAIN_MAX; shift++) begin
      if (gain == GAIN_BITS'(shift)) begin
        for (int count = 1; count <= TOP_COUNT; count++) begin
          shifted[count + shift] = counts[count];
        end
      end
    end
  end

  // GROUPS ABOVE T
  // T is 0 in pass one, where this counts the nonzero groups of the band.
  logic [QUANT_BITS-1:0] truncation;
  logic [7:0]            above_next;
  logic [7:0]            at_next;
  logic [7:0]            above;                    // C(T)
  logic [7:0]            at;                       // groups with count T
  logic                  unrefined;                // T = 0

  always_comb begin
    truncation = (refining && quantization > QUANT_BITS'(gain)) ? quantization - QUANT_BITS'(gain) : '0;
    above_next = '0;
    at_next = '0;
    for (int count = 1; count <= TOP_COUNT; count++) begin
      above_next = above_next + ((QUANT_BITS'(count) > truncation) ? counts[count] : 8'd0);
      at_next = at_next | ((QUANT_BITS'(count) == truncation) ? counts[count] : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    above <= above_next;
    at <= at_next;
    unrefined <= truncation == '0;
  end

  assign nonzero_groups = above;

  // PASS TWO
  // Refining from T to T-1 adds 5 bits to each group above T (a magnitude
  // plane and a count bit) and 9 to each group at T (plane, count bit, signs).
  always_ff @(posedge clk) begin
    increase <= unrefined ? 12'd0 : 12'(above) * 12'd5 + 12'(at) * 12'd9;
  end

endmodule
