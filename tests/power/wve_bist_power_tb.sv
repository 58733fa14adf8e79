`timescale 1ns / 1ps

module wve_bist_power_tb;

  localparam real CLK_PERIOD = 8.9787;
  localparam int TEST_CYCLES = 20490;
  localparam int WINDOW_START = 2000;     // clk cycles after the start edge
  localparam int WINDOW_CYCLES = 2000;
  localparam int CYCLE_LIMIT = 30000;
  localparam int HANDSHAKE_LIMIT = 20;    // axil_clk cycles
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_BIST_CTRL = 12'h020;
  localparam logic [11:0] ADDRESS_BIST_STATUS = 12'h024;
  localparam logic [11:0] ADDRESS_BIST_FAIL = 12'h028;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_FAIL = 2;
  localparam int STATUS_REFUSED = 3;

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
  // The pixel and codestream ports rest, and the scan ports hold functional mode.
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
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
  wire         s_pix_tready;
  wire  [63:0] m_cs_tdata;
  wire         m_cs_tvalid;
  wire         m_cs_tlast;
  wire         m_cs_tuser;
  wire  [15:0] scan_out;

  wve dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axil_clk      (axil_clk),
    .axil_rst_n    (axil_rst_n),
    .s_pix_tdata   (48'd0),
    .s_pix_tvalid  (1'b0),
    .s_pix_tready  (s_pix_tready),
    .s_pix_tuser   (1'b0),
    .s_pix_tlast   (1'b0),
    .m_cs_tdata    (m_cs_tdata),
    .m_cs_tvalid   (m_cs_tvalid),
    .m_cs_tready   (1'b1),
    .m_cs_tlast    (m_cs_tlast),
    .m_cs_tuser    (m_cs_tuser),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (4'hF),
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

  // REGISTER PORT MASTER
  // Requests change just after an axil_clk edge and handshakes are sampled at the edge.
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // The write's address and data are taken together at the returned clk cycle.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output int taken_cycle);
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
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < HANDSHAKE_LIMIT);
    taken_cycle = cycle;
    if (waited >= HANDSHAKE_LIMIT) fail($sformatf("write to 0x%03h not taken", address));
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (s_axil_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (waited >= HANDSHAKE_LIMIT) fail($sformatf("no write response for 0x%03h", address));
    else if (s_axil_bresp !== 2'b00) fail($sformatf("write to 0x%03h answered %b", address, s_axil_bresp));
    #1;
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge axil_clk);
    #1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    #1;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (s_axil_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    data = s_axil_rdata;
    if (waited >= HANDSHAKE_LIMIT) begin
      fail($sformatf("no read data from 0x%03h", address));
      data = 'x;
    end
    #1;
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_status(input string when, input logic busy, input logic done, input logic failed);
    logic [31:0] status;
    axil_read(ADDRESS_BIST_STATUS, status);
    $display("cycle %0d: BIST_STATUS %b %s", cycle, status[3:0], when);
    if ($isunknown(status[3:0]) || status[STATUS_BUSY] !== busy || status[STATUS_DONE] !== done
        || status[STATUS_FAIL] !== failed || status[STATUS_REFUSED] !== 1'b0) begin
      fail($sformatf("BIST_STATUS %b %s, expected BUSY %b DONE %b FAIL %b REFUSED 0", status[3:0], when, busy, done,
                     failed));
    end
  endtask

  // MEASUREMENT WINDOW
  // The dump opens and closes on falling clk edges, so the window holds whole cycles. Its file
  // ends with the $dumpoff block, which the run cuts off before the activity is read.
  string vcd_file = "";

  task automatic measure(input int start_cycle);
    realtime opened;
    while (cycle < start_cycle + WINDOW_START) @(negedge clk);
    opened = $realtime;
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
    end
    repeat (WINDOW_CYCLES) @(negedge clk);
    if (vcd_file != "") $dumpoff;
    $display("WINDOW %0d clk cycles from %.3f ns to %.3f ns, cycles %0d to %0d after the start", WINDOW_CYCLES, opened,
             $realtime, WINDOW_START, WINDOW_START + WINDOW_CYCLES);
  endtask

  // SEQUENCE
  initial begin
    int start_cycle;
    logic [31:0] data;

    if (!$value$plusargs("vcd=%s", vcd_file)) $display("no +vcd=FILE given, so no activity is dumped");

    // Both resets from the first edge, released apart
    #1;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    axil_rst_n = 1'b1;
    repeat (6) @(posedge clk);

    // Start with CTRL.ENABLE at 0
    axil_write(ADDRESS_CTRL, 32'd0, start_cycle);
    axil_write(ADDRESS_BIST_CTRL, 32'd1, start_cycle);
    $display("cycle %0d: BIST_CTRL.START taken", start_cycle);
    expect_status("after the start", 1'b1, 1'b0, 1'b0);

    // The port is quiet from here until the test's end
    measure(start_cycle);
    expect_status("after the window", 1'b1, 1'b0, 1'b0);
    while (cycle < start_cycle + TEST_CYCLES + 16) @(posedge clk);
    expect_status("after the test", 1'b0, 1'b1, 1'b0);
    axil_read(ADDRESS_BIST_FAIL, data);
    if (data[7:0] !== 8'h00) fail($sformatf("BIST_FAIL %b", data[7:0]));

    if (failures == 0) $display("BIST POWER PASS: self-test done without failure, window of %0d cycles", WINDOW_CYCLES);
    else $display("BIST POWER FAIL: %0d faults", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CLK_PERIOD * CYCLE_LIMIT);
    $error("watchdog: the sequence did not end within %0d cycles", CYCLE_LIMIT);
    $display("BIST POWER FAIL: watchdog");
    $finish;
  end

endmodule

// The workload test's own bench writes no files. Run as a second top beside it, this module dumps
// the device's activity over a window of the workload, in the same way.
module wve_workload_window;

  localparam int WINDOW_START = 63000;    // frame 2 of the workload
  localparam int WINDOW_CYCLES = 33000;

  string vcd_file;
  int    cycle = 0;

  always @(posedge wve_tb.clk) cycle <= cycle + 1;

  initial begin
    realtime opened;
    if (!$value$plusargs("vcd=%s", vcd_file)) $fatal(1, "wve_workload_window needs +vcd=FILE");
    while (cycle < WINDOW_START) @(negedge wve_tb.clk);
    opened = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(0, wve_tb.dut);
    repeat (WINDOW_CYCLES) @(negedge wve_tb.clk);
    $dumpoff;
    $display("WINDOW %0d clk cycles from %.3f ns to %.3f ns, cycles %0d to %0d of the workload", WINDOW_CYCLES, opened,
             $realtime, WINDOW_START, WINDOW_START + WINDOW_CYCLES);
  end

endmodule
