`timescale 1ns / 1ps

module wve_xcheck_tb;

  localparam real CLK_PERIOD = 8.9787;
  localparam int BEATS_PER_LINE = 960;
  localparam int HEIGHT = 4;
  localparam int BUDGET = 120;
  localparam int CYCLE_LIMIT = 200000;
  localparam int REPORT_LIMIT = 20;

  // CLOCKS
  // axil_clk rises with every other clk edge, as both come from one source.
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;
  int   cycle = 0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      axil_clk = ~axil_clk;
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DEVICE
  logic [47:0] s_pix_tdata = '0;
  logic        s_pix_tvalid = 1'b0;
  logic        s_pix_tuser = 1'b0;
  logic        s_pix_tlast = 1'b0;
  wire         s_pix_tready;
  wire  [63:0] m_cs_tdata;
  wire         m_cs_tvalid;
  logic        m_cs_tready = 1'b1;
  wire         m_cs_tlast;
  wire         m_cs_tuser;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = 4'hF;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  wire  [15:0] scan_out;

  wve dut (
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
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // RANDOM NUMBERS
  int unsigned random_state = 32'h6A09E667;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // UNKNOWN CHECK
  // Armed once each domain is in reset, at the second edge of its own clock with the port low.
  // From then on every control output is compared in every clk cycle, in reset too.
  bit clk_reset_seen = 1'b0;
  bit axil_reset_seen = 1'b0;
  bit armed = 1'b0;
  int checked_cycles = 0;
  int unknown_count = 0;

  // A domain enters reset at the second edge of its clock with the port low.
  int clk_reset_edges = 0;
  int axil_reset_edges = 0;

  always @(posedge clk) begin
    clk_reset_edges = rst_n ? 0 : clk_reset_edges + 1;
    if (clk_reset_edges >= 2) clk_reset_seen <= 1'b1;
  end

  always @(posedge axil_clk) begin
    axil_reset_edges = axil_rst_n ? 0 : axil_reset_edges + 1;
    if (axil_reset_edges >= 2) axil_reset_seen <= 1'b1;
  end

  always @(negedge clk) begin
    logic [12:0] control;
    if (clk_reset_seen && axil_reset_seen) armed = 1'b1;
    if (armed) begin
      control = {s_pix_tready, m_cs_tvalid, m_cs_tlast, m_cs_tuser, s_axil_awready, s_axil_wready, s_axil_bvalid,
                 s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp};
      checked_cycles++;
      if ($isunknown(control)) begin
        unknown_count++;
        if (unknown_count <= REPORT_LIMIT) begin
          $error("cycle %0d: unknown control output: s_pix_tready %b m_cs_tvalid %b m_cs_tlast %b m_cs_tuser %b %s", cycle,
                 s_pix_tready, m_cs_tvalid, m_cs_tlast, m_cs_tuser,
                 $sformatf("awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b", s_axil_awready,
                           s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp));
        end
      end
    end
  end

  // CODESTREAM SINK
  int precincts_seen = 0;

  always @(posedge clk) begin
    if (m_cs_tvalid === 1'b1 && m_cs_tready && m_cs_tlast === 1'b1) precincts_seen <= precincts_seen + 1;
    m_cs_tready <= (next_random() % 4) != 0;
  end

  // REGISTER PORT MASTER
  // Requests change just after an axil_clk edge and handshakes are sampled at the edge.
  bit axil_abort = 1'b0;

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge axil_clk);
    #1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && !axil_abort && waited < 20);
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (s_axil_bvalid !== 1'b1 && !axil_abort && waited < 20);
    #1;
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, input int ready_delay);
    int waited;
    @(posedge axil_clk);
    #1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (s_axil_arready !== 1'b1 && !axil_abort && waited < 20);
    #1;
    s_axil_arvalid = 1'b0;
    repeat (ready_delay) @(posedge axil_clk);
    #1;
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (s_axil_rvalid !== 1'b1 && !axil_abort && waited < 20);
    #1;
    s_axil_rready = 1'b0;
  endtask

  task automatic configure();
    axil_write(12'h004, HEIGHT);
    axil_write(12'h008, BUDGET);
    axil_write(12'h000, 32'd1);
  endtask

  // PIXEL SOURCE
  bit pixel_abort = 1'b0;

  task automatic offer(input logic [47:0] data, input logic user, input logic last);
    #1;
    s_pix_tdata = data;
    s_pix_tuser = user;
    s_pix_tlast = last;
    s_pix_tvalid = 1'b1;
    do @(posedge clk); while (s_pix_tready !== 1'b1 && !pixel_abort);
    #1;
    s_pix_tvalid = 1'b0;
  endtask

  task automatic send_frame();
    for (int line = 0; line < HEIGHT; line++) begin
      for (int beat = 0; beat < BEATS_PER_LINE; beat++) begin
        if (pixel_abort) return;
        offer(48'({next_random(), next_random()}), 1'(line == 0 && beat == 0), 1'(beat == BEATS_PER_LINE - 1));
      end
    end
  endtask

  task automatic wait_precincts(input int count, input string what);
    int start;
    start = cycle;
    while (precincts_seen < count && cycle - start < 40000) @(posedge clk);
    if (precincts_seen < count) $error("%s: only %0d of %0d precincts left the block", what, precincts_seen, count);
    $display("cycle %0d: %s, %0d precincts out", cycle, what, precincts_seen);
  endtask

  // SEQUENCE
  initial begin
    // Both resets fall before the first edge, as the RTL's own checks only hold from reset on,
    // and are released apart
    #1;
    rst_n = 1'b0;
    #1;
    axil_rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #(CLK_PERIOD * 0.7);
    axil_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // A frame in full
    configure();
    axil_read(12'h00C, 0);
    @(posedge clk);
    send_frame();
    wait_precincts(HEIGHT / 2, "first frame");

    // rst_n in the middle of a line, while the frame's first precinct leaves
    precincts_seen = 0;
    fork
      send_frame();
      begin
        do @(posedge clk); while (m_cs_tvalid !== 1'b1);
        repeat (20) @(posedge clk);
        #(CLK_PERIOD / 3.0);
        rst_n = 1'b0;
        pixel_abort = 1'b1;
        $display("cycle %0d: rst_n low with the codestream leaving", cycle);
        repeat (5) @(posedge clk);
        #(CLK_PERIOD / 2.0);
        rst_n = 1'b1;
      end
    join
    pixel_abort = 1'b0;
    precincts_seen = 0;
    send_frame();
    wait_precincts(HEIGHT / 2, "frame after rst_n");

    // axil_rst_n with a read response waiting and a frame in flight
    precincts_seen = 0;
    fork
      send_frame();
      begin
        repeat (BEATS_PER_LINE) @(posedge clk);
        fork
          axil_read(12'h010, 6);
          begin
            repeat (4) @(posedge axil_clk);
            #(CLK_PERIOD / 3.0);
            axil_rst_n = 1'b0;
            axil_abort = 1'b1;
            $display("cycle %0d: axil_rst_n low with rvalid %b in a frame", cycle, s_axil_rvalid);
          end
        join
        repeat (6) @(posedge clk);
        #(CLK_PERIOD / 4.0);
        axil_rst_n = 1'b1;
        axil_abort = 1'b0;
        s_axil_rready = 1'b0;
        s_axil_arvalid = 1'b0;
        axil_read(12'h004, 0);
      end
    join
    wait_precincts(HEIGHT / 2, "frame across axil_rst_n");

    // The registers are at reset, so the next frame needs the configuration again
    configure();
    precincts_seen = 0;
    send_frame();
    wait_precincts(HEIGHT / 2, "frame after the new configuration");
    repeat (50) @(posedge clk);

    if (!armed || checked_cycles == 0) $error("the resets never acted, so nothing was checked");
    if (unknown_count == 0 && armed) begin
      $display("XCHECK PASS: control outputs known in all %0d cycles after both resets", checked_cycles);
    end else begin
      $display("XCHECK FAIL: %0d of %0d cycles with an unknown control output", unknown_count, checked_cycles);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CLK_PERIOD * CYCLE_LIMIT);
    $error("watchdog: the sequence did not end within %0d cycles", CYCLE_LIMIT);
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
