`timescale 1ns / 1ps

module wve_scan_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 40.0;   // 25 MHz on both clocks
  localparam int  REPORT_LIMIT = 20;

  // CLOCKS
  logic clk = 1'b0;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  // DEVICE
  // Shift mode: scan_en and test_mode high, resets high, functional inputs at rest.
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [63:0]       m_cs_tdata;
  wire  [31:0]       s_axil_rdata;
  wire  [1:0]        s_axil_bresp;
  wire  [1:0]        s_axil_rresp;
  wire               s_pix_tready;
  wire               m_cs_tvalid;
  wire               m_cs_tlast;
  wire               m_cs_tuser;
  wire               s_axil_awready;
  wire               s_axil_wready;
  wire               s_axil_bvalid;
  wire               s_axil_arready;
  wire               s_axil_rvalid;

  wve dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axil_clk      (clk),
    .axil_rst_n    (1'b1),
    .s_pix_tdata   (48'd0),
    .s_pix_tvalid  (1'b0),
    .s_pix_tready  (s_pix_tready),
    .s_pix_tuser   (1'b0),
    .s_pix_tlast   (1'b0),
    .m_cs_tdata    (m_cs_tdata),
    .m_cs_tvalid   (m_cs_tvalid),
    .m_cs_tready   (1'b0),
    .m_cs_tlast    (m_cs_tlast),
    .m_cs_tuser    (m_cs_tuser),
    .s_axil_awaddr (12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (32'd0),
    .s_axil_wstrb  (4'd0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (1'b0),
    .s_axil_araddr (12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  int unsigned random_state = 32'hBB67AE85;
  bit          sent [CHAINS][SHIFTS + 1];

  function automatic bit next_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  // SHIFT AND COMPARE
  // Bit j enters at edge j+1 and reaches scan_out after edge j+L, so the negedge after edge k
  // shows bit k-L. Until then the output carries the chain's unknown start and is not compared.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int reported = 0;

  initial begin
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (CHAIN_LENGTH[chain] < 1) $error("chain %0d has no flip-flops", chain);
      for (int shift = 0; shift <= SHIFTS; shift++) sent[chain][shift] = next_bit();
      scan_in[chain] = sent[chain][0];
    end

    for (int edge_count = 1; edge_count <= SHIFTS; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= CHAIN_LENGTH[chain]) begin
          expected = sent[chain][edge_count - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            reported++;
            if (reported <= REPORT_LIMIT) begin
              $error("chain %0d after %0d shifts: scan_out %b, expected bit %0d = %b", chain, edge_count, scan_out[chain],
                     edge_count - CHAIN_LENGTH[chain], expected);
            end
          end
        end
        scan_in[chain] = sent[chain][edge_count];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops, %0d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain], compared[chain],
               mismatches[chain]);
    end
    if (reported == 0) begin
      $display("SCAN PASS: %0d chains shifted %0d times at %0.1f ns", CHAINS, SHIFTS, SHIFT_PERIOD);
    end else begin
      $display("SCAN FAIL: %0d wrong bits", reported);
    end
    $finish;
  end

endmodule
