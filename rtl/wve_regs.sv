// Configuration registers behind AXI4-Lite, with the frame copy and status on the main clock.
module wve_regs
  import wve_pkg::*;
(
  // AXI4-LITE SIDE
  input  logic                                 axil_clk,
  input  logic                                 axil_rst_n,          // from the synchronizer
  // Address bits 1:0, byte lanes 2 and 3 and data bits above 10 are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                          s_axil_awaddr,
  input  logic                                 s_axil_awvalid,
  output logic                                 s_axil_awready,
  input  logic [31:0]                          s_axil_wdata,
  input  logic [3:0]                           s_axil_wstrb,
  input  logic                                 s_axil_wvalid,
  output logic                                 s_axil_wready,
  output logic [1:0]                           s_axil_bresp,
  output logic                                 s_axil_bvalid,
  input  logic                                 s_axil_bready,
  input  logic [11:0]                          s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                 s_axil_arvalid,
  output logic                                 s_axil_arready,
  output logic [31:0]                          s_axil_rdata,
  output logic [1:0]                           s_axil_rresp,
  output logic                                 s_axil_rvalid,
  input  logic                                 s_axil_rready,

  // CLK SIDE
  input  logic                                 clk,
  input  logic                                 rst_n,               // from the synchronizer
  input  logic                                 cfg_load,
  input  logic                                 cfg_cut,
  input  logic [10:1]                          cut_lines,
  input  logic                                 frame_busy,
  input  logic                                 err_line_length,
  input  logic                                 err_start_of_frame,
  input  logic                                 decision_valid,
  input  logic [5:0]                           decision_cycles,
  input  logic                                 bist_busy,
  input  logic                                 bist_done,
  input  logic                                 bist_fail,
  input  logic                                 bist_refused,
  input  logic [SRAMS-1:0]                     bist_fail_bits,
  input  logic [2:0]                           bist_first_sram,
  input  logic [9:0]                           bist_first_address,
  output logic                                 bist_start,
  output logic                                 cfg_enable,
  output logic [10:0]                          cfg_height,
  output logic [BUDGET_BITS-1:0]               cfg_budget,
  output logic [BANDS-1:0][GAIN_BITS-1:0]      cfg_gain,
  output logic [BANDS-1:0][PRIORITY_BITS-1:0]  cfg_priority
);

  // REGISTER MAP
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_HEIGHT = 10'h001;
  localparam logic [9:0] WORD_BUDGET = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_ERROR = 10'h004;
  localparam logic [9:0] WORD_DECISION_MAX = 10'h005;
  localparam logic [9:0] WORD_BIST_CTRL = 10'h008;     // 0x020
  localparam logic [9:0] WORD_BIST_STATUS = 10'h009;
  localparam logic [9:0] WORD_BIST_FAIL = 10'h00A;
  localparam logic [9:0] WORD_BIST_ADDRESS = 10'h00B;
  localparam logic [9:0] WORD_GAIN = 10'h040;          // 0x100
  localparam logic [9:0] WORD_PRIORITY = 10'h080;      // 0x200

  localparam logic [10:0] HEIGHT_RESET = 11'(MAX_HEIGHT);
  localparam logic [10:0] HEIGHT_MIN = 11'd2;
  localparam logic [10:0] HEIGHT_MAX = 11'(MAX_HEIGHT);
  localparam logic [BUDGET_BITS-1:0] BUDGET_RESET = BUDGET_BITS'(240);

  function automatic logic [GAIN_BITS-1:0] gain_reset(input int band);
    case (band % BANDS_PER_COMPONENT)
      0: gain_reset = 3'd1;
      1: gain_reset = 3'd0;
      2: gain_reset = 3'd1;
      3: gain_reset = 3'd2;
      4: gain_reset = 3'd2;
      5: gain_reset = 3'd3;
      6: gain_reset = 3'd3;
      default: gain_reset = 3'd4;
    endcase
  endfunction

  // CONFIGURATION REGISTERS
  logic                                 enable;
  logic [10:1]                          height;              // always even
  logic [BUDGET_BITS-1:0]               budget;
  logic [BANDS-1:0][GAIN_BITS-1:0]      gain;
  logic [BANDS-1:0][PRIORITY_BITS-1:0]  priority_rank;

  // CLK-SIDE STATUS
  logic [1:0]  error_flags;                 // bit 0 LINE_LENGTH, bit 1 START_OF_FRAME
  logic [5:0]  decision_max;

  // WRITE HANDSHAKE
  logic       write_ready;
  logic       write_take;
  logic [9:0] write_word;

  assign write_take = write_ready && s_axil_awvalid && s_axil_wvalid;
  assign write_word = s_axil_awaddr[11:2];

  // The ready is registered to keep the AXI4-Lite inputs off the outputs. Both
  // valids must be held until the transfer, so the handshake comes one cycle later.
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      write_ready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid && s_axil_wvalid && !s_axil_bvalid && !write_ready;
      if (write_take) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_bresp = 2'b00;

  // MERGED AND LIMITED WRITE VALUES
  // Every register fits in bits 10:0, so only byte lanes 0 and 1 take part.
  // CTRL, GAIN and PRIORITY lie in byte 0 alone and are written only with it.
  logic [10:0]            lane_mask;
  logic                   low_lane;
  logic [10:1]            height_merged;
  logic [BUDGET_BITS-1:0] budget_merged;
  logic [10:0]            height_even;
  logic [10:1]            height_next;
  logic [BUDGET_BITS-1:0] budget_next;

  assign lane_mask = {{3{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};
  assign low_lane = s_axil_wstrb[0];

  assign height_merged = (s_axil_wdata[10:1] & lane_mask[10:1]) | (height & ~lane_mask[10:1]);
  assign budget_merged = (s_axil_wdata[BUDGET_BITS-1:0] & lane_mask[BUDGET_BITS-1:0])
                       | (budget & ~lane_mask[BUDGET_BITS-1:0]);

  assign height_even = {height_merged, 1'b0};

  always_comb begin
    if (height_even < HEIGHT_MIN) begin
      height_next = HEIGHT_MIN[10:1];
    end else if (height_even > HEIGHT_MAX) begin
      height_next = HEIGHT_MAX[10:1];
    end else begin
      height_next = height_merged;
    end
  end

  always_comb begin
    if (budget_merged < BUDGET_BITS'(BUDGET_MIN)) begin
      budget_next = BUDGET_BITS'(BUDGET_MIN);
    end else if (budget_merged > BUDGET_BITS'(BUDGET_MAX)) begin
      budget_next = BUDGET_BITS'(BUDGET_MAX);
    end else begin
      budget_next = budget_merged;
    end
  end

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      enable <= 1'b0;
      height <= HEIGHT_RESET[10:1];
      budget <= BUDGET_RESET;
    end else if (write_take) begin
      case (write_word)
        WORD_CTRL: begin
          if (low_lane) begin
            enable <= s_axil_wdata[0];
          end
        end
        WORD_HEIGHT: height <= height_next;
        WORD_BUDGET: budget <= budget_next;
        default: ;
      endcase
    end
  end

  for (genvar band = 0; band < BANDS; band++) begin : g_band
    logic [GAIN_BITS-1:0] gain_next;

    assign gain_next = (s_axil_wdata[GAIN_BITS-1:0] > GAIN_BITS'(GAIN_MAX)) ? GAIN_BITS'(GAIN_MAX)
                                                                            : s_axil_wdata[GAIN_BITS-1:0];

    always_ff @(posedge axil_clk or negedge axil_rst_n) begin
      if (!axil_rst_n) begin
        gain[band] <= gain_reset(band);
        priority_rank[band] <= PRIORITY_BITS'(band);
      end else if (write_take && low_lane) begin
        if (write_word == WORD_GAIN + 10'(band)) begin
          gain[band] <= gain_next;
        end
        if (write_word == WORD_PRIORITY + 10'(band)) begin
          priority_rank[band] <= s_axil_wdata[PRIORITY_BITS-1:0];
        end
      end
    end
  end

  // CLEAR AND START REQUESTS
  // Each is high for one axil_clk cycle, which the clk side sees at two edges.
  // The clk side acts at the first of them, or at the second when the first is
  // the last edge of the clk reset, and not again, so an event at the second
  // edge keeps its bit. Writes are at least three axil_clk cycles apart, so a
  // request always falls before the next one rises.
  logic [1:0] error_clear;
  logic       decision_clear;

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      error_clear <= 2'b00;
      decision_clear <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      error_clear <= 2'b00;
      decision_clear <= 1'b0;
      bist_start <= 1'b0;
      if (write_take && low_lane) begin
        if (write_word == WORD_ERROR) begin
          error_clear <= s_axil_wdata[1:0];
        end
        if (write_word == WORD_DECISION_MAX) begin
          decision_clear <= 1'b1;
        end
        if (write_word == WORD_BIST_CTRL) begin
          bist_start <= s_axil_wdata[0];
        end
      end
    end
  end

  // READ HANDSHAKE
  logic        read_take;
  logic [10:0] read_value;
  logic [10:0] read_data;
  logic [9:0]  read_word;

  assign s_axil_arready = axil_rst_n && !s_axil_rvalid;
  assign read_take = s_axil_arvalid && s_axil_arready;
  assign read_word = s_axil_araddr[11:2];

  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_CTRL: read_value = {10'b0, enable};
      WORD_HEIGHT: read_value = {height, 1'b0};
      WORD_BUDGET: read_value = 11'(budget);
      WORD_STATUS: read_value = {10'b0, frame_busy};
      WORD_ERROR: read_value = {9'b0, error_flags};
      WORD_DECISION_MAX: read_value = {5'b0, decision_max};
      WORD_BIST_STATUS: read_value = {4'b0, bist_first_sram, bist_refused, bist_fail, bist_done, bist_busy};
      WORD_BIST_FAIL: read_value = {3'b0, bist_fail_bits};
      WORD_BIST_ADDRESS: read_value = {1'b0, bist_first_address};
      default: ;
    endcase
    for (int band = 0; band < BANDS; band++) begin
      if (read_word == WORD_GAIN + 10'(band)) begin
        read_value = 11'(gain[band]);
      end
      if (read_word == WORD_PRIORITY + 10'(band)) begin
        read_value = 11'(priority_rank[band]);
      end
    end
  end

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      s_axil_rvalid <= 1'b0;
      read_data <= '0;
    end else begin
      if (read_take) begin
        s_axil_rvalid <= 1'b1;
        read_data <= read_value;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_rdata = {21'b0, read_data};
  assign s_axil_rresp = 2'b00;

  // FRAME COPY
  logic [10:1] frame_height;

  assign cfg_enable = enable;
  assign cfg_height = {frame_height, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_height <= HEIGHT_RESET[10:1];
      cfg_budget <= BUDGET_RESET;
      for (int band = 0; band < BANDS; band++) begin
        cfg_gain[band] <= gain_reset(band);
        cfg_priority[band] <= PRIORITY_BITS'(band);
      end
    end else if (cfg_load) begin
      frame_height <= height;
      cfg_budget <= budget;
      cfg_gain <= gain;
      cfg_priority <= priority_rank;
    end else if (cfg_cut) begin
      frame_height <= cut_lines;
    end
  end

  // STICKY ERRORS AND WORST DECISION TIME
  logic [1:0] error_clear_seen;
  logic       decision_clear_seen;
  logic [1:0] error_clear_now;
  logic       decision_clear_now;

  assign error_clear_now = error_clear & ~error_clear_seen;
  assign decision_clear_now = decision_clear && !decision_clear_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_clear_seen <= 2'b00;
      decision_clear_seen <= 1'b0;
      error_flags <= 2'b00;
      decision_max <= '0;
    end else begin
      error_clear_seen <= error_clear;
      decision_clear_seen <= decision_clear;
      error_flags <= (error_flags & ~error_clear_now) | {err_start_of_frame, err_line_length};
      if (decision_valid && (decision_clear_now || decision_cycles > decision_max)) begin
        decision_max <= decision_cycles;
      end else if (decision_clear_now) begin
        decision_max <= '0;
      end
    end
  end

endmodule
