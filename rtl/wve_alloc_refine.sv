// Refinement increases of the bands and the largest refinement count that fits.
module wve_alloc_refine
  import wve_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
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
  logic [BANDS-1:0][11:0] increase;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (store && store_slot == $bits(store_slot)'(slot)) begin
          increase[lane + slot * LANES] <= lane_increase[lane];
        end
      end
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
      found <= '0;
    end else if (begin_search) begin
      probe <= REFINE_BITS'(1 << (REFINE_BITS - 1));
      found <= '0;
    end else begin
      probe <= probe >> 1;
      found <= refinement;
    end
  end

endmodule
