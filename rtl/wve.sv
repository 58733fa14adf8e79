// Top level of the Mandala-WVE wavelet video encoder.
module wve
  import wve_pkg::*;
#(
  parameter int ALLOC_LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,

  // PIXEL INPUT
  input  logic [47:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  output logic        s_pix_tready,
  input  logic        s_pix_tuser,
  input  logic        s_pix_tlast,

  // CODESTREAM
  output logic [63:0] m_cs_tdata,
  output logic        m_cs_tvalid,
  input  logic        m_cs_tready,
  output logic        m_cs_tlast,
  output logic        m_cs_tuser,

  // CONFIGURATION
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  // The chains are stitched in the layout, so the RTL reads no scan input.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // RESETS
  logic clk_sync_rst_n;
  logic axil_sync_rst_n;

  wve_reset_sync u_clk_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .sync_reset_n(clk_sync_rst_n)
  );

  wve_reset_sync u_axil_reset (
    .clk         (axil_clk),
    .reset_n     (axil_rst_n),
    .test_mode   (test_mode),
    .sync_reset_n(axil_sync_rst_n)
  );

  // PORT HANDSHAKES
  // A reset port forces the ready and valid outputs of its side low at once,
  // two edges before the domain itself is reset. Only the outputs are gated,
  // so the raw reset reaches no register.
  logic pix_ready;
  logic cs_valid;
  logic axil_awready;
  logic axil_wready;
  logic axil_bvalid;
  logic axil_arready;
  logic axil_rvalid;

  assign s_pix_tready = pix_ready && rst_n;
  assign m_cs_tvalid = cs_valid && rst_n;
  assign s_axil_awready = axil_awready && axil_rst_n;
  assign s_axil_wready = axil_wready && axil_rst_n;
  assign s_axil_bvalid = axil_bvalid && axil_rst_n;
  assign s_axil_arready = axil_arready && axil_rst_n;
  assign s_axil_rvalid = axil_rvalid && axil_rst_n;

  // UNIT SIGNALS
  logic                                             pix_valid;
  logic                                             pix_flush;
  logic [9:0]                                       pix_beat;
  logic [10:0]                                      pix_line;
  logic [1:0][COMPONENTS-1:0][9:0]                  pix_data;

  logic                                             vl_valid;
  logic                                             vl_first;
  logic                                             vl_last;
  logic [1:0][COMPONENTS-1:0][9:0]                  vl_low;
  logic [1:0][COMPONENTS-1:0][9:0]                  vl_high;

  logic [COMPONENTS-1:0][BANDS_PER_COMPONENT-1:0]                 hl_valid;
  logic [COMPONENTS-1:0][BANDS_PER_COMPONENT-1:0][COEF_BITS-1:0]  hl_coef;

  logic [COMPONENTS-1:0]                            wr_valid;
  logic [COMPONENTS-1:0][1:0]                       wr_bank;
  logic [COMPONENTS-1:0][9:0]                       wr_addr;
  logic [COMPONENTS-1:0][GROUP_BITS-1:0]            wr_data;

  logic [1:0]                                       tu_low_valid;
  logic [1:0][4:0]                                  tu_low_band;
  logic [1:0][COUNT_BITS-1:0]                       tu_low_count;
  logic [1:0]                                       tu_high_valid;
  logic [1:0][4:0]                                  tu_high_band;
  logic [1:0][COUNT_BITS-1:0]                       tu_high_count;
  logic                                             tally_done;
  logic                                             tally_clear;
  logic [ALLOC_LANES-1:0][4:0]                      read_band;
  logic [ALLOC_LANES-1:0][COUNTS-1:0][7:0]          read_counts;

  logic                                             alloc_busy;
  logic                                             decision_valid;
  logic [QUANT_BITS-1:0]                            decision_q;
  logic [REFINE_BITS-1:0]                           decision_r;
  logic [5:0]                                       decision_cycles;

  logic                                             rd_valid;
  logic [1:0]                                       rd_bank;
  logic [9:0]                                       rd_addr;
  logic [GROUP_BITS-1:0]                            rd_data;
  logic                                             yc_done;
  logic                                             precinct_done;

  logic                                             cfg_load;
  logic                                             cfg_cut;
  logic [10:1]                                      cut_lines;
  logic                                             frame_busy;
  logic                                             err_line_length;
  logic                                             err_start_of_frame;
  logic                                             cfg_enable;
  logic [10:0]                                      cfg_height;
  logic [BUDGET_BITS-1:0]                           cfg_budget;
  logic [BANDS-1:0][GAIN_BITS-1:0]                  cfg_gain;
  logic [BANDS-1:0][PRIORITY_BITS-1:0]              cfg_priority;

  logic                                             bist_start;
  logic                                             bist_busy;
  logic                                             bist_done;
  logic                                             bist_fail;
  logic                                             bist_refused;
  logic [SRAMS-1:0]                                 bist_fail_bits;
  logic [2:0]                                       bist_first_sram;
  logic [9:0]                                       bist_first_address;
  bist_command_t                                    bist_command;
  logic [SRAMS-1:0]                                 bist_mismatch;
  logic                                             frame_enable;

  // CLOCK GATES
  // cfg_load comes in the cycle before frame_busy rises, and the grouping unit
  // and the packer must see it, so it opens the frame's gates as well.
  logic frame_active;
  logic alloc_active;
  logic lift_clk;
  logic group_clk;
  logic alloc_clk;
  logic pack_clk;

  assign frame_active = frame_busy || cfg_load;
  assign alloc_active = tally_done || alloc_busy;

  wve_clock_gate u_lift_gate (
    .clk        (clk),
    .enable     (frame_active),
    .test_enable(scan_en),
    .gated_clk  (lift_clk)
  );

  wve_clock_gate u_group_gate (
    .clk        (clk),
    .enable     (frame_active),
    .test_enable(scan_en),
    .gated_clk  (group_clk)
  );

  wve_clock_gate u_alloc_gate (
    .clk        (clk),
    .enable     (alloc_active),
    .test_enable(scan_en),
    .gated_clk  (alloc_clk)
  );

  wve_clock_gate u_pack_gate (
    .clk        (clk),
    .enable     (frame_active),
    .test_enable(scan_en),
    .gated_clk  (pack_clk)
  );

  // INPUT SIDE
  // No frame starts while the self-test holds the SRAMs.
  assign frame_enable = cfg_enable && !bist_busy;

  wve_color u_color (
    .clk               (clk),
    .rst_n             (clk_sync_rst_n),
    .scan_en           (scan_en),
    .s_pix_tdata       (s_pix_tdata),
    .s_pix_tvalid      (s_pix_tvalid),
    .s_pix_tready      (pix_ready),
    .s_pix_tuser       (s_pix_tuser),
    .s_pix_tlast       (s_pix_tlast),
    .cfg_enable        (frame_enable),
    .cfg_height        (cfg_height),
    .cfg_load          (cfg_load),
    .cfg_cut           (cfg_cut),
    .cut_lines         (cut_lines),
    .frame_busy        (frame_busy),
    .yc_done           (yc_done),
    .precinct_done     (precinct_done),
    .err_line_length   (err_line_length),
    .err_start_of_frame(err_start_of_frame),
    .pix_valid         (pix_valid),
    .pix_flush         (pix_flush),
    .pix_beat          (pix_beat),
    .pix_line          (pix_line),
    .pix_data          (pix_data)
  );

  wve_vlift u_vlift (
    .clk       (lift_clk),
    .sram_clk  (clk),
    .rst_n     (clk_sync_rst_n),
    .test_mode (test_mode),
    .pix_valid (pix_valid),
    .pix_flush (pix_flush),
    .pix_beat  (pix_beat),
    .pix_line  (pix_line),
    .pix_data  (pix_data),
    .vl_valid  (vl_valid),
    .vl_first  (vl_first),
    .vl_last   (vl_last),
    .vl_low    (vl_low),
    .vl_high   (vl_high),
    .bist      (bist_command),
    .bist_mismatch(bist_mismatch[3:0])
  );

  // MIDDLE
  wve_hlift u_hlift (
    .clk      (lift_clk),
    .rst_n    (clk_sync_rst_n),
    .scan_en  (scan_en),
    .vl_valid (vl_valid),
    .vl_first (vl_first),
    .vl_last  (vl_last),
    .vl_low   (vl_low),
    .vl_high  (vl_high),
    .hl_valid (hl_valid),
    .hl_coef  (hl_coef)
  );

  wve_group u_group (
    .clk           (group_clk),
    .rst_n         (clk_sync_rst_n),
    .scan_en       (scan_en),
    .cfg_load      (cfg_load),
    .hl_valid      (hl_valid),
    .hl_coef       (hl_coef),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .tu_low_valid  (tu_low_valid),
    .tu_low_band   (tu_low_band),
    .tu_low_count  (tu_low_count),
    .tu_high_valid (tu_high_valid),
    .tu_high_band  (tu_high_band),
    .tu_high_count (tu_high_count),
    .tally_done    (tally_done)
  );

  wve_pbuf u_pbuf (
    .clk      (clk),
    .rst_n    (clk_sync_rst_n),
    .test_mode(test_mode),
    .wr_valid (wr_valid),
    .wr_bank  (wr_bank),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid),
    .rd_bank  (rd_bank),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data),
    .bist     (bist_command),
    .bist_mismatch(bist_mismatch[7:4])
  );

  // RATE CONTROL
  wve_tally #(
    .ALLOC_LANES(ALLOC_LANES)
  ) u_tally (
    .clk           (group_clk),
    .rst_n         (clk_sync_rst_n),
    .scan_en       (scan_en),
    .tu_low_valid  (tu_low_valid),
    .tu_low_band   (tu_low_band),
    .tu_low_count  (tu_low_count),
    .tu_high_valid (tu_high_valid),
    .tu_high_band  (tu_high_band),
    .tu_high_count (tu_high_count),
    .read_band     (read_band),
    .read_counts   (read_counts),
    .tally_clear   (tally_clear)
  );

  wve_alloc #(
    .ALLOC_LANES(ALLOC_LANES)
  ) u_alloc (
    .clk             (alloc_clk),
    .rst_n           (clk_sync_rst_n),
    .scan_en         (scan_en),
    .tally_done      (tally_done),
    .cfg_budget      (cfg_budget),
    .cfg_gain        (cfg_gain),
    .cfg_priority    (cfg_priority),
    .read_band       (read_band),
    .read_counts     (read_counts),
    .tally_clear     (tally_clear),
    .alloc_busy      (alloc_busy),
    .decision_valid  (decision_valid),
    .decision_q      (decision_q),
    .decision_r      (decision_r),
    .decision_cycles (decision_cycles)
  );

  // OUTPUT SIDE
  wve_pack u_pack (
    .clk            (pack_clk),
    .rst_n          (clk_sync_rst_n),
    .scan_en        (scan_en),
    .cfg_load       (cfg_load),
    .cfg_budget     (cfg_budget),
    .cfg_gain       (cfg_gain),
    .cfg_priority   (cfg_priority),
    .decision_valid (decision_valid),
    .decision_q     (decision_q),
    .decision_r     (decision_r),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .yc_done        (yc_done),
    .precinct_done  (precinct_done),
    .m_cs_tdata     (m_cs_tdata),
    .m_cs_tvalid    (cs_valid),
    .m_cs_tready    (m_cs_tready),
    .m_cs_tlast     (m_cs_tlast),
    .m_cs_tuser     (m_cs_tuser)
  );

  // CONFIGURATION
  wve_regs u_regs (
    .axil_clk          (axil_clk),
    .axil_rst_n        (axil_sync_rst_n),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .clk               (clk),
    .rst_n             (clk_sync_rst_n),
    .cfg_load          (cfg_load),
    .cfg_cut           (cfg_cut),
    .cut_lines         (cut_lines),
    .frame_busy        (frame_busy),
    .err_line_length   (err_line_length),
    .err_start_of_frame(err_start_of_frame),
    .decision_valid    (decision_valid),
    .decision_cycles   (decision_cycles),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_refused      (bist_refused),
    .bist_fail_bits    (bist_fail_bits),
    .bist_first_sram   (bist_first_sram),
    .bist_first_address(bist_first_address),
    .bist_start        (bist_start),
    .cfg_enable        (cfg_enable),
    .cfg_height        (cfg_height),
    .cfg_budget        (cfg_budget),
    .cfg_gain          (cfg_gain),
    .cfg_priority      (cfg_priority)
  );

  // SELF-TEST
  wve_mbist u_mbist (
    .clk          (clk),
    .rst_n        (clk_sync_rst_n),
    .start        (bist_start),
    .cfg_enable   (cfg_enable),
    .frame_busy   (frame_busy),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .refused      (bist_refused),
    .fail_bits    (bist_fail_bits),
    .first_sram   (bist_first_sram),
    .first_address(bist_first_address),
    .command      (bist_command),
    .mismatch     (bist_mismatch)
  );

  // SCAN
  assign scan_out = '0;

endmodule
