// Groups of each band by bitplane count in the current precinct.
module wve_tally
  import wve_pkg::*;
#(
  parameter int ALLOC_LANES = 3
) (
  input  logic                                    clk,
  // The checks sample the reset as well.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                                    rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                                    scan_en,  // opens the bank clock gates

  // UPDATES FROM GROUPING
  input  logic [1:0]                              tu_low_valid,
  input  logic [1:0][4:0]                         tu_low_band,
  input  logic [1:0][COUNT_BITS-1:0]              tu_low_count,
  input  logic [1:0]                              tu_high_valid,
  input  logic [1:0][4:0]                         tu_high_band,
  input  logic [1:0][COUNT_BITS-1:0]              tu_high_count,

  // ALLOCATOR SIDE
  input  logic [ALLOC_LANES-1:0][4:0]             read_band,
  output logic [ALLOC_LANES-1:0][COUNTS-1:0][7:0] read_counts,    // same cycle as read_band
  input  logic                                    tally_clear
);

  localparam int LANES = ALLOC_LANES;
  localparam int SLOTS = BANDS / LANES;            // bands a read port chooses among

  // The allocator reads counts 1 to 11 alone, so synthesis removes the
  // counters of count 0 and of counts 12 to 15, which cannot occur.

  function automatic logic high_row_band(input int band);
    high_row_band = (band % BANDS_PER_COMPONENT) < 2;
  endfunction

  // A counter holds at most the groups of its band in one precinct.
  function automatic int counter_bits(input int band);
    counter_bits = $clog2(band_groups(band % BANDS_PER_COMPONENT) + 1);
  endfunction

  // COUNTERS
  // The bands write their counters on separate gated clocks, which Verilator
  // reports as multiple drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [BANDS-1:0][COUNTS-1:0][7:0] counters;
  /* verilator lint_on MULTIDRIVEN */

  for (genvar band = 0; band < BANDS; band++) begin : g_band
    localparam int WIDTH = counter_bits(band);

    logic [1:0]                  port_valid;
    logic [1:0][4:0]             port_band;
    logic [1:0][COUNT_BITS-1:0]  port_count;
    logic                        counters_clk;

    assign port_valid = high_row_band(band) ? tu_high_valid : tu_low_valid;
    assign port_band  = high_row_band(band) ? tu_high_band  : tu_low_band;
    assign port_count = high_row_band(band) ? tu_high_count : tu_low_count;

    // Clocked in the clearing cycle and by an update of the band on either port
    wve_clock_gate u_counters_gate (
      .clk        (clk),
      .enable     (tally_clear || (port_valid[0] && port_band[0] == 5'(band))
                   || (port_valid[1] && port_band[1] == 5'(band))),
      .test_enable(scan_en),
      .gated_clk  (counters_clk)
    );

    for (genvar count = 0; count < COUNTS; count++) begin : g_count
      logic first_hit;
      logic second_hit;
      logic [1:0] hits;

      assign first_hit  = port_valid[0] && port_band[0] == 5'(band) && port_count[0] == COUNT_BITS'(count);
      assign second_hit = port_valid[1] && port_band[1] == 5'(band) && port_count[1] == COUNT_BITS'(count);
      assign hits = {first_hit && second_hit, first_hit ^ second_hit};

      // An update in the clearing cycle is kept, so it counts for the next
      // precinct.
      always_ff @(posedge counters_clk or negedge rst_n) begin
        if (!rst_n) begin
          counters[band][count][WIDTH-1:0] <= '0;
        end else begin
          counters[band][count][WIDTH-1:0] <= (tally_clear ? WIDTH'(0) : counters[band][count][WIDTH-1:0])
                                              + WIDTH'(hits);
        end
      end

      // The bits above the width are tied off outside the register, as
      // synthesis keeps every register bit.
      if (WIDTH < 8) begin : g_upper
        assign counters[band][count][7:WIDTH] = '0;
      end
    end
  end

  // READ PORTS
  // Lane i chooses among bands i, i + L, i + 2L and so on.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    always_comb begin
      read_counts[lane] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (read_band[lane] == 5'(lane + slot * LANES)) begin
          read_counts[lane] = read_counts[lane] | counters[lane + slot * LANES];
        end
      end
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  initial begin
    assert (BANDS % LANES == 0)
      else $error("ALLOC_LANES (%0d) must divide %0d bands", LANES, BANDS);
  end

  logic [1:0] low_legal;
  logic [1:0] high_legal;

  always_comb begin
    for (int update = 0; update < 2; update++) begin
      low_legal[update] = !tu_low_valid[update]
                          || (tu_low_band[update] < 5'(BANDS) && !high_row_band(int'(tu_low_band[update]))
                              && tu_low_count[update] <= COUNT_BITS'(MAG_BITS));
      high_legal[update] = !tu_high_valid[update]
                           || (tu_high_band[update] < 5'(BANDS) && high_row_band(int'(tu_high_band[update]))
                               && tu_high_count[update] <= COUNT_BITS'(MAG_BITS));
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) &low_legal)
    else $error("low-row update with band %p, count %p", tu_low_band, tu_low_count);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) &high_legal)
    else $error("high-row update with band %p, count %p", tu_high_band, tu_high_count);

  for (genvar band = 0; band < BANDS; band++) begin : g_wrap
    for (genvar count = 0; count < COUNTS; count++) begin : g_count
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                       (tally_clear ? 0 : int'(counters[band][count])) + int'(g_band[band].g_count[count].hits)
                       < 2 ** counter_bits(band))
        else $error("counter of band %0d, count %0d would wrap", band, count);
    end
  end
`endif

endmodule
