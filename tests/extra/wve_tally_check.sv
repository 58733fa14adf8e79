module wve_tally_check
  import wve_pkg::*;
(
  input logic                              clk,
  input logic                              rst_n,
  input logic [1:0]                        tu_low_valid,
  input logic [1:0][4:0]                   tu_low_band,
  input logic [1:0][COUNT_BITS-1:0]        tu_low_count,
  input logic [1:0]                        tu_high_valid,
  input logic [1:0][4:0]                   tu_high_band,
  input logic [1:0][COUNT_BITS-1:0]        tu_high_count,
  input logic                              tally_clear,
  input logic [BANDS-1:0][COUNTS-1:0][7:0] counters
);

  localparam int FIRST_COUNT = 1;          // counts 0 and 12 to 15 are never read
  localparam int LAST_COUNT = MAG_BITS;
  localparam int REPORT_LIMIT = 10;

  logic [BANDS-1:0][COUNTS-1:0][7:0] expected;
  bit seen_low = 1'b0;
  int reports = 0;

  function automatic bit high_row(input int band);
    return band % BANDS_PER_COMPONENT < 2;
  endfunction

  function automatic void report(input string message);
    if (reports < REPORT_LIMIT) begin
      $error("%m: %s at %0.3f ns", message, $realtime);
    end
    reports++;
  endfunction

  // Groups of one band and count named on the band's own port in this cycle
  function automatic int hits(input int band, input int count);
    hits = 0;
    for (int update = 0; update < 2; update++) begin
      if (high_row(band)) begin
        if (tu_high_valid[update] && tu_high_band[update] == 5'(band) && tu_high_count[update] == COUNT_BITS'(count)) begin
          hits++;
        end
      end else if (tu_low_valid[update] && tu_low_band[update] == 5'(band) && tu_low_count[update] == COUNT_BITS'(count)) begin
        hits++;
      end
    end
  endfunction

  initial wve_extra_tb.tally_checkers++;

  always @(negedge rst_n) seen_low = 1'b1;

  // SHADOW TALLY
  // The counter of band b and count M holds the groups of b with count M since the last clear.
  // An update in the clearing cycle counts for the next precinct.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
    end else begin
      for (int band = 0; band < BANDS; band++) begin
        for (int count = FIRST_COUNT; count <= LAST_COUNT; count++) begin
          expected[band][count] <= (tally_clear ? 8'd0 : expected[band][count]) + 8'(hits(band, count));
        end
      end
    end
  end

  // COMPARISON
  // Every counter that the allocator reads equals the shadow in every cycle, not only at the
  // precinct end, where a wrong count can still come out right.
  always @(negedge clk) begin
    if (seen_low && rst_n === 1'b1) begin
      wve_extra_tb.tally_compares++;
      for (int band = 0; band < BANDS; band++) begin
        for (int count = FIRST_COUNT; count <= LAST_COUNT; count++) begin
          if (counters[band][count] !== expected[band][count]) begin
            report($sformatf("component %0d band %0d count %0d reads %0d, the updates give %0d",
                             band / BANDS_PER_COMPONENT, band % BANDS_PER_COMPONENT, count,
                             counters[band][count], expected[band][count]));
          end
        end
      end
    end
  end

  // SECOND LANES
  // The merge puts the lowest component on lane 0, so lane 1 of either port never carries a
  // band of component 0. The tally's lane-1 matches for those bands are therefore constant.
  always @(negedge clk) begin
    if (seen_low && rst_n === 1'b1) begin
      if (tu_high_valid[1] && tu_high_band[1] < 5'(BANDS_PER_COMPONENT)) begin
        report($sformatf("high-row lane 1 carries band %0d of component 0", tu_high_band[1]));
      end
      if (tu_low_valid[1] && tu_low_band[1] < 5'(BANDS_PER_COMPONENT)) begin
        report($sformatf("low-row lane 1 carries band %0d of component 0", tu_low_band[1]));
      end
    end
  end

endmodule
