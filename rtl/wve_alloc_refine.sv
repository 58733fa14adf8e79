// Refinement increases of the bands and the largest refinement count that fits.
module wve_alloc_refine
  import wve_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,         // opens the bank clock gates
  input  logic                                  store,           // lanes hold a pass two increase
  input  logic [$clog2(BANDS / LANES)-1:0]      store_slot,
  input  logic [LANES-1:0][11:0]                lane_increase,
  input  logic                                  begin_search,    // last increases arrive in the next cycle
  input  logic [BANDS-1:0][PRIORITY_BITS-1:0]   cfg_priority,
  input  logic [14:0]                           remaining,       // bits left at Q with R = 0
  output logic                                  refinement_ready,  // last step, refinement is combinational
  output logic [REFINE_BITS-1:0]                refinement
);

  // The bound grows with R, so R is found one bit a cycle from the top: a
  // candidate is kept when the increases of all bands with a priority below
  // it still fit. Bands that share a priority add up, and a priority of 24 or
  // more never counts.
  localparam int SLOTS = BANDS / LANES;

  // INCREASES BY BAND
  // The slots write their bands on separate gated clocks, which Verilator
  // reports as multiple drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [BANDS-1:0][11:0] increase;
  /* verilator lint_on MULTIDRIVEN */

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic increase_clk;

    wve_clock_gate u_increase_gate (
      .clk        (clk),
      .enable     (store && store_slot == $bits(store_slot)'(slot)),
      .test_enable(scan_en),
      .gated_clk  (increase_clk)
    );

    always_ff @(posedge increase_clk) begin
      increase[slot * LANES +: LANES] <= lane_increase;
    end
  end

  // SEARCH
  // The first step runs while the last slot is being stored, and takes that
  // slot from the lanes.
  logic [REFINE_BITS-1:0] probe;                   // one-hot bit under test
  logic [REFINE_BITS-1:0] found;
  logic [BANDS-1:0][11:0] view;
  logic [REFINE_BITS-1:0] candidate;
  logic [16:0]            left;                    // two's complement
  logic                   fits;

  always_comb begin
    view = increase;
    if (probe[REFINE_BITS - 1]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        view[lane + (SLOTS - 1) * LANES] = lane_increase[lane];
      end
    end

    candidate = found | probe;

    left = 17'(remaining);
    for (int band = 0; band < BANDS; band++) begin
      left = left - ((cfg_priority[band] < candidate) ? 17'(view[band]) : 17'd0);
    end

    fits = candidate <= REFINE_BITS'(BANDS) && !left[16];
    refinement = fits ? candidate : found;
    refinement_ready = probe[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe <= '0;
    end else if (begin_search) begin
      probe <= REFINE_BITS'(1 << (REFINE_BITS - 1));
    end else begin
      probe <= probe >> 1;
    end
  end

  // found loads only when the candidate fits, so this enable comes after the
  // whole sum and compare.
  logic found_clk;

  wve_clock_gate u_found_gate (
    .clk        (clk),
    .enable     (begin_search || fits),
    .test_enable(scan_en),
    .gated_clk  (found_clk)
  );

  always_ff @(posedge found_clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= '0;
    end else if (begin_search) begin
      found <= '0;
    end else begin
      found <= candidate;
    end
  end

endmodule
