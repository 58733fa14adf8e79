// Smoke bench of the whole encoder: two frames against the reference model.
`timescale 1ns / 1ps

module wve_smoke_tb #(
  parameter int ALLOC_LANES = 3
);

  localparam int FRAMES = 2;
  localparam int CONFIG_WORDS = 50;            // height, budget, 24 gains, 24 priorities
  localparam int MAX_BEATS = 64 * 960;
  localparam int MAX_WORDS = 2 * 32 * 360;
  localparam int TIMEOUT_CYCLES = 1_000_000;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;
  int   half_periods = 0;
  longint cycle = 0;

  always begin
    #4.5;
    clk = ~clk;
    if (half_periods % 2 == 0) begin
      axil_clk = ~axil_clk;
    end
    half_periods++;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE
  logic [47:0] s_pix_tdata = '0;
  logic        s_pix_tvalid = 1'b0;
  logic        s_pix_tready;
  logic        s_pix_tuser = 1'b0;
  logic        s_pix_tlast = 1'b0;
  logic [63:0] m_cs_tdata;
  logic        m_cs_tvalid;
  logic        m_cs_tready = 1'b0;
  logic        m_cs_tlast;
  logic        m_cs_tuser;
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [15:0] scan_out;

  wve #(
    .ALLOC_LANES(ALLOC_LANES)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axil_clk      (axil_clk),
    .axil_rst_n    (axil_rst_n),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tready  (s_pix_tready),
    .s_pix_tuser   (s_pix_tuser),
    .s_pix_tlast   (s_pix_tlast),
    .m_cs_tdata    (m_cs_tdata),
    .m_cs_tvalid   (m_cs_tvalid),
    .m_cs_tready   (m_cs_tready),
    .m_cs_tlast    (m_cs_tlast),
    .m_cs_tuser    (m_cs_tuser),
    .s_axil_awaddr (awaddr),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_wdata  (wdata),
    .s_axil_wstrb  (wstrb),
    .s_axil_wvalid (wvalid),
    .s_axil_wready (wready),
    .s_axil_bresp  (bresp),
    .s_axil_bvalid (bvalid),
    .s_axil_bready (bready),
    .s_axil_araddr (araddr),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_rdata  (rdata),
    .s_axil_rresp  (rresp),
    .s_axil_rvalid (rvalid),
    .s_axil_rready (rready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // VECTORS
  logic [10:0] config_words[FRAMES*CONFIG_WORDS];
  logic [47:0] pixels[FRAMES*MAX_BEATS];
  logic [63:0] expected[MAX_WORDS];
  int          expected_words = 0;
  string       vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({vectors, "/config.hex"}, config_words);
    for (int frame = 0; frame < FRAMES; frame++) begin
      $readmemh($sformatf("%s/pixels%0d.hex", vectors, frame), pixels, frame * MAX_BEATS);
    end
    $readmemh({vectors, "/stream.hex"}, expected);
    for (int frame = 0; frame < FRAMES; frame++) begin
      expected_words += int'(config_words[frame*CONFIG_WORDS]) / 2
                        * int'(config_words[frame*CONFIG_WORDS+1]);
    end
  end

  // CHECKS
  int failures = 0;
  int checks = 0;

  task automatic expect_equal(input string what, input longint actual, input longint expected_value);
    checks++;
    if (actual !== expected_value) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %s: got 0x%0h, expected 0x%0h", what, actual, expected_value);
      end
    end
  endtask

  // AXI4-LITE MASTER
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge axil_clk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hf;
    wvalid = 1'b1;
    do begin
      @(negedge axil_clk);
    end while (!(awready && wready));
    @(negedge axil_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    while (!bvalid) begin
      @(negedge axil_clk);
    end
    @(negedge axil_clk);
    bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge axil_clk);
    araddr = address;
    arvalid = 1'b1;
    while (!arready) begin
      @(negedge axil_clk);
    end
    @(negedge axil_clk);
    arvalid = 1'b0;
    data = rdata;
    rready = 1'b1;
    @(negedge axil_clk);
    rready = 1'b0;
  endtask

  task automatic program_frame(input int frame);
    int base = frame * CONFIG_WORDS;
    axil_write(12'h004, 32'(config_words[base]));
    axil_write(12'h008, 32'(config_words[base+1]));
    for (int band = 0; band < 24; band++) begin
      axil_write(12'h100 + 12'(4 * band), 32'(config_words[base+2+band]));
      axil_write(12'h200 + 12'(4 * band), 32'(config_words[base+26+band]));
    end
  endtask

  // PIXEL SOURCE
  // Beats go out with random gaps, in lines and between them. A reset of
  // the clk domain aborts the frame.
  int  beats_sent[FRAMES];
  bit  frame_started[FRAMES];
  bit  abort = 1'b0;

  task automatic send_frame(input int frame);
    int beats = int'(config_words[frame*CONFIG_WORDS]) * 960;
    for (int beat = 0; beat < beats && !abort; beat++) begin
      @(negedge clk);
      while ($urandom_range(7) == 0) begin
        s_pix_tvalid = 1'b0;
        @(negedge clk);
      end
      s_pix_tdata = pixels[frame*MAX_BEATS+beat];
      s_pix_tuser = (beat == 0);
      s_pix_tlast = (beat % 960 == 959);
      s_pix_tvalid = 1'b1;
      #1;
      while (!s_pix_tready && !abort) begin
        @(negedge clk);
        #1;
      end
      if (abort) begin
        break;
      end
      @(posedge clk);
      beats_sent[frame]++;
      frame_started[frame] = 1'b1;
    end
    @(negedge clk);
    s_pix_tvalid = 1'b0;
    s_pix_tuser = 1'b0;
    s_pix_tlast = 1'b0;
  endtask

  // CODESTREAM SINK
  int received = 0;
  int frame_of_word = 0;
  int word_in_frame = 0;
  int precinct_word = 0;
  int ready_percent = 90;
  bit discarding = 1'b0;                      // words of a frame cut by a reset

  initial begin
    void'($value$plusargs("ready_percent=%d", ready_percent));
  end

  always @(negedge clk) begin
    m_cs_tready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (rst_n && m_cs_tvalid && m_cs_tready && !discarding) begin
      int budget;
      int frame_words;
      budget = int'(config_words[frame_of_word*CONFIG_WORDS+1]);
      frame_words = int'(config_words[frame_of_word*CONFIG_WORDS]) / 2 * budget;
      if (received < expected_words) begin
        expect_equal($sformatf("word %0d (frame %0d, precinct %0d, word %0d)", received,
                               frame_of_word, word_in_frame / budget, precinct_word),
                     m_cs_tdata, expected[received]);
      end else begin
        expect_equal("word beyond the expected stream", 1, 0);
      end
      expect_equal($sformatf("tlast of word %0d", received), m_cs_tlast, precinct_word == budget - 1);
      expect_equal($sformatf("tuser of word %0d", received), m_cs_tuser, word_in_frame == 0);
      received++;
      precinct_word = (precinct_word == budget - 1) ? 0 : precinct_word + 1;
      word_in_frame++;
      if (word_in_frame == frame_words) begin
        word_in_frame = 0;
        frame_of_word++;
      end
    end
  end

  // KNOWN CONTROL OUTPUTS
  int unknown_outputs = 0;

  always @(negedge clk) begin
    if (cycle > 10 && $isunknown({s_pix_tready, m_cs_tvalid, m_cs_tlast, m_cs_tuser, awready, wready,
                                   bvalid, arready, rvalid, scan_out})) begin
      unknown_outputs++;
      if (unknown_outputs == 1) begin
        $display("FAIL a control output is unknown at cycle %0d", cycle);
      end
    end
  end

  // SEQUENCE
  logic [31:0] value;

  initial begin
    wait (cycle == TIMEOUT_CYCLES);
    $display("timeout: %0d of %0d words, beats sent %0d and %0d", received, expected_words,
             beats_sent[0], beats_sent[1]);
    $fatal(1, "smoke bench timed out");
  end

  initial begin
    // Resets fall at 1 ns, so their asynchronous branch runs before the first clock edge.
    #1;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (4) @(posedge axil_clk);

    program_frame(0);
    axil_write(12'h000, 1);

    // clk reset in the middle of a line of a first, dropped frame
    if ($test$plusargs("clk_reset")) begin
      discarding = 1'b1;
      fork
        send_frame(0);
        begin
          wait (beats_sent[0] == 2500);
          @(negedge clk);
          #2;
          rst_n = 1'b0;
          abort = 1'b1;
        end
      join
      s_pix_tvalid = 1'b0;
      repeat (3) @(posedge clk);
      #3;
      rst_n = 1'b1;
      discarding = 1'b0;
      abort = 1'b0;
      beats_sent[0] = 0;
      frame_started[0] = 1'b0;
    end

    fork
      begin
        send_frame(0);
        send_frame(1);
      end
      begin
        wait (frame_started[0]);
        // axil reset in the middle of the frame, which keeps its copy
        if ($test$plusargs("axil_reset")) begin
          repeat (300) @(posedge clk);
          #3;
          axil_rst_n = 1'b0;
          repeat (3) @(posedge axil_clk);
          #3;
          axil_rst_n = 1'b1;
          axil_read(12'h004, value);
          expect_equal("HEIGHT after axil reset", value, 1080);
          axil_write(12'h000, 1);
        end
        program_frame(1);
      end
      begin
        wait (received == expected_words);
      end
    join

    repeat (20) @(posedge clk);
    expect_equal("words received", received, expected_words);
    axil_read(12'h010, value);
    expect_equal("ERROR", value, 0);
    axil_read(12'h00c, value);
    expect_equal("STATUS", value, 0);
    axil_read(12'h014, value);
    $display("DECISION_MAX %0d cycles, %0d words in %0d clk cycles", value, received, cycle);
    checks++;
    if (value == 0 || value > 32) begin
      failures++;
      $display("FAIL DECISION_MAX %0d", value);
    end
    expect_equal("scan_out", scan_out, 0);
    expect_equal("cycles with unknown control outputs", unknown_outputs, 0);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "smoke bench failed");
    end
    $finish;
  end

endmodule
