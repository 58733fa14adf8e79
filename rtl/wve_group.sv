// Groups, bitplane counts, precinct buffer writes and tally updates of all three components.
module wve_group
  import wve_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,  // opens the bank clock gates
  input  logic cfg_load,                        // start of frame

  // BANDS
  input  logic [2:0][7:0]                hl_valid,
  input  logic [2:0][7:0][COEF_BITS-1:0] hl_coef,

  // PRECINCT BUFFER
  output logic [2:0]                     wr_valid,
  output logic [2:0][1:0]                wr_bank,
  output logic [2:0][9:0]                wr_addr,
  output logic [2:0][GROUP_BITS-1:0]     wr_data,

  // TALLY
  output logic [1:0]                     tu_low_valid,
  output logic [1:0][4:0]                tu_low_band,
  output logic [1:0][3:0]                tu_low_count,
  output logic [1:0]                     tu_high_valid,
  output logic [1:0][4:0]                tu_high_band,
  output logic [1:0][3:0]                tu_high_count,
  output logic                           tally_done
);

  // GROUPS A PRECINCT ON EACH TALLY PORT
  localparam int HIGH_GROUPS = COMPONENTS * (band_groups(0) + band_groups(1));
  localparam int LOW_GROUPS = COMPONENTS * GROUPS_PER_COMPONENT - HIGH_GROUPS;

  // START OF FRAME
  // cfg_load is registered before its wide fanout. The first group of a frame comes more than a
  // line later, so the extra cycle costs nothing.
  logic clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= cfg_load;
    end
  end

  logic [2:0][2:0] write_band;

  logic [2:0]      high_waiting;
  logic [2:0][2:0] high_band;
  logic [2:0][3:0] high_count;
  logic [2:0]      high_pop;
  logic [2:0]      low_waiting;
  logic [2:0][2:0] low_band;
  logic [2:0][3:0] low_count;
  logic [2:0]      low_pop;

  for (genvar c = 0; c < 3; c++) begin : g_component

    // GROUPS AND WRITES
    wve_group_component u_component (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (clear),
      .coef_valid(hl_valid[c]),
      .coef      (hl_coef[c]),
      .wr_valid  (wr_valid[c]),
      .wr_addr   (wr_addr[c]),
      .wr_data   (wr_data[c]),
      .wr_band   (write_band[c])
    );

    // BANK
    // Precinct k writes component c to bank (3k + c) mod 4, so each precinct steps back by one.
    // The bank keeps its hold multiplexer, because it drives the SRAM enables through the
    // precinct buffer without another register and a clock gate would move it against their hold.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_bank[c] <= 2'(c);
      end else if (clear) begin
        wr_bank[c] <= 2'(c);
      end else if (tally_done) begin
        wr_bank[c] <= wr_bank[c] - 2'd1;
      end
    end

    // TALLY QUEUES
    // Four entries each, against at most three seen with random gaps and full-rate rows.
    logic write_high;

    assign write_high = (write_band[c] < 3'd2);

    wve_group_queue #(
      .WIDTH(5),
      .DEPTH(4)
    ) u_high_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .clear    (clear),
      .push     (wr_valid[c] && write_high),
      .push_data({write_band[c][0], wr_data[c][3:0]}),
      .pop      (high_pop[c]),
      .not_empty(high_waiting[c]),
      .head     ({high_band[c][0], high_count[c]})
    );

    assign high_band[c][2:1] = 2'd0;

    wve_group_queue #(
      .WIDTH(7),
      .DEPTH(4)
    ) u_low_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .clear    (clear),
      .push     (wr_valid[c] && !write_high),
      .push_data({write_band[c], wr_data[c][3:0]}),
      .pop      (low_pop[c]),
      .not_empty(low_waiting[c]),
      .head     ({low_band[c], low_count[c]})
    );

  end

  // TALLY PORTS
  wve_group_merge u_high_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .waiting      (high_waiting),
    .waiting_band (high_band),
    .waiting_count(high_count),
    .pop          (high_pop),
    .update_valid (tu_high_valid),
    .update_band  (tu_high_band),
    .update_count (tu_high_count)
  );

  wve_group_merge u_low_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .waiting      (low_waiting),
    .waiting_band (low_band),
    .waiting_count(low_count),
    .pop          (low_pop),
    .update_valid (tu_low_valid),
    .update_band  (tu_low_band),
    .update_count (tu_low_count)
  );

  // PRECINCT END
  // tally_done is registered beside the updates it closes, from the pops of the same cycle.
  logic [10:0] high_left;
  logic [10:0] low_left;
  logic [1:0]  high_pops;
  logic [1:0]  low_pops;
  logic        last_pops;

  assign high_pops = 2'(high_pop[0]) + 2'(high_pop[1]) + 2'(high_pop[2]);
  assign low_pops = 2'(low_pop[0]) + 2'(low_pop[1]) + 2'(low_pop[2]);
  assign last_pops = (high_pops != 2'd0 || low_pops != 2'd0)
                     && high_left == 11'(high_pops) && low_left == 11'(low_pops);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_left <= 11'(HIGH_GROUPS);
      low_left <= 11'(LOW_GROUPS);
      tally_done <= 1'b0;
    end else if (clear) begin
      high_left <= 11'(HIGH_GROUPS);
      low_left <= 11'(LOW_GROUPS);
      tally_done <= 1'b0;
    end else begin
      tally_done <= last_pops;
      if (last_pops) begin
        high_left <= 11'(HIGH_GROUPS);
        low_left <= 11'(LOW_GROUPS);
      end else begin
        high_left <= high_left - 11'(high_pops);
        low_left <= low_left - 11'(low_pops);
      end
    end
  end

endmodule
