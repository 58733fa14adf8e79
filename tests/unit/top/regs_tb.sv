// Self-checking bench of the register file on its own.
`timescale 1ns / 1ps

module regs_tb;
  import wve_pkg::*;

  // CLOCKS
  // Both clocks change in the same time step, as they do from one source.
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic clk_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  int   half_periods = 0;

  always begin
    #4.5;
    clk = ~clk;
    if (half_periods % 2 == 0) begin
      axil_clk = ~axil_clk;
    end
    half_periods++;
  end

  // DEVICE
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

  logic        cfg_load = 1'b0;
  logic        cfg_cut = 1'b0;
  logic [10:1] cut_lines = '0;
  logic        frame_busy = 1'b0;
  logic        err_line_length = 1'b0;
  logic        err_start_of_frame = 1'b0;
  logic        decision_valid = 1'b0;
  logic [5:0]  decision_cycles = '0;
  logic        cfg_enable;
  logic [10:0] cfg_height;
  logic [BUDGET_BITS-1:0] cfg_budget;
  logic [BANDS-1:0][GAIN_BITS-1:0] cfg_gain;
  logic [BANDS-1:0][PRIORITY_BITS-1:0] cfg_priority;

  wve_regs u_regs (
    .axil_clk          (axil_clk),
    .axil_rst_n        (axil_rst_n),
    .s_axil_awaddr     (awaddr),
    .s_axil_awvalid    (awvalid),
    .s_axil_awready    (awready),
    .s_axil_wdata      (wdata),
    .s_axil_wstrb      (wstrb),
    .s_axil_wvalid     (wvalid),
    .s_axil_wready     (wready),
    .s_axil_bresp      (bresp),
    .s_axil_bvalid     (bvalid),
    .s_axil_bready     (bready),
    .s_axil_araddr     (araddr),
    .s_axil_arvalid    (arvalid),
    .s_axil_arready    (arready),
    .s_axil_rdata      (rdata),
    .s_axil_rresp      (rresp),
    .s_axil_rvalid     (rvalid),
    .s_axil_rready     (rready),
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .cfg_load          (cfg_load),
    .cfg_cut           (cfg_cut),
    .cut_lines         (cut_lines),
    .frame_busy        (frame_busy),
    .err_line_length   (err_line_length),
    .err_start_of_frame(err_start_of_frame),
    .decision_valid    (decision_valid),
    .decision_cycles   (decision_cycles),
    .cfg_enable        (cfg_enable),
    .cfg_height        (cfg_height),
    .cfg_budget        (cfg_budget),
    .cfg_gain          (cfg_gain),
    .cfg_priority      (cfg_priority)
  );

  // CHECKS
  int failures = 0;
  int checks = 0;

  task automatic expect_equal(input string what, input longint actual, input longint expected);
    checks++;
    if (actual !== expected) begin
      failures++;
      $display("FAIL %s: got %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected,
               expected);
    end
  endtask

  // AXI4-LITE MASTER
  // Signals change at falling axil_clk edges, away from the sampling edges.
  realtime write_edge;

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hf);
    int waited = 0;
    @(negedge axil_clk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    do begin
      @(negedge axil_clk);
      waited++;
      if (waited > 20) $fatal(1, "no write handshake at 0x%0h", address);
    end while (!(awready && wready));
    @(posedge axil_clk);
    write_edge = $realtime;
    @(negedge axil_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    expect_equal("bvalid after write", bvalid, 1);
    expect_equal("bresp", bresp, 0);
    bready = 1'b1;
    @(negedge axil_clk);
    bready = 1'b0;
    expect_equal("bvalid after bready", bvalid, 0);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge axil_clk);
    araddr = address;
    arvalid = 1'b1;
    while (!arready) begin
      @(negedge axil_clk);
      waited++;
      if (waited > 20) $fatal(1, "no read handshake at 0x%0h", address);
    end
    @(negedge axil_clk);
    arvalid = 1'b0;
    expect_equal("rvalid after read", rvalid, 1);
    expect_equal("rresp", rresp, 0);
    data = rdata;
    rready = 1'b1;
    @(negedge axil_clk);
    rready = 1'b0;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axil_read(address, data);
    expect_equal($sformatf("read 0x%03h", address), data, expected);
  endtask

  // clk-side pulses are driven just after a clk edge and last one cycle
  task automatic pulse_errors(input logic [1:0] bits);
    @(posedge clk);
    #1;
    err_line_length = bits[0];
    err_start_of_frame = bits[1];
    @(posedge clk);
    #1;
    err_line_length = 1'b0;
    err_start_of_frame = 1'b0;
  endtask

  task automatic decide(input int cycles);
    @(posedge clk);
    #1;
    decision_valid = 1'b1;
    decision_cycles = 6'(cycles);
    @(posedge clk);
    #1;
    decision_valid = 1'b0;
  endtask

  function automatic int gain_default(input int band);
    int table_values[8] = '{1, 0, 1, 2, 2, 3, 3, 4};
    return table_values[band % 8];
  endfunction

  // SEQUENCE
  logic [31:0] value;

  initial begin
    // reset both domains
    repeat (4) @(posedge clk);
    #1;
    clk_rst_n = 1'b1;
    @(posedge axil_clk);
    #1;
    axil_rst_n = 1'b1;

    // reset values
    read_expect(12'h000, 0);
    read_expect(12'h004, 1080);
    read_expect(12'h008, 240);
    read_expect(12'h00c, 0);
    read_expect(12'h010, 0);
    read_expect(12'h014, 0);
    for (int band = 0; band < BANDS; band++) begin
      read_expect(12'h100 + 12'(4 * band), 32'(gain_default(band)));
      read_expect(12'h200 + 12'(4 * band), 32'(band));
    end
    read_expect(12'h160, 0);
    read_expect(12'h018, 0);
    expect_equal("cfg_height reset", cfg_height, 1080);
    expect_equal("cfg_budget reset", cfg_budget, 240);

    // limits
    axil_write(12'h004, 0);
    read_expect(12'h004, 2);
    axil_write(12'h004, 7);
    read_expect(12'h004, 6);
    axil_write(12'h004, 2047);
    read_expect(12'h004, 1080);
    axil_write(12'h004, 32'h0000_1000);
    read_expect(12'h004, 2);
    axil_write(12'h008, 100);
    read_expect(12'h008, 120);
    axil_write(12'h008, 361);
    read_expect(12'h008, 360);
    axil_write(12'h008, 301);
    read_expect(12'h008, 301);
    axil_write(12'h108, 7);
    read_expect(12'h108, 4);
    axil_write(12'h108, 3);
    read_expect(12'h108, 3);
    axil_write(12'h25c, 32'hffff_ffff);
    read_expect(12'h25c, 31);
    axil_write(12'h000, 32'hffff_ffff);
    read_expect(12'h000, 1);
    axil_write(12'h00c, 1);
    read_expect(12'h00c, 0);
    axil_write(12'h400, 1);
    read_expect(12'h400, 0);

    // byte lanes merge with the held value before the limit
    axil_write(12'h004, 1080);
    axil_write(12'h004, 32'h0000_02ff, 4'b0010);
    read_expect(12'h004, 32'h238);
    axil_write(12'h004, 32'h0000_00ff, 4'b0001);
    read_expect(12'h004, 766);
    axil_write(12'h004, 32'h0000_0700, 4'b0010);
    read_expect(12'h004, 1080);
    axil_write(12'h008, 32'h0000_0100, 4'b0010);
    read_expect(12'h008, 301);
    axil_write(12'h008, 32'h0000_0000, 4'b0001);
    read_expect(12'h008, 256);
    axil_write(12'h000, 32'h0000_0000, 4'b1110);
    read_expect(12'h000, 1);
    axil_write(12'h108, 32'h0000_0001, 4'b1110);
    read_expect(12'h108, 3);
    axil_write(12'h25c, 32'h0000_0002, 4'b0010);
    read_expect(12'h25c, 31);

    // address, data and strobes without the valids change nothing
    @(negedge axil_clk);
    awaddr = 12'h25c;
    wdata = 32'd9;
    wstrb = 4'hf;
    repeat (3) @(negedge axil_clk);
    read_expect(12'h25c, 31);

    // sticky errors from one-cycle pulses at both clk phases
    pulse_errors(2'b01);
    read_expect(12'h010, 1);
    @(posedge axil_clk);
    pulse_errors(2'b10);
    read_expect(12'h010, 3);
    axil_write(12'h010, 32'h3, 4'b0010);
    read_expect(12'h010, 3);
    axil_write(12'h010, 32'h1);
    read_expect(12'h010, 2);
    axil_write(12'h010, 32'h2);
    read_expect(12'h010, 0);

    // an event sampled at the edge before the clear is cleared, one sampled
    // at the clear's own edge or later stays set
    for (int offset = 1; offset <= 3; offset++) begin
      fork
        axil_write(12'h010, 32'h3);
        begin
          wait (awvalid && awready);
          repeat (offset) @(posedge clk);
          #1;
          err_line_length = 1'b1;
          @(posedge clk);
          #1;
          err_line_length = 1'b0;
        end
      join
      read_expect(12'h010, offset == 1 ? 0 : 1);
      axil_write(12'h010, 32'h3);
      read_expect(12'h010, 0);
    end

    // worst decision time
    decide(12);
    decide(30);
    decide(17);
    read_expect(12'h014, 30);

    // decision_cycles without decision_valid is not a decision
    @(posedge clk);
    #1;
    decision_cycles = 6'd50;
    repeat (2) @(posedge clk);
    read_expect(12'h014, 30);
    axil_write(12'h014, 0, 4'b0010);
    read_expect(12'h014, 30);
    axil_write(12'h014, 0);
    read_expect(12'h014, 0);
    decide(63);
    read_expect(12'h014, 63);
    for (int offset = 1; offset <= 3; offset++) begin
      decide(40);
      fork
        axil_write(12'h014, 0);
        begin
          wait (awvalid && awready);
          repeat (offset) @(posedge clk);
          #1;
          decision_valid = 1'b1;
          decision_cycles = 6'd5;
          @(posedge clk);
          #1;
          decision_valid = 1'b0;
        end
      join
      read_expect(12'h014, offset == 1 ? 0 : 5);
    end

    // frame copy and status
    axil_write(12'h004, 10);
    axil_write(12'h008, 200);
    axil_write(12'h114, 0);
    axil_write(12'h250, 3);
    @(posedge clk);
    #1;
    cfg_load = 1'b1;
    frame_busy = 1'b1;
    @(posedge clk);
    #1;
    cfg_load = 1'b0;
    expect_equal("cfg_height copy", cfg_height, 10);
    expect_equal("cfg_budget copy", cfg_budget, 200);
    expect_equal("cfg_gain copy", cfg_gain[5], 0);
    expect_equal("cfg_priority copy", cfg_priority[20], 3);
    read_expect(12'h00c, 1);
    axil_write(12'h004, 20);
    expect_equal("cfg_height held", cfg_height, 10);

    // a write at the edge of the copy is not in the copy
    fork
      axil_write(12'h004, 30);
      begin
        wait (awvalid && awready);
        @(posedge clk);
        #1;
        cfg_load = 1'b1;
        @(posedge clk);
        #1;
        cfg_load = 1'b0;
      end
    join
    expect_equal("copy before write", cfg_height, 20);

    // writes during the frame stay out of the copy, also at an early start of frame
    axil_write(12'h008, 250);
    axil_write(12'h114, 2);
    axil_write(12'h250, 9);

    // an early start of frame cuts the copy's height to the line pairs it keeps, and HEIGHT
    // keeps the written value for the next copy
    @(posedge clk);
    #1;
    cut_lines = 10'd7;
    @(posedge clk);
    #1;
    expect_equal("cfg_height without cfg_cut", cfg_height, 20);
    cfg_cut = 1'b1;
    @(posedge clk);
    #1;
    cfg_cut = 1'b0;
    cut_lines = 10'd0;
    expect_equal("cfg_height after a cut", cfg_height, 14);
    expect_equal("cfg_budget after a cut", cfg_budget, 200);
    expect_equal("cfg_gain after a cut", cfg_gain[5], 0);
    expect_equal("cfg_priority after a cut", cfg_priority[20], 3);
    expect_equal("cfg_enable after a cut", cfg_enable, 1);
    read_expect(12'h004, 30);
    axil_write(12'h008, 200);
    axil_write(12'h114, 0);
    axil_write(12'h250, 3);
    read_expect(12'h00c, 1);
    @(posedge clk);
    #1;
    cfg_cut = 1'b1;
    @(posedge clk);
    #1;
    cfg_cut = 1'b0;
    expect_equal("cfg_height after a cut with no line pair", cfg_height, 0);
    @(posedge clk);
    #1;
    cfg_load = 1'b1;
    @(posedge clk);
    #1;
    cfg_load = 1'b0;
    expect_equal("cfg_height of the copy after a cut", cfg_height, 30);
    frame_busy = 1'b0;
    read_expect(12'h00c, 0);

    // a read and a write at the same edge: the read returns the old value
    @(negedge axil_clk);
    awaddr = 12'h008;
    wdata = 333;
    wstrb = 4'hf;
    awvalid = 1'b1;
    wvalid = 1'b1;
    @(negedge axil_clk);
    expect_equal("awready", awready, 1);
    araddr = 12'h008;
    arvalid = 1'b1;
    expect_equal("arready", arready, 1);
    @(negedge axil_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    expect_equal("rdata before write", rdata, 200);
    bready = 1'b1;
    rready = 1'b1;
    @(negedge axil_clk);
    bready = 1'b0;
    rready = 1'b0;
    read_expect(12'h008, 333);

    // axil reset alone: registers back, clk side untouched
    pulse_errors(2'b01);
    decide(9);
    @(negedge axil_clk);
    #2;
    axil_rst_n = 1'b0;
    #1;
    expect_equal("arready in reset", arready, 0);
    expect_equal("awready in reset", awready, 0);
    expect_equal("rvalid in reset", rvalid, 0);
    expect_equal("bvalid in reset", bvalid, 0);
    repeat (3) @(posedge axil_clk);
    expect_equal("cfg_height kept", cfg_height, 30);
    #1;
    axil_rst_n = 1'b1;
    read_expect(12'h008, 240);
    read_expect(12'h004, 1080);
    read_expect(12'h000, 0);
    read_expect(12'h010, 1);
    read_expect(12'h014, 9);

    // clk reset alone: status cleared, registers kept
    axil_write(12'h008, 150);
    #3;
    clk_rst_n = 1'b0;
    #1;
    expect_equal("cfg_height after clk reset", cfg_height, 1080);
    repeat (2) @(posedge clk);
    #1;
    clk_rst_n = 1'b1;
    read_expect(12'h010, 0);
    read_expect(12'h014, 0);
    read_expect(12'h008, 150);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "register file bench failed");
    end
    $finish;
  end

endmodule
