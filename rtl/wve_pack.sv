// Packer: reads each group of a precinct once and sends its codestream, padded to the budget.
module wve_pack
  import wve_pkg::*;
#(
  // A run's eight groups, three reads in flight and the cycle that resolves
  // the run flag: fewer entries leave gaps in the reads.
  parameter int LOOKAHEAD = 12
)(
  input  logic                                     clk,
  // The checks sample the reset as well.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                                     rst_n,
  input  logic                                     scan_en,  // opens the bank clock gates
  /* verilator lint_on SYNCASYNCNET */

  // CONFIGURATION
  input  logic                                     cfg_load,
  input  logic [BUDGET_BITS-1:0]                   cfg_budget,
  input  logic [BANDS-1:0][GAIN_BITS-1:0]          cfg_gain,
  input  logic [BANDS-1:0][PRIORITY_BITS-1:0]      cfg_priority,

  // DECISIONS
  input  logic                                     decision_valid,
  input  logic [QUANT_BITS-1:0]                    decision_q,
  input  logic [REFINE_BITS-1:0]                   decision_r,

  // PRECINCT BUFFER
  output logic                                     rd_valid,
  output logic [1:0]                               rd_bank,
  output logic [9:0]                               rd_addr,
  input  logic [GROUP_BITS-1:0]                    rd_data,

  // PROGRESS
  output logic                                     yc_done,
  output logic                                     precinct_done,

  // CODESTREAM
  output logic [63:0]                              m_cs_tdata,
  output logic                                     m_cs_tvalid,
  input  logic                                     m_cs_tready,
  output logic                                     m_cs_tlast,
  output logic                                     m_cs_tuser
);

  localparam int RESERVE_BITS = $clog2(LOOKAHEAD + 1);
  localparam logic [9:0] LAST_ADDRESS = 10'(GROUPS_PER_COMPONENT - 1);

  function automatic logic [9:0] band_last_address(input logic [2:0] band);
    band_last_address = (band == 3'd7) ? LAST_ADDRESS : 10'(band_base(int'(band) + 1) - 1);
  endfunction

  // DECISIONS
  // One decision waits here while the previous precinct is still being read.
  logic                    pending_valid;
  logic [QUANT_BITS-1:0]   pending_q;
  logic [REFINE_BITS-1:0]  pending_r;
  logic                    active;
  logic [QUANT_BITS-1:0]   precinct_q;
  logic [REFINE_BITS-1:0]  precinct_r;
  logic [9:0]              precinct_index;
  logic [1:0]              precinct_bank;
  logic [9:0]              next_index;
  logic [1:0]              next_bank;
  logic                    start;

  // READ POSITION
  logic [1:0]              component;
  logic [9:0]              address;
  logic [2:0]              band;
  logic [2:0]              run_position;
  logic [RESERVE_BITS-1:0] reserved;        // lookahead entries held or on their way
  logic                    issue;
  logic                    band_last;
  logic                    component_last;
  logic                    precinct_last;
  logic                    pop;

  assign issue = active && (reserved < RESERVE_BITS'(LOOKAHEAD));
  assign band_last = address == band_last_address(band);
  assign component_last = address == LAST_ADDRESS;
  assign precinct_last = component == 2'd2 && component_last;
  assign start = pending_valid && (!active || (issue && precinct_last));

  // BANK CLOCK GATES
  logic pending_clk;
  logic precinct_clk;
  logic next_clk;
  logic position_clk;

  wve_clock_gate u_pending_gate (
    .clk        (clk),
    .enable     (decision_valid),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  wve_clock_gate u_precinct_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (precinct_clk)
  );

  wve_clock_gate u_next_gate (
    .clk        (clk),
    .enable     (cfg_load || start),
    .test_enable(scan_en),
    .gated_clk  (next_clk)
  );

  wve_clock_gate u_position_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (position_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      active <= 1'b0;
    end else begin
      if (decision_valid) begin
        pending_valid <= 1'b1;
      end else if (start) begin
        pending_valid <= 1'b0;
      end

      if (start) begin
        active <= 1'b1;
      end else if (issue && precinct_last) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      pending_r <= '0;
    end else begin
      pending_q <= decision_q;
      pending_r <= decision_r;
    end
  end

  always_ff @(posedge precinct_clk or negedge rst_n) begin
    if (!rst_n) begin
      precinct_q <= '0;
      precinct_r <= '0;
      precinct_index <= '0;
      precinct_bank <= '0;
    end else begin
      precinct_q <= pending_q;
      precinct_r <= pending_r;
      precinct_index <= next_index;
      precinct_bank <= next_bank;
    end
  end

  // The bank of component c of precinct k is (3k + c) mod 4, so the
  // first bank steps by 3.
  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
      next_bank <= '0;
    end else if (cfg_load) begin
      next_index <= '0;
      next_bank <= '0;
    end else begin
      next_index <= next_index + 1'b1;
      next_bank <= next_bank + 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      component <= '0;
      band <= '0;
      reserved <= '0;
    end else begin
      if (issue) begin
        if (component_last) begin
          component <= (component == 2'd2) ? 2'd0 : component + 1'b1;
        end
        if (band_last) begin
          band <= band + 1'b1;
        end
      end
      reserved <= reserved + RESERVE_BITS'(issue) - RESERVE_BITS'(pop);
    end
  end

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      run_position <= '0;
    end else begin
      address <= component_last ? '0 : address + 1'b1;
      run_position <= band_last ? '0 : run_position + 1'b1;
    end
  end

  // TRUNCATION OF THE BAND BEING READ
  logic [BANDS_PER_COMPONENT-1:0][GAIN_BITS-1:0]     component_gains;
  logic [BANDS_PER_COMPONENT-1:0][PRIORITY_BITS-1:0] component_priorities;
  logic [GAIN_BITS-1:0]     gain;
  logic                     refined;
  logic signed [4:0]        difference;
  logic [COUNT_BITS-1:0]    truncation;

  always_comb begin
    case (component)
      2'd0: begin
        component_gains = cfg_gain[7:0];
        component_priorities = cfg_priority[7:0];
      end
      2'd1: begin
        component_gains = cfg_gain[15:8];
        component_priorities = cfg_priority[15:8];
      end
      default: begin
        component_gains = cfg_gain[23:16];
        component_priorities = cfg_priority[23:16];
      end
    endcase
    gain = component_gains[band];
    refined = component_priorities[band] < precinct_r;
    difference = $signed({1'b0, precinct_q}) - $signed({2'b00, gain}) - $signed({4'b0000, refined});
    truncation = difference[4] ? '0 : difference[3:0];
  end

  // READ REQUESTS
  // A group's flags and truncation travel beside its read and meet its data
  // two cycles after rd_valid.
  typedef struct packed {
    logic [COUNT_BITS-1:0] truncation;
    logic                  run_first;
    logic                  run_last;
    logic                  precinct_first;
    logic                  precinct_last;
  } read_tag_t;

  read_tag_t request_tag;
  read_tag_t macro_tag;
  read_tag_t data_tag;
  logic      macro_valid;
  logic      data_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
      yc_done <= 1'b0;
    end else begin
      rd_valid <= issue;
      macro_valid <= rd_valid;
      data_valid <= macro_valid;
      yc_done <= issue && component == 2'd1 && component_last;
    end
  end

  // The read address drives the SRAM pins through the precinct buffer's
  // AND-OR, so it keeps its multiplexer on the unit clock.
  always_ff @(posedge clk) begin
    if (issue) begin
      rd_bank <= precinct_bank + component;
      rd_addr <= address;
    end
    macro_tag <= request_tag;
    data_tag <= macro_tag;
  end

  always_ff @(posedge position_clk) begin
    request_tag.truncation <= truncation;
    request_tag.run_first <= run_position == 3'd0;
    request_tag.run_last <= run_position == 3'd7 || band_last;
    request_tag.precinct_first <= component == 2'd0 && address == 10'd0;
    request_tag.precinct_last <= precinct_last;
  end

  // LOOKAHEAD
  logic                   head_present;
  logic                   head_resolved;
  logic                   head_run_flag;
  logic [COUNT_BITS-1:0]  head_planes;
  logic [4*MAG_BITS-1:0]  head_magnitudes;
  logic [3:0]             head_signs;
  logic                   head_run_first;
  logic                   head_precinct_first;
  logic                   head_precinct_last;

  wve_pack_lookahead #(
    .DEPTH (LOOKAHEAD)
  ) u_lookahead (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .push                (data_valid),
    .push_group          (rd_data),
    .push_truncation     (data_tag.truncation),
    .push_run_first      (data_tag.run_first),
    .push_run_last       (data_tag.run_last),
    .push_precinct_first (data_tag.precinct_first),
    .push_precinct_last  (data_tag.precinct_last),
    .head_present        (head_present),
    .head_resolved       (head_resolved),
    .head_run_flag       (head_run_flag),
    .head_planes         (head_planes),
    .head_magnitudes     (head_magnitudes),
    .head_signs          (head_signs),
    .head_run_first      (head_run_first),
    .head_precinct_first (head_precinct_first),
    .head_precinct_last  (head_precinct_last),
    .pop                 (pop)
  );

  // FIELD ASSEMBLY
  // The header is taken from the precinct being read. Reading cannot pass
  // that precinct before its first group has left the lookahead.
  logic        field_valid;
  logic [63:0] field_bits;
  logic [6:0]  field_length;
  logic        field_last;
  logic        field_accept;

  wve_pack_field u_field (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .header_index        (precinct_index),
    .header_q            (precinct_q),
    .header_r            (precinct_r),
    .header_budget       (cfg_budget),
    .head_present        (head_present),
    .head_resolved       (head_resolved),
    .head_run_flag       (head_run_flag),
    .head_planes         (head_planes),
    .head_magnitudes     (head_magnitudes),
    .head_signs          (head_signs),
    .head_run_first      (head_run_first),
    .head_precinct_first (head_precinct_first),
    .head_precinct_last  (head_precinct_last),
    .pop                 (pop),
    .field_valid         (field_valid),
    .field_bits          (field_bits),
    .field_length        (field_length),
    .field_last          (field_last),
    .field_accept        (field_accept)
  );

  // COMPACTION AND OUTPUT
  wve_pack_shifter u_shifter (
    .clk           (clk),
    .rst_n         (rst_n),
    .budget        (cfg_budget),
    .field_valid   (field_valid),
    .field_bits    (field_bits),
    .field_length  (field_length),
    .field_last    (field_last),
    .field_accept  (field_accept),
    .m_cs_tdata    (m_cs_tdata),
    .m_cs_tvalid   (m_cs_tvalid),
    .m_cs_tready   (m_cs_tready),
    .m_cs_tlast    (m_cs_tlast),
    .m_cs_tuser    (m_cs_tuser),
    .precinct_done (precinct_done)
  );

  // CHECKS
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(decision_valid && pending_valid && !start))
        else $error("packer: decision arrives while another one is still waiting");
    end
  end
`endif

endmodule
