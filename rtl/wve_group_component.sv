// Groups of four coefficients, bitplane counts and precinct buffer writes of one component.
module wve_group_component
  import wve_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,                  // opens the bank clock gates
  input  logic clear,                    // start of frame

  input  logic [7:0]                 coef_valid,
  input  logic [7:0][COEF_BITS-1:0]  coef,

  output logic                       wr_valid,
  output logic [9:0]                 wr_addr,
  output logic [GROUP_BITS-1:0]      wr_data,
  output logic [2:0]                 wr_band
);

  // FAST BAND ALIGNMENT
  // Bands 1 and 2 arrive together and band 0 one cycle later, each at most once a cycle.
  // Band 2 is delayed by two cycles, so the three fast bands complete their groups in
  // different cycles and are written as they complete, without a held copy.
  logic [1:0]                 band_2_valid;
  logic [1:0][COEF_BITS-1:0]  band_2_coef;
  logic [7:0]                 band_valid;
  logic [7:0][COEF_BITS-1:0]  band_coef;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_2_valid <= '0;
    end else begin
      band_2_valid <= {band_2_valid[0], coef_valid[2]};
    end
  end

  always_ff @(posedge clk) begin
    band_2_coef <= {band_2_coef[0], coef[2]};
  end

  always_comb begin
    band_valid = coef_valid;
    band_coef = coef;
    band_valid[2] = band_2_valid[1];
    band_coef[2] = band_2_coef[1];
  end

  // BAND ASSEMBLY
  logic [7:0][1:0]                position;   // next coefficient within the group
  logic [7:0][2:0][COEF_BITS-1:0] partial;    // coefficients 0 to 2
  logic [7:0]                     complete;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      complete[b] = band_valid[b] && (position[b] == 2'd3);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (clear) begin
      position <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (band_valid[b]) begin
          position[b] <= position[b] + 2'd1;
        end
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_band
    for (genvar p = 0; p < 3; p++) begin : g_partial
      logic partial_clk;

      wve_clock_gate u_partial_gate (
        .clk        (clk),
        .enable     (band_valid[b] && !complete[b] && position[b] == 2'(p)),
        .test_enable(scan_en),
        .gated_clk  (partial_clk)
      );

      always_ff @(posedge partial_clk) begin
        partial[b][p] <= band_coef[b];
      end
    end
  end

  // HELD GROUPS OF BANDS 3 TO 7
  logic [7:3][3:0][COEF_BITS-1:0] held;
  logic [7:3]                     held_full;
  logic [7:0]                     grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_full <= '0;
    end else if (clear) begin
      held_full <= '0;
    end else begin
      held_full <= complete[7:3] | (held_full & ~grant[7:3]);
    end
  end

`ifndef SYNTHESIS
  // The reset is unknown for its first two edges in four-state simulation.
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && !clear) begin
      assert (!(|(complete[7:3] & held_full & ~grant[7:3])))
      else $error("band buffer overflow: held %b, complete %b", held_full, complete[7:3]);
      assert ($onehot0(complete[2:0]))
      else $error("fast bands complete together: %b", complete[2:0]);
    end
  end
`endif

  for (genvar b = 3; b < 8; b++) begin : g_held
    logic held_clk;

    wve_clock_gate u_held_gate (
      .clk        (clk),
      .enable     (complete[b]),
      .test_enable(scan_en),
      .gated_clk  (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held[b] <= {band_coef[b], partial[b][2], partial[b][1], partial[b][0]};
    end
  end

  // PORT ARBITER
  // A fast band takes the port as it completes. The held bands share the other cycles, band 3
  // first. With periods of 8, 16, 32, 64 and 64 beats beside three fast writes every 4 beats,
  // this order writes each held group before its band completes the next one.
  logic       fast;
  logic [2:0] write_band;

  assign fast = |complete[2:0];

  always_comb begin
    grant = '0;
    write_band = 3'd0;
    if (fast) begin
      grant[2:0] = complete[2:0];
      write_band = complete[1] ? 3'd1 : (complete[2] ? 3'd2 : 3'd0);
    end else begin
      for (int b = 7; b >= 3; b--) begin
        if (held_full[b]) begin
          grant = 8'b1 << b;
          write_band = 3'(b);
        end
      end
    end
  end

  // GROUP INDEX
  logic [7:0][7:0] group_index;

  for (genvar b = 0; b < 8; b++) begin : g_index
    localparam int GROUPS = band_groups(b);
    localparam int INDEX_BITS = $clog2(GROUPS);

    logic [INDEX_BITS-1:0] index;
    logic                  index_clk;

    wve_clock_gate u_index_gate (
      .clk        (clk),
      .enable     (clear || grant[b]),
      .test_enable(scan_en),
      .gated_clk  (index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
      if (!rst_n) begin
        index <= '0;
      end else if (clear) begin
        index <= '0;
      end else begin
        index <= (index == INDEX_BITS'(GROUPS - 1)) ? '0 : index + 1'b1;
      end
    end

    assign group_index[b] = 8'(index);
  end

  // SELECT STAGE
  logic                      select_valid;
  logic [2:0]                select_band;
  logic [7:0]                select_index;
  logic [3:0][COEF_BITS-1:0] select_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_band <= 3'd0;
      select_index <= 8'd0;
    end else begin
      select_valid <= |grant && !clear;
      select_band <= write_band;
      select_index <= group_index[write_band];
    end
  end

  logic [3:0][COEF_BITS-1:0] held_group;

  always_comb begin
    held_group = held[3];
    for (int b = 4; b < 8; b++) begin
      if (grant[b]) begin
        held_group = held[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fast) begin
      select_group <= {band_coef[write_band], partial[write_band][2], partial[write_band][1],
                       partial[write_band][0]};
    end else begin
      select_group <= held_group;
    end
  end

  // SIGN AND MAGNITUDE
  logic [3:0]               signs;
  logic [3:0][MAG_BITS-1:0] magnitudes;
  logic [MAG_BITS-1:0]      planes;
  logic [COUNT_BITS-1:0]    bitplanes;

  always_comb begin
    planes = '0;
    for (int i = 0; i < 4; i++) begin
      signs[i] = select_group[i][COEF_BITS-1];
      magnitudes[i] = signs[i] ? MAG_BITS'(-select_group[i]) : select_group[i][MAG_BITS-1:0];
      planes = planes | magnitudes[i];
    end
    bitplanes = '0;
    for (int i = 0; i < MAG_BITS; i++) begin
      if (planes[i]) begin
        bitplanes = COUNT_BITS'(i + 1);
      end
    end
  end

  // WRITE STAGE
  // wr_addr keeps its hold multiplexer, because it drives the SRAM address pins through the
  // precinct buffer without another register and a clock gate would move it against their hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_addr <= 10'd0;
      wr_band <= 3'd0;
    end else begin
      wr_valid <= select_valid && !clear;
      if (select_valid) begin
        wr_addr <= 10'(band_base(32'(select_band))) + 10'(select_index);
        wr_band <= select_band;
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= {magnitudes[3], magnitudes[2], magnitudes[1], magnitudes[0], signs, bitplanes};
  end

endmodule
