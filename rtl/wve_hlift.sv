// Horizontal lifting of the vertical low and high rows into eight bands a component.
module wve_hlift (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,  // opens the bank clock gates

  // VERTICAL ROWS
  input  logic                  vl_valid,
  input  logic                  vl_first,
  input  logic                  vl_last,
  input  logic [1:0][2:0][9:0]  vl_low,    // column, component
  input  logic [1:0][2:0][9:0]  vl_high,

  // BANDS
  output logic [2:0][7:0]       hl_valid,  // component, band
  output logic [2:0][7:0][11:0] hl_coef
);

  for (genvar c = 0; c < 3; c++) begin : g_component

    // VERTICAL HIGH ROW
    logic [1:0]  unused_high_marks;
    logic [10:0] row_high_low;
    logic [10:0] row_high_high;

    wve_hlift_level #(
      .SAMPLES(2),
      .IN_BITS(10)
    ) u_high_row (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (vl_valid),
      .in_first  (vl_first),
      .in_last   (vl_last),
      .in_data   ({vl_high[1][c], vl_high[0][c]}),
      .low_valid (hl_valid[c][0]),
      .low_first (unused_high_marks[0]),
      .low_last  (unused_high_marks[1]),
      .low_data  (row_high_low),
      .high_valid(hl_valid[c][1]),
      .high_data (row_high_high)
    );

    assign hl_coef[c][0] = {row_high_low[10], row_high_low};
    assign hl_coef[c][1] = {row_high_high[10], row_high_high};

    // VERTICAL LOW ROW
    // Level 1 steps with the high row, so bands 1 and 2 leave together and band 0 one cycle
    // later. The grouping unit relies on this order.
    logic [5:1]       chain_valid;
    logic [5:1]       chain_first;
    logic [5:1]       chain_last;
    logic [5:1][10:0] chain_low;
    logic [10:0]      level_1_high;

    wve_hlift_level #(
      .SAMPLES(2),
      .IN_BITS(10)
    ) u_low_level_1 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (vl_valid),
      .in_first  (vl_first),
      .in_last   (vl_last),
      .in_data   ({vl_low[1][c], vl_low[0][c]}),
      .low_valid (chain_valid[1]),
      .low_first (chain_first[1]),
      .low_last  (chain_last[1]),
      .low_data  (chain_low[1]),
      .high_valid(hl_valid[c][2]),
      .high_data (level_1_high)
    );

    assign hl_coef[c][2] = {level_1_high[10], level_1_high};

    for (genvar level = 2; level <= 5; level++) begin : g_level
      wve_hlift_level #(
        .SAMPLES(1),
        .IN_BITS(11)
      ) u_level (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (chain_valid[level-1]),
        .in_first  (chain_first[level-1]),
        .in_last   (chain_last[level-1]),
        .in_data   (chain_low[level-1]),
        .low_valid (chain_valid[level]),
        .low_first (chain_first[level]),
        .low_last  (chain_last[level]),
        .low_data  (chain_low[level]),
        .high_valid(hl_valid[c][level+1]),
        .high_data (hl_coef[c][level+1])
      );
    end

    logic [1:0] unused_chain_marks;

    assign unused_chain_marks = {chain_last[5], chain_first[5]};
    assign hl_valid[c][7] = chain_valid[5];
    assign hl_coef[c][7] = {chain_low[5][10], chain_low[5]};

  end

endmodule
